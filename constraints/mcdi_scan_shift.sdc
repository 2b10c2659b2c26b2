# ----------------------------------------------------------------------------
# mcdi_scan_shift.sdc: scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clock ports carry the 25 MHz shift clock under their functional names
create_clock -name core_clk   -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk fabric_clk}]

source constraints/mcdi_common.sdc

# scan_en has no case analysis here, although the tester holds it high while
# it shifts. Its paths to the flops' scan enables, the clock gates and the
# SRAM chip selects are then timed against its 10 ns port budget.

# The tester holds the core reset inactive while it shifts
set_case_analysis 1 $core_reset

# The tester holds the fabric reset inactive while it shifts
set_case_analysis 1 $fabric_reset

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Chains 0 to 6 run on core_clk and chain 7 on fabric_clk
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in  [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]

foreach group [list $core_scan_in $axi_inputs $strobe_inputs $scan_enable $core_reset] {
  set_input_delay {*}$core_outside -max 10.0 $group
  set_input_delay {*}$core_outside -min 0.0 $group
}
foreach group [list $core_scan_out $axi_outputs] {
  set_output_delay {*}$core_outside -max 10.0 $group
  set_output_delay {*}$core_outside -min 0.0 $group
}
foreach group [list $fabric_scan_in $ahb_inputs $fabric_reset] {
  set_input_delay {*}$fabric_outside -max 10.0 $group
  set_input_delay {*}$fabric_outside -min 0.0 $group
}
foreach group [list $fabric_scan_out $ahb_outputs $irq_output] {
  set_output_delay {*}$fabric_outside -max 10.0 $group
  set_output_delay {*}$fabric_outside -min 0.0 $group
}

# ----------------------------------------------------------------------------
# Paths between the clocks
# ----------------------------------------------------------------------------

# No chain mixes the clocks (chains 0 to 6 on core_clk, chain 7 on
# fabric_clk), and the tester holds scan_en high while it shifts, so every
# flop takes its scan input and the functional crossings between the clocks
# capture nothing. Hold is therefore not checked between the clocks in this
# mode. Setup stays checked at the shift period.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
