# ----------------------------------------------------------------------------
# straps.tcl: wider met5 supply straps on the routed block
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/straps_settings.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 6_final
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set met4  [$tech findLayer met4]
set met5  [$tech findLayer met5]
set dbu   [$block getDbUnitsPerMicron]
set half_width [expr {round($strap_eco_width * $dbu / 2.0)}]

# ----------------------------------------------------------------------------
# met4 shapes below the straps
# ----------------------------------------------------------------------------

# Only the four orientations that the floorplan uses are expected
proc placed_box {inst box} {
  lassign [$inst getOrigin] x y
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0   { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    MX   { return [list [expr {$x + $x1}] [expr {$y - $y2}] [expr {$x + $x2}] [expr {$y - $y1}]] }
    MY   { return [list [expr {$x - $x2}] [expr {$y + $y1}] [expr {$x - $x1}] [expr {$y + $y2}]] }
    R180 { return [list [expr {$x - $x2}] [expr {$y - $y2}] [expr {$x - $x1}] [expr {$y - $y1}]] }
    default { error "[$inst getName] is placed [$inst getOrient]" }
  }
}

proc met4_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met4"} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met4"} {
          lappend shapes [placed_box $inst $box]
        }
      }
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Via4 arrays
# ----------------------------------------------------------------------------

# Cut size, spacing and enclosures as the grid generator drew them. Each
# array fills the overlap of a met4 shape and a strap, and its arrays are
# kept one per size.
set template [$block findVia via5_6_3200_3200_2_2_1600_1600]
if {$template eq "NULL"} {
  error "the grid's via4 array via5_6_3200_3200_2_2_1600_1600 is missing"
}
set via_rule [$template getViaGenerateRule]
set cut_size  800
set cut_space 800
set met4_enclosure 190
set met5_enclosure 310
set via_arrays [dict create]

proc cut_count {length enclosure} {
  expr {($length - 2 * $enclosure + $::cut_space) / ($::cut_size + $::cut_space)}
}

proc via_array {columns rows} {
  global block template via_rule via_arrays cut_size cut_space met4_enclosure met5_enclosure
  set name via4_strap_${columns}x${rows}
  if {[dict exists $via_arrays $name]} {
    return [dict get $via_arrays $name]
  }
  set params [$template getViaParams]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing $cut_space
  $params setYCutSpacing $cut_space
  $params setXBottomEnclosure $met4_enclosure
  $params setYBottomEnclosure $met4_enclosure
  $params setXTopEnclosure $met5_enclosure
  $params setYTopEnclosure $met5_enclosure
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $via_rule
  $via setViaParams $params
  dict set via_arrays $name $via
  return $via
}

# ----------------------------------------------------------------------------
# Widen every met5 strap
# ----------------------------------------------------------------------------

# Straps keep their centre lines and ends. The grid's via4 arrays are
# replaced by arrays that fill each new overlap with met4.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set straps {}
  set removed {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      set via [$sbox getBlockVia]
      if {$via ne "NULL" && [[$via getTopLayer] getName] eq "met5"} {
        lappend removed $sbox
      }
    } elseif {[[$sbox getTechLayer] getName] eq "met5"} {
      if {[$sbox getDX] <= [$sbox getDY]} {
        error "$net_name has a met5 shape that is not a horizontal strap"
      }
      lappend straps [list [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      lappend removed $sbox
    }
  }
  set old_vias [expr {[llength $removed] - [llength $straps]}]
  foreach sbox $removed {
    odb::dbSBox_destroy $sbox
  }

  set met4 [met4_shapes $net]
  set cuts 0
  set arrays 0
  foreach strap $straps {
    lassign $strap x1 x2 centre
    set y1 [expr {$centre - $half_width}]
    set y2 [expr {$centre + $half_width}]
    odb::dbSBox_create $swire $met5 $x1 $y1 $x2 $y2 STRIPE
    foreach shape $met4 {
      lassign $shape sx1 sy1 sx2 sy2
      set ox1 [expr {max($sx1, $x1)}]
      set ox2 [expr {min($sx2, $x2)}]
      set oy1 [expr {max($sy1, $y1)}]
      set oy2 [expr {min($sy2, $y2)}]
      set columns [cut_count [expr {$ox2 - $ox1}] $met4_enclosure]
      set rows    [cut_count [expr {$oy2 - $oy1}] $met5_enclosure]
      if {$columns < 1 || $rows < 1} continue
      set via [via_array $columns $rows]
      set x [expr {(($ox1 + $ox2) / 10) * 5}]
      set y [expr {(($oy1 + $oy2) / 10) * 5}]
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr arrays
      incr cuts [expr {$columns * $rows}]
    }
  }
  puts "straps $net_name [llength $straps] straps at [expr {2.0 * $half_width / $dbu}] um, $old_vias via4 arrays replaced by $arrays with $cuts cuts"

  # The supply pin follows its straps
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ne "met5"} {
        error "$net_name has a pin shape on [$layer getName]"
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend boxes [list [$box xMin] [expr {$centre - $half_width}] [$box xMax] [expr {$centre + $half_width}]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach box $boxes {
      odb::dbBox_create $bpin $met5 {*}$box
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 6_final

# ----------------------------------------------------------------------------
# Extraction at both corners
# ----------------------------------------------------------------------------

use_kit_cut_resistance
foreach {corner rules} [list slow $extraction_max fast $extraction_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/mcdi_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/mcdi_$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -digits 3 > $out_dir/setup_worst.rpt
report_checks -path_delay min -corner fast -digits 3 > $out_dir/hold_worst.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $out_dir/hold_ends.rpt
check_antennas -report_file $out_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Checks for the flow gate
# ----------------------------------------------------------------------------

# Each check writes a file of its own, which scripts/flow_gate.py reads.
# The constraints are checked as the functional mode reads them, with
# scan_en held at 0.
unset ::layout_scan_free
read_sdc constraints/mcdi_func.sdc
check_setup -verbose > $out_dir/check_setup.rpt
set wiring_faults [check_wiring -verbose]
set report [open $out_dir/check_wiring.rpt w]
puts $report "wiring faults $wiring_faults"
close $report
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/power_grid_$net.rpt
}

# Supply pins left off the grid, and signal nets with two or more pins and
# no wire
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set report [open $out_dir/connections.rpt w]
puts $report "unconnected supply pins $open_supply"
puts $report "unrouted nets $unrouted"
close $report
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

write_verilog $out_dir/mcdi.v
write_sdc $out_dir/mcdi.sdc
write_gds -tech $platform_dir/sky130hd.lyt -cells $gds_cells $out_dir/mcdi.gds
