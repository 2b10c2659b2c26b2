# ----------------------------------------------------------------------------
# sram_slew.tcl: SRAM data and control input slews
# ----------------------------------------------------------------------------

# One mode at one corner a session, read as sign-off's timing sessions read
# the layout: the corner's cell Liberty and the SRAMs' run-time views, the
# routed DEF, sign-off's own SPEF of that corner, and the mode's constraints
# with propagated clocks and on-chip variation.
source flow/settings.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set corner      [setting SLEW_CORNER]
set mode        [setting SLEW_MODE]
set design_def  [setting SLEW_DEF]
set spef        [setting SLEW_SPEF]
set table       [setting SLEW_OUT]

if {$corner ni {slow fast}} { fail "SLEW_CORNER is $corner, not slow or fast" }
if {$mode ni {func scan_shift}} { fail "SLEW_MODE is $mode, not func or scan_shift" }
set liberty [expr {$corner eq "slow" ? $cell_lib : $cell_lib_fast}]
set sram_masters [list $sram_512 $sram_256]
set clock_pins   {clk0 clk1}
foreach path [list $design_def $spef $liberty constraints/mcdi_$mode.sdc] {
  if {![file readable $path]} { fail "$path cannot be read" }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

if {[catch {
  read_liberty $liberty
  foreach master $sram_masters { read_liberty $kit_views/${master}_TT_1p8V_25C.lib }
  foreach lef [list $tech_lef $cell_lef $kit_views/$sram_512.lef $kit_views/$sram_256.lef] { read_lef $lef }
  read_def $design_def
} message]} { fail "views or DEF: $message" }

if {[catch {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} message]} { fail "SPEF $spef: $message" }

set ::clock_tree_built 1
if {[catch { read_sdc constraints/mcdi_$mode.sdc } message]} { fail "constraints of $mode: $message" }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# ----------------------------------------------------------------------------
# Every SRAM input but the clocks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { format %.1f [expr {double($value) / $::dbu}] }

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# The face of the macro that a pin lies nearest
proc face {iterm} {
  lassign [pin_xy $iterm] x y
  set box [[$iterm getInst] getBBox]
  set distances [list \
    W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
    S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $best} {
      set nearest $side
      set best $distance
    }
  }
  return $nearest
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

proc slack {pin side} {
  set value [get_property $pin $side]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "none" }
  format %.4f $value
}

set output [open $table w]
puts $output [join {pin macro port face slew_ns net driver driver_cell driver_x driver_y pin_x pin_y
                    distance_um reach_um sinks macro_sinks setup_ns hold_ns} \t]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in $clock_pins} continue
    set name [$inst getName]/[$mterm getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "$name is not connected" }
    set pin [get_pins $name]
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]

    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "[$net getName] has no driving cell" }
    lassign [pin_xy $driver] driver_x driver_y
    lassign [pin_xy $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    set sinks 0
    set reach 0
    set macro_sinks {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      incr sinks
      lassign [pin_xy $load] load_x load_y
      set reach [expr {max($reach, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
      if {[[[$load getInst] getMaster] isBlock]} { dict set macro_sinks [[$load getInst] getName] 1 }
    }

    puts $output [join [list $name [$inst getName] [$mterm getName] [face $iterm] [ns $slew] [$net getName] \
      [[$driver getInst] getName]/[[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName] \
      [microns $driver_x] [microns $driver_y] [microns $pin_x] [microns $pin_y] [microns $distance] [microns $reach] \
      $sinks [dict size $macro_sinks] [slack $pin slack_max] [slack $pin slack_min]] \t]
    incr count
  }
}
close $output
puts "sram slew $mode $corner: $count inputs written to $table"
