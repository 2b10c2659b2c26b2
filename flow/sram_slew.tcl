# ----------------------------------------------------------------------------
# sram_slew.tcl: one round of SRAM input slew repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/sram_slew_settings.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 6_final
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set round $::env(SLEW_ROUND)
set fill_masters [concat $decap_cells $fill_cells]

# ----------------------------------------------------------------------------
# Rows and their occupants
# ----------------------------------------------------------------------------

# Logic, taps and macros are kept where they stand. Every other site of the
# routed layout holds fill or decap, which a new or wider cell replaces.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set row_ys [lsort -integer [dict keys $segments]]
set site_width [[lindex [dict get $segments [lindex $row_ys 0]] 0 3] getWidth]
set row_height [[lindex [dict get $segments [lindex $row_ys 0]] 0 3] getHeight]

set macros {}
set kept [dict create]
set fillers [dict create]
set tie_edges [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set entry [list [$box xMin] [$box xMax] $inst]
  if {$master in $fill_masters} {
    dict lappend fillers [$box yMin] $entry
  } else {
    dict lappend kept [$box yMin] $entry
  }
  if {$master eq $tie_cell} {
    dict set tie_edges [$box yMin],[$box xMin] 1
    dict set tie_edges [$box yMin],[$box xMax] 1
  }
}

proc row_index {y} {
  set index 0
  foreach row_y $::row_ys {
    if {$row_y > $y} break
    incr index
  }
  return [expr {max(0, $index - 1)}]
}

# The row segment that holds a span, or nothing
proc segment_of {y x1 x2} {
  if {![dict exists $::segments $y]} { return "" }
  foreach segment [dict get $::segments $y] {
    lassign $segment start end
    if {$x1 >= $start && $x2 <= $end} { return $segment }
  }
  return ""
}

# Runs of abutting fill and decap cells in a row, each kept within its row
# segment and one site clear of a tie cell, which breaks npc.2 of the kit's
# deck when another cell abuts it
proc free_runs {y} {
  if {![dict exists $::fillers $y]} { return {} }
  set runs {}
  foreach entry [lsort -integer -index 0 [dict get $::fillers $y]] {
    lassign $entry x1 x2
    if {[llength $runs] && [lindex $runs end 1] == $x1 && [segment_of $y [lindex $runs end 0] $x2] ne ""} {
      lset runs end 1 $x2
    } else {
      lappend runs [list $x1 $x2]
    }
  }
  set clear {}
  foreach run $runs {
    lassign $run x1 x2
    if {[dict exists $::tie_edges $y,$x1]} { set x1 [expr {$x1 + $::site_width}] }
    if {[dict exists $::tie_edges $y,$x2]} { set x2 [expr {$x2 - $::site_width}] }
    if {$x2 > $x1} { lappend clear [list $x1 $x2] }
  }
  return $clear
}

# The nearest site for a new cell of the given width, fill and decap under
# it removed, and the cell marked kept
proc take_site {inst x y} {
  set width [[$inst getMaster] getWidth]
  set centre [row_index $y]
  set best ""
  for {set step 0} {$step <= $::sram_slew_rows} {incr step} {
    foreach index [lsort -unique [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
      if {$index < 0 || $index >= [llength $::row_ys]} continue
      set row_y [lindex $::row_ys $index]
      foreach run [free_runs $row_y] {
        lassign $run start end
        if {$end - $start < $width} continue
        set segment [segment_of $row_y $start $end]
        set row_start [lindex $segment 0]
        set want [expr {int(min(max($x - $width / 2, $start), $end - $width))}]
        set left [expr {$row_start + (($want - $row_start) / $::site_width) * $::site_width}]
        if {$left < $start} { set left [expr {$left + $::site_width}] }
        if {$left + $width > $end} continue
        set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $row_y [lindex $segment 2]]
        }
      }
    }
    if {$best ne "" && [lindex $best 0] < ($step + 1) * $::row_height} break
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] within $::sram_slew_rows rows of [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  lassign $best cost left row_y orient
  clear_fill $row_y $left [expr {$left + $width}]
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  dict lappend ::kept $row_y [list $left [expr {$left + $width}] $inst]
  return [expr {hypot($left + $width / 2 - $x, $row_y - $y) / $::dbu}]
}

