# ----------------------------------------------------------------------------
# handoff_sdc.tcl: constraints of one mode with the budgets resolved
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which a Tcl procedure of the sign-off installation finds. The written
# file names that register's clock pin instead, so that the chip team needs
# only the routed netlist to read it.
source flow/settings.tcl
set mode $::env(HANDOFF_MODE)
if {$mode ni {func scan_shift}} {
  puts "HANDOFF_MODE is $mode, not func or scan_shift"
  exit 1
}

read_liberty $cell_lib
read_liberty $kit_views/${sram_512}_TT_1p8V_25C.lib
read_liberty $kit_views/${sram_256}_TT_1p8V_25C.lib
foreach lef [list $tech_lef $cell_lef $kit_views/$sram_512.lef $kit_views/$sram_256.lef] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc constraints/mcdi_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_SDC)
puts "wrote $::env(HANDOFF_SDC)"
