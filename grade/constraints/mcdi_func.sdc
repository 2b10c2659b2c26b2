# ----------------------------------------------------------------------------
# mcdi_func.sdc: functional mode constraints of the 111 MHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period 9.0 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

source constraints/mcdi_common.sdc

# Scan shift is timed in its own mode, so the shift paths are cut here. The
# layout stages after placement leave scan_en free (layout_scan_free), so
# that hold repair also sees the shift paths between neighbouring flops.
if {![info exists ::layout_scan_free]} {
  set_case_analysis 0 $scan_enable
}

# The chip holds the scan inputs static in functional operation. Without
# this the scan data pins, whose setup checks scan_en does not remove, would
# be timed from the ports at the core rate. The layout times them instead,
# below, so that hold repair also pads the way into each chain's first flop.
if {![info exists ::layout_scan_free]} {
  set_case_analysis 0 $scan_inputs
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# AXI4 master, with the core reset as its ARESETn
set_input_delay  {*}$core_outside -max 4.0 $axi_inputs
set_input_delay  {*}$core_outside -min 0.0 $axi_inputs
set_input_delay  {*}$core_outside -max 4.0 $core_reset
set_input_delay  {*}$core_outside -min 0.0 $core_reset
set_output_delay {*}$core_outside -max 4.0 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# Field-start strobes
set_input_delay  {*}$core_outside -max 4.5 $strobe_inputs
set_input_delay  {*}$core_outside -min 0.0 $strobe_inputs

# AHB-Lite slave, with the fabric reset as its HRESETn
set_input_delay  {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0 $ahb_inputs
set_input_delay  {*}$fabric_outside -max 9.0 $fabric_reset
set_input_delay  {*}$fabric_outside -min 0.0 $fabric_reset
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Interrupt
set_output_delay {*}$fabric_outside -max 4.5 $irq_output
set_output_delay {*}$fabric_outside -min 0.0 $irq_output

# Scan inputs in the layout, with no time outside the block. Chains 0 to 6
# start on core_clk and chain 7 on fabric_clk.
if {[info exists ::layout_scan_free]} {
  set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set_input_delay {*}$fabric_outside -max 0.0 [get_ports {scan_in[7]}]
  set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Every path between the clocks goes through mcdi_sync or mcdi_reset_sync, or
# carries data that a handshake holds stable. Each is bounded by the period
# of its destination clock, counted without clock latency, so that the data
# settles before the synchronized control selects it.
set_max_delay 9.0 -from [get_clocks fabric_clk] -to [get_clocks core_clk] -ignore_clock_latency

# Core to fabric, bounded by the fabric period for the same reason
set_max_delay 20.0 -from [get_clocks core_clk] -to [get_clocks fabric_clk] -ignore_clock_latency

# The fabric reset reaches core_clk registers only through reset
# synchronizers, which take it at any phase. Its bound is one core period
# after the 9.0 ns port budget, which the input delay already counts.
set_max_delay 18.0 -from $fabric_reset -to [get_clocks core_clk] -ignore_clock_latency

# Hold between asynchronous clocks has no meaning (fabric to core)
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Hold between asynchronous clocks has no meaning (core to fabric)
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
