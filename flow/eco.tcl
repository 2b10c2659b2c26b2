# ----------------------------------------------------------------------------
# eco.tcl: extraction of the routed layout for the limit ECO
# ----------------------------------------------------------------------------

source flow/common.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 5_route
use_kit_cut_resistance
set_propagated_clock [all_clocks]

# The slow corner's file is read by the next step; both give the figures
# ahead of the ECO
foreach {corner rules} [list slow $extraction_max fast $extraction_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco_$corner.spef
}
puts "eco before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
file delete $out_dir/eco_fast.spef
