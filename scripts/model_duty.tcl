# ----------------------------------------------------------------------------
# model_duty.tcl: core_clk duty cycle against one timing model
# ----------------------------------------------------------------------------

source flow/settings.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {DUTY_CORNER DUTY_LEF DUTY_MODEL DUTY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(DUTY_CORNER)
set out    $::env(DUTY_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Chip around the block
# ----------------------------------------------------------------------------

# Only the clock pins are joined, since the pulse-width check needs no data
set chip $out/chip_$corner.v
set channel [open $chip w]
puts $channel "module chip (core_clk, fabric_clk);"
puts $channel "  input core_clk;"
puts $channel "  input fabric_clk;"
puts $channel "  mcdi u_mcdi (.core_clk(core_clk), .fabric_clk(fabric_clk));"
puts $channel "endmodule"
close $channel

read_lef $tech_lef
read_lef $::env(DUTY_LEF)
read_liberty $::env(DUTY_MODEL)
read_verilog $chip
link_design chip
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]

# ----------------------------------------------------------------------------
# Duty cycles
# ----------------------------------------------------------------------------

# Low phase and clock transition in ns, and whether the check must pass. The
# 45/55 clock must fail at ss, which shows that the check is live.
set cases {
  {5.0 0.0 pass}
  {5.0 1.5 pass}
  {4.5 0.0 fail}
}

set failures 0
foreach case $cases {
  lassign $case low transition wanted
  if {$corner eq "fast" && $wanted eq "fail"} continue
  create_clock -name core_clk -period 10.0 -waveform [list 0.0 [expr {10.0 - $low}]] [get_ports core_clk]
  set_clock_transition $transition [get_clocks core_clk]
  with_output_to_variable report { report_check_types -min_pulse_width -verbose -digits 3 }
  if {![regexp {([-0-9.]+)\s+required pulse width \(low\)} $report -> required] ||
      ![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack verdict]} {
    fail "$corner: no low pulse width check on core_clk"
  }
  set found [expr {$verdict eq "MET" ? "pass" : "fail"}]
  set line [format "%s core_clk low %.2f ns, transition %.2f ns: %.3f ns required, slack %s (%s)" \
    $corner $low $transition $required $slack $verdict]
  if {$found eq $wanted} {
    puts "PASS: $line"
  } else {
    puts "FAIL: $line, expected to $wanted"
    incr failures
  }
}
if {$failures} { exit 1 }