proc clear_fill {row_y x1 x2} {
  if {![dict exists $::fillers $row_y]} return
  set left {}
  foreach entry [dict get $::fillers $row_y] {
    lassign $entry fill_x1 fill_x2 inst
    if {$fill_x2 > $x1 && $fill_x1 < $x2} {
      odb::dbInst_destroy $inst
      incr ::fill_removed
    } else {
      lappend left $entry
    }
  }
  dict set ::fillers $row_y $left
}

# A point moved off any macro, to the nearest edge and a row beyond it
proc off_macros {x y} {
  foreach box $::macros {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set margin [expr {2 * $::row_height}]
    set moves [list [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] \
                    [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]]
    set best ""
    foreach move $moves {
      lassign $move mx my
      set cost [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $mx $my] }
    }
    return [lrange $best 1 2]
  }
  return [list $x $y]
}

proc inside_macro {x y} {
  foreach box $::macros {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 1 }
  }
  return 0
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Repair plan
# ----------------------------------------------------------------------------

set plan {}
set channel [open $::env(SLEW_PLAN)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 5 || [lindex $fields 1] ni {chain split size}} {
    error "$::env(SLEW_PLAN): unread line: $line"
  }
  lappend plan $fields
}
close $channel

set fill_removed 0
set touched [dict create]
set added {}
set resized {}
set taken_distance 0.0

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# The family's strongest cell up to sram_slew_drive, then weaker ones
proc stronger_cells {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} { return {} }
  set sizes {}
  foreach cell [get_lib_cells ${family}_*] {
    if {[regexp "^${family}_(\\d+)\$" [get_name $cell] -> size] && $size > $drive
        && $size <= $::sram_slew_drive && [[ord::get_db] findMaster [get_name $cell]] ne "NULL"} {
      lappend sizes $size
    }
  }
  lmap size [lsort -integer -decreasing $sizes] { string cat ${family}_ $size }
}

# Each buffer's input pin is found from the loads that it took over
proc new_driver {load_name} {
  set net [[$::block findITerm $load_name] getNet]
  set driver [$net getFirstOutput]
  return [$driver getInst]
}

global_route -start_incremental

