# ----------------------------------------------------------------------------
# routed_repair.tcl: timing repair on the extracted routed layout
# ----------------------------------------------------------------------------

# Repairs setup, hold and limits on extracted wires, then routes and
# extracts again; rounds that end worse are taken back. Nets that the global
# route led round crowded gaps are the ones it mends first. The extra rounds
# go to slew and load limits and to a setup miss that is closing: on run
# route-5 two of three rounds were taken back and 5 pins stayed over their
# slew or load limit.
# The routed clock wires spread the core_clk arrivals by 0.69 ns at ss on
# run route-5, against 0.22 ns on the estimates after the clock tree. The
# tree is evened out again on the extracted wires before timing repair.
repair_clock_tree -max_skew 0.4 -rounds 2 -extract_args {-exact}

repair_routed_timing -rounds 3 -more_rounds -hold_margin $::hold_margin -extract_args {-exact}
