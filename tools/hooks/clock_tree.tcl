# ----------------------------------------------------------------------------
# clock_tree.tcl: laypnr tree balancing after clock tree synthesis
# ----------------------------------------------------------------------------

# Evens out the gated branches against the free ones, at the flow's skew
# bound, while data paths keep their slack
repair_clock_tree -max_skew 0.3 -rounds 2