foreach item $plan {
  lassign $item net_name action count pin_list route_places
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "plan: no net $net_name" }
  set pins [split $pin_list ,]
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "plan: $pin is not on $net_name" }
  }
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  lassign [pin_xy $driver] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_xy [$block findITerm $pin]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set load_x [expr {$sum_x / [llength $pins]}]
  set load_y [expr {$sum_y / [llength $pins]}]

  # Upsizing in place, where the wider cell covers only fill and decap
  if {$action eq "size"} {
    set box [$driver_inst getBBox]
    set row_y [$box yMin]
    set done 0
    foreach cell [stronger_cells [[$driver_inst getMaster] getName]] {
      set width [[[ord::get_db] findMaster $cell] getWidth]
      set x1 [$box xMin]
      set x2 [expr {$x1 + $width}]
      set blocked 0
      foreach entry [dict get $kept $row_y] {
        lassign $entry kept_x1 kept_x2 inst
        if {$inst ne $driver_inst && $kept_x2 > $x1 && $kept_x1 < $x2} { set blocked 1 }
      }
      if {[segment_of $row_y $x1 $x2] eq "" || [dict exists $tie_edges $row_y,$x2]} { set blocked 1 }
      if {$blocked} continue
      clear_fill $row_y $x1 $x2
      set old [[$driver_inst getMaster] getName]
      replace_cell [get_cells [$driver_inst getName]] $cell
      set entries {}
      foreach entry [dict get $kept $row_y] {
        if {[lindex $entry 2] eq $driver_inst} { set entry [list $x1 $x2 $driver_inst] }
        lappend entries $entry
      }
      dict set kept $row_y $entries
      foreach iterm [$driver_inst getITerms] { touch [$iterm getNet] }
      lappend resized [$driver_inst getName]
      puts "sram slew $net_name: [$driver_inst getName] $old made $cell"
      set done 1
      break
    }
    if {$done} continue
    puts "sram slew $net_name: no room to upsize [$driver_inst getName], split instead"
    set action split
  }

  # A buffer beside the driver that drives only the SRAM pins
  if {$action eq "split"} {
    set x [expr {$driver_x + ($load_x - $driver_x) / 10}]
    set y [expr {$driver_y + ($load_y - $driver_y) / 10}]
    lassign [off_macros $x $y] x y
    insert_buffer -buffer_cell $sram_slew_split -load_pins [get_pins $pins] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name sram_slew${round}_split -net_name sram_slew${round}_split
    set buffer [new_driver [lindex $pins 0]]
    set moved [take_site $buffer $x $y]
    set taken_distance [expr {max($taken_distance, $moved)}]
    lappend added [$buffer getName]
    touch $net
    touch [[$block findITerm [lindex $pins 0]] getNet]
    puts "sram slew $net_name: [llength $pins] pins split off at [format {%.1f %.1f} [expr {$x / $dbu}] [expr {$y / $dbu}]]"
    continue
  }

  # Repeaters along the routed path where the plan gives one, else on the
  # bend that keeps off the macros, inserted from the far end back to the
  # driver
  set bend [list $load_x $driver_y]
  if {[inside_macro {*}$bend]} { set bend [list $driver_x $load_y] }
  lassign $bend bend_x bend_y
  set first  [expr {abs($bend_x - $driver_x) + abs($bend_y - $driver_y)}]
  set length [expr {$first + abs($load_x - $bend_x) + abs($load_y - $bend_y)}]
  set route_places [split $route_places {;}]
  if {[llength $route_places] ni [list 0 $count]} { error "plan: $net_name has [llength $route_places] places for $count repeaters" }
  set loads [get_pins $pins]
  set places {}
  set last [expr {$sram_slew_last * $dbu}]
  for {set index $count} {$index >= 1} {incr index -1} {
    if {[llength $route_places]} {
      lassign [split [lindex $route_places [expr {$count - $index}]] ,] x y
      set x [expr {$x * $dbu}]
      set y [expr {$y * $dbu}]
    } else {
      set along [expr {double(max(0, $length - $last)) * $index / $count}]
      if {$along <= $first && $first > 0} {
        set share [expr {$along / $first}]
        set x [expr {$driver_x + ($bend_x - $driver_x) * $share}]
        set y [expr {$driver_y + ($bend_y - $driver_y) * $share}]
      } else {
        set rest [expr {$length - $first}]
        set share [expr {$rest > 0 ? ($along - $first) / double($rest) : 1.0}]
        set x [expr {$bend_x + ($load_x - $bend_x) * $share}]
        set y [expr {$bend_y + ($load_y - $bend_y) * $share}]
      }
    }
    lassign [off_macros $x $y] x y
    insert_buffer -buffer_cell $sram_slew_repeater -load_pins $loads \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name sram_slew${round}_repeater -net_name sram_slew${round}_repeater
    set buffer [new_driver [get_full_name [lindex $loads 0]]]
    set moved [take_site $buffer $x $y]
    set taken_distance [expr {max($taken_distance, $moved)}]
    lappend added [$buffer getName]
    foreach iterm [$buffer getITerms] { touch [$iterm getNet] }
    lappend places [format {%.0f,%.0f} [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set loads [get_pins [$buffer getName]/A]
  }
  touch $net
  puts "sram slew $net_name: [llength $pins] pins, $count repeaters over [format %.0f [expr {$length / $dbu}]] um at [join $places { }]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Only the new cells may move; the start cells are held while the
# legalizer runs and given their own status back after it
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $added} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "sram slew round $round: [llength $added] buffers added, [llength $resized] drivers resized, $fill_removed fill and decap cells removed, farthest site [format %.1f $taken_distance] um from its aim"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc_$round.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out_dir/antenna_$round.rpt

# The gaps left around new cells are filled again
filler_placement -prefix SRAM_SLEW${round}_FILL_ $fill_masters
global_connect
check_placement -verbose
save_stage 6_final
write_verilog $out_dir/mcdi.v
