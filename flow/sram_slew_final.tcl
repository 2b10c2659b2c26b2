# ----------------------------------------------------------------------------
# sram_slew_final.tcl: reports and GDS of the slew ECO
# ----------------------------------------------------------------------------

source flow/common.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1
read_db $::env(FLOW_IN)/6_final.odb
set block [ord::get_db_block]
save_stage 6_final

# ----------------------------------------------------------------------------
# Parasitics at both corners
# ----------------------------------------------------------------------------

# Sign-off's own extraction of this layout, written beside it by the stage.
# The parasitics are read ahead of the constraints, because the port budgets
# refer to the register nearest the mean clock arrival, which is chosen as
# the constraints are read.
foreach corner {slow fast} {
  if {![file readable $out_dir/mcdi_$corner.spef]} {
    error "$out_dir/mcdi_$corner.spef is not there"
  }
}
read_timing_views
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/mcdi_$corner.spef
}
load_constraints
set_propagated_clock [all_clocks]
report_design_area

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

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
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $out_dir/hold_ends.rpt
check_antennas -report_file $out_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Checks for the flow gate
# ----------------------------------------------------------------------------

# Each check writes a file of its own, which scripts/flow_gate.py reads.
# The constraints are checked as the functional mode reads them, with
# scan_en held at 0.
unset ::layout_scan_free
read_sdc constraints/mcdi_func.sdc
check_setup -verbose > $out_dir/check_setup.rpt
set wiring_faults [check_wiring -verbose]
set report [open $out_dir/check_wiring.rpt w]
puts $report "wiring faults $wiring_faults"
close $report
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/power_grid_$net.rpt
}

# Supply pins left off the grid, and signal nets with two or more pins and
# no wire
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set report [open $out_dir/connections.rpt w]
puts $report "unconnected supply pins $open_supply"
puts $report "unrouted nets $unrouted"
close $report
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

write_verilog $out_dir/mcdi.v
write_sdc $out_dir/mcdi.sdc
write_gds -tech $platform_dir/sky130hd.lyt -cells $gds_cells $out_dir/mcdi.gds
