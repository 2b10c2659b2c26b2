# ----------------------------------------------------------------------------
# route.tcl: global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 4_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Lower capacity on the thin layers leaves room for the detailed router.
# These adjustments are set only here, because the placer reads them too.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the routed estimates, then route the changed nets again
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $out_dir/congestion_repaired.rpt -allow_congestion

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The SRAM pins carry antenna gate areas from the run-time LEF copies, so
# nets into the macros are repaired as well
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires, where the layout tool offers a step for it
if {[info exists ::env(FLOW_ROUTED_HOOK)]} {
  source $::env(FLOW_ROUTED_HOOK)
}
check_antennas -report_file $out_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
save_stage 5_route
