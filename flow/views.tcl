# ----------------------------------------------------------------------------
# views.tcl: LEF abstract and timing models of the routed block
# ----------------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(FLOW_OUT)

# Each corner's timing model is written in a session of its own. With both
# corners loaded, the fast model can take the slow corner's clock-to-output
# delays and hide hold misses at the top.
set view $::env(VIEW_CORNER)
switch $view {
  lef     {}
  slow    { set corner_lib $cell_lib }
  fast    { set corner_lib $cell_lib_fast }
  default { error "VIEW_CORNER is $view, not lef, slow or fast" }
}
read_db $::env(FLOW_IN)/6_final.odb

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# Every layer in use is closed over the whole die
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/mcdi.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The parasitics are read ahead of the constraints, because the port budgets
# refer to the register nearest the mean clock arrival
read_liberty $corner_lib
read_liberty $kit_views/${sram_512}_TT_1p8V_25C.lib
read_liberty $kit_views/${sram_256}_TT_1p8V_25C.lib
read_spef $::env(FLOW_IN)/mcdi_$view.spef

# Functional mode as sign-off reads it, with scan_en and scan_in held at 0.
# The ports' driving cells are left out, since the top drives them itself.
set ::clock_tree_built  1
set ::timing_model_view 1
read_sdc constraints/mcdi_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name mcdi_$view -cell_name mcdi $out_dir/mcdi_$view.lib

# The writer asks of core_clk only the low phase that its own registers
# need, and a chip timer compares only the period with the minimum period.
# The half-cycle SRAM read paths need far more, which is written into the
# pulse-width arc here.
exec python3 flow/low_phase.py --corner $view $out_dir/mcdi_$view.lib >@ stdout
