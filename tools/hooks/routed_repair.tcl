# ----------------------------------------------------------------------------
# routed_repair.tcl: timing repair on the extracted routed layout
# ----------------------------------------------------------------------------

# Repairs setup, hold and limits on extracted wires, then routes and
# extracts again; rounds that end worse are taken back. Nets that the global
# route led round crowded gaps are the ones it mends first.
repair_routed_timing -rounds 3 -hold_margin $::hold_margin -extract_args {-exact}
