# ----------------------------------------------------------------------------
# cts.tcl: clock and reset trees, timing and hold repair
# ----------------------------------------------------------------------------

source flow/common.tcl
set timing_corners {slow fast}
load_stage $::env(FLOW_IN) 3_place
set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2 in the kit's DRC deck
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The SRAM clock pins are sinks of the register tree, so macros and flops
# are balanced against each other and not on separate trees.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Port budgets follow the tree, so the constraints are read again with the
# mean clock arrival of each clock as their reference
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3

# The tree builder balances the gated branches only coarsely, and the
# estimator's gated branch set the core skew of run route-3 (0.80 ns at ss,
# against the specification's 0.6 ns). The tree is evened out where the
# layout tool offers a step for it.
if {[info exists ::env(FLOW_CLOCK_HOOK)]} {
  source $::env(FLOW_CLOCK_HOOK)
  estimate_parasitics -placement
  report_clock_skew -digits 3
}

# The port buffering of the place stage takes the scan outputs for constants,
# since scan_en is held at 0 there, and left seven of them driven by their
# gates in run route-5. Each output driven by a logic cell alone gets a
# buffer here, after the tree. With the same buffers inserted in the place
# stage, the tree builder stopped on fabric_clk (CTS-0900, run route-6).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    continue
  }
  set master [[[[lindex $pins 0] getInst] getMaster] getName]
  if {[regexp {__(buf|clkbuf)_\d+$|__conb_1$} $master]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${name}_output -net_name ${name}_output
}

# ----------------------------------------------------------------------------
# Reset trees and repair
# ----------------------------------------------------------------------------

# repair_design buffers both resets and scan_en as trees by fanout and wire
# length. Recovery and removal at their registers are then repaired with
# setup and hold.
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -digits 3 > $out_dir/setup_worst.rpt
report_checks -path_delay min -corner fast -digits 3 > $out_dir/hold_worst.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out_dir/setup_ends.rpt

save_stage 4_cts
