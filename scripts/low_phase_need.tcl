# ----------------------------------------------------------------------------
# low_phase_need.tcl: core_clk low phase of the routed block against settings
# ----------------------------------------------------------------------------

source flow/settings.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {NEED_CORNER NEED_DEF NEED_SPEF NEED_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(NEED_CORNER)
source $::env(NEED_SETTINGS)
if {![dict exists $core_clk_low_phase $corner]} { fail "$::env(NEED_SETTINGS) gives no $corner figures" }
set points [dict get $core_clk_low_phase $corner]

# ----------------------------------------------------------------------------
# Routed block as the model writer reads it
# ----------------------------------------------------------------------------

read_liberty [expr {$corner eq "slow" ? $cell_lib : $cell_lib_fast}]
foreach master [list $sram_512 $sram_256] { read_liberty $kit_views/${master}_TT_1p8V_25C.lib }
foreach lef [list $tech_lef $cell_lef $kit_views/$sram_512.lef $kit_views/$sram_256.lef] { read_lef $lef }
read_def $::env(NEED_DEF)
read_spef $::env(NEED_SPEF)
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/mcdi_func.sdc
set_propagated_clock [all_clocks]

# The writer gives no reconvergence credit between the two edges
set ::sta_crpr_enabled 0

# ----------------------------------------------------------------------------
# Need at each point and halfway between points
# ----------------------------------------------------------------------------

proc width_at {points transition} {
  foreach {low low_width} [lrange $points 0 end-2] {high high_width} [lrange $points 2 end] {
    if {$transition <= $high} {
      return [expr {$low_width + ($transition - $low) / ($high - $low) * ($high_width - $low_width)}]
    }
  }
  return [lindex $points end]
}

set transitions {}
foreach {transition -} $points { lappend transitions $transition }
set halfway {}
foreach low [lrange $transitions 0 end-1] high [lrange $transitions 1 end] {
  lappend halfway [expr {($low + $high) / 2.0}]
}

set period [get_property [get_clocks core_clk] period]
set short 0
foreach transition [lsort -real [concat $transitions $halfway]] {
  set_input_transition $transition [get_ports core_clk]
  set paths [find_timing_paths -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk] -group_path_count 1]
  if {![llength $paths]} { fail "$corner: no path from the falling to the rising edge of core_clk" }
  set path  [lindex $paths 0]
  set need  [expr {$period / 2.0 - [get_property $path slack]}]
  set width [width_at $points $transition]
  set line [format "%s transition %.3f ns: need %.3f ns, settings %.3f ns (%s)" $corner $transition $need $width \
    [get_full_name [get_property $path endpoint]]]
  if {$width < $need - 0.0005} {
    puts "FAIL: $line"
    incr short
  } else {
    puts "PASS: $line"
  }
}
if {$short} { exit 1 }
