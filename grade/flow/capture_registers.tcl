# ----------------------------------------------------------------------------
# capture_registers.tcl: SRAM read capture registers beside the macros
# ----------------------------------------------------------------------------

# A capture register takes an SRAM dout pin on its D input, directly or
# through one select gate. Timing-driven placement may already have put
# buffers or inverters on the way, and those are followed too. Each capture
# register is moved, with the cells on its way from the pin, beside the dout
# pin just outside the macro's halo on that edge, and the transport to the
# logic follows in the next cycle. A dout pin with any other kind of load is
# reported and left where the placer put it.
proc capture_cells {net path selects} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?df[a-z]*_\d+$} $master]} {
      if {[[$iterm getMTerm] getName] ne "D"} {
        return {}
      }
      lappend groups [concat $path [list $inst]]
      continue
    }
    set repeater [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master]
    if {!$repeater && $selects == 0} {
      return {}
    }
    set outputs {}
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend outputs [$out getNet]
      }
    }
    if {[llength $outputs] != 1} {
      return {}
    }
    set more [capture_cells [lindex $outputs 0] [concat $path [list $inst]] [expr {$selects - !$repeater}]]
    if {![llength $more]} {
      return {}
    }
    set groups [concat $groups $more]
  }
  return $groups
}

proc place_capture_registers {block halo_um} {
  set halo [ord::microns_to_dbu $halo_um]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set registers 0
  set on_way 0
  set skipped 0
  set macros 0
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set used 0
    foreach iterm [$inst getITerms] {
      if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set cells [capture_cells [$iterm getNet] {} 1]
      if {![llength $cells]} {
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
        if {[llength $loads]} {
          incr skipped
          puts "capture registers: [$inst getName]/[[$iterm getMTerm] getName] left, loads [lrange $loads 0 3]"
        }
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

      # Outward from the edge that holds the pin, one row per cell
      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[$box yMin] - $halo - $row_height}]
        set step [expr {-$row_height}]
      } else {
        set y [expr {[$box yMax] + $halo}]
        set step $row_height
      }
      foreach group $cells {
        set row_y $y
        foreach cell $group {
          set width [[$cell getMaster] getWidth]
          set cell_x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
          set cell_y [expr {max([$core yMin], min([$core yMax] - $row_height, $row_y))}]
          $cell setLocation $cell_x $cell_y
          $cell setPlacementStatus PLACED
          lappend moved $cell
          set row_y [expr {$row_y + $step}]
        }
        incr registers
        incr on_way [expr {[llength $group] - 1}]
        set used 1
      }
    }
    incr macros $used
  }
  puts "capture registers: $registers beside $macros macros, $on_way cells on their way, $skipped dout pins left"
  return $moved
}

# After global placement: repeaters between a dout pin and its capture
# register are taken out where they do not invert, and a register or select
# further than the reach from its pin is pulled along the line to the pin
# until it is within reach. The edge at the pins stays free for the address
# and data wires.
proc pull_capture_registers {block reach_um} {
  set reach [ord::microns_to_dbu $reach_um]
  set pulled 0
  set removed 0
  set registers 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set cells [capture_cells $net {} 1]
      if {![llength $cells]} {
        continue
      }
      lassign [pin_center $iterm] pin_x pin_y
      set repeaters {}
      foreach group $cells {
        incr registers
        set kept {}
        set inverters 0
        foreach cell $group {
          set master [[$cell getMaster] getName]
          if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master all kind]} {
            lappend repeaters $cell
            incr inverters [expr {$kind in {inv clkinv}}]
          } else {
            lappend kept $cell
          }
        }

        # The first kept cell takes the pin's net directly
        if {$inverters % 2 == 0 && [llength $kept] < [llength $group]} {
          set first [lindex $kept 0]
          foreach input [$first getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [is_repeater_output [$input getNet]]} {
              $input disconnect
              $input connect $net
            }
          }
        }

        foreach cell $kept {
          lassign [$cell getLocation] x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$distance <= $reach} {
            continue
          }
          set scale [expr {double($reach) / $distance}]
          $cell setLocation [expr {round($pin_x + ($x - $pin_x) * $scale)}] [expr {round($pin_y + ($y - $pin_y) * $scale)}]
          incr pulled
        }
      }

      # Repeaters that no longer drive anything
      set changed 1
      while {$changed} {
        set changed 0
        foreach cell [lsort -unique $repeaters] {
          if {[catch {$cell getName}]} {
            continue
          }
          set output {}
          foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal]} {
              set output [$pin getNet]
            }
          }
          if {$output eq "" || $output eq "NULL" || [llength [loads_of $output]] == 0} {
            odb::dbInst_destroy $cell
            if {$output ne "" && $output ne "NULL"} {
              odb::dbNet_destroy $output
            }
            set repeaters [lsearch -all -inline -not -exact $repeaters $cell]
            incr removed
            set changed 1
            break
          }
        }
      }
    }
  }
  puts "capture registers: $registers within [format %.0f $reach_um] um of their pins, $pulled cells pulled, $removed repeaters removed"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater_output {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[[$driver getInst] getMaster] getName]]
}
