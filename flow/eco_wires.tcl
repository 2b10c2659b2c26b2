# ----------------------------------------------------------------------------
# eco_wires.tcl: repeaters on long wires that sign-off reads too slow
# ----------------------------------------------------------------------------

source flow/common.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 5_route
use_kit_cut_resistance
set_propagated_clock [all_clocks]
read_spef -corner slow $out_dir/eco_slow.spef
set block [ord::get_db_block]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# The strongest cell of a driver's family up to a drive of
# eco_wire_drive, or nothing where it is that strong already
proc stronger_cell {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${family}_*] {
    if {[regexp {_(\d+)$} [get_name $cell] -> size] && $size > $drive
        && $size <= $::eco_wire_drive} {
      set drive $size
      set best [get_name $cell]
    }
  }
  return $best
}

# Loads over the limit, by net
set list [open $out_dir/long_wires.txt]
set far [dict create]
foreach name [split [read $list] \n] {
  if {$name eq ""} continue
  set iterm [$block findITerm $name]

  # An output port's wire gets a stronger driver only, since its port
  # buffer stands beside the pin
  if {$iterm eq "NULL"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "long_wires.txt: no pin $name"
    }
    set port_net [[$bterm getNet] getName]
    if {![dict exists $far $port_net]} {
      dict set far $port_net {}
    }
    continue
  }
  set net [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { dict lappend far [$net getName] $load }
    }
  } else {
    dict lappend far [$net getName] $iterm
  }
}

# The driver is made as strong as its family allows, and one repeater goes
# halfway between it and the loads over the limit, so that each half of the
# wire has about a quarter of its delay. A repeater adds a stage, so a
# driver with little setup slack gets none: on run route-13 one put the
# write data path from the output buffer SRAM 0.23 ns behind. With a buf_4
# left to drive half the wire, three repeaters' inputs stayed over the
# limit there.
global_route -start_incremental
set dbu [$block getDefUnits]
set added 0
set resized 0
dict for {net_name loads} $far {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "long wire $net_name has no driving cell"
  }
  set driver_name [[$driver getInst] getName]

  # A wire of the reset and scan enable trees keeps its driver and gets a
  # repeater only, which joins the tree; the tree's hold on its nets and
  # cells is lifted for the insertion alone
  set in_tree [expr {[$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]}]
  if {$in_tree} {
    unset_dont_touch [get_nets $net_name]
    unset_dont_touch [get_cells $driver_name]
  }
  set slack [get_property [get_pins $driver_name/[[$driver getMTerm] getName]] slack_max]
  set stronger [expr {$in_tree ? "" : [stronger_cell [[[$driver getInst] getMaster] getName]]}]
  if {$stronger ne ""} {
    replace_cell [get_cells $driver_name] $stronger
    puts "eco wire $net_name: driver $driver_name made $stronger"
    incr resized
  }
  if {$slack < $eco_wire_slack || [llength $loads] == 0} {
    if {$in_tree} {
      set_dont_touch [get_nets $net_name]
      set_dont_touch [get_cells $driver_name]
    }
    if {[llength $loads] == 0} {
      puts "eco wire $net_name: output port, no repeater"
    } else {
      puts "eco wire $net_name: no repeater, slack [format %.3f $slack]"
    }
    continue
  }
  set loads [lsort -unique $loads]
  set sum_x 0
  set sum_y 0
  set names {}
  foreach load $loads {
    lassign [pin_location $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend names [$load getName]
  }
  lassign [pin_location $driver] driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $eco_wire_buffer -load_pins [get_pins $names] \
    -location [list $x $y] -buffer_name eco_wire -net_name eco_wire
  puts "eco wire $net_name: [llength $loads] loads, repeater at [format {%.1f %.1f} $x $y]"
  incr added
  if {$in_tree} {
    set repeater_net [[lindex $loads 0] getNet]
    set_dont_touch [get_nets [list $net_name [$repeater_net getName]]]
    set_dont_touch [get_cells [list $driver_name [[[$repeater_net getFirstOutput] getInst] getName]]]
  }
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
puts "eco wires repeated $added, drivers made stronger $resized"

detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

foreach {corner rules} [list slow $extraction_max fast $extraction_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco_$corner.spef
}
puts "eco after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
file delete $out_dir/eco_slow.spef $out_dir/eco_fast.spef
save_stage 5_eco
