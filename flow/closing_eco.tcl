# ----------------------------------------------------------------------------
# closing_eco.tcl: last setup, hold and limit misses of the routed layout
# ----------------------------------------------------------------------------

# One round of the closing ECO. It reads sign-off's own extraction of the
# layout (written by the stage beside this database), counts the setup,
# hold, slew and load misses as sign-off would, and repairs only those: it
# takes hold buffers off late paths where hold allows, gives drivers of nets
# over a limit the next size up, sizes cells on late paths, and repairs hold
# where an end misses the margin. New buffers come only from the limit
# repair, where sizing left a limit missed. Changed cells are legalized with
# the others held, and only their nets are routed again. A round that finds
# nothing to repair writes the database unchanged and says so ("closing eco:
# clean").
#
# On release 1.3 the timing ECO's router added an antenna repeater behind a
# buf_6 of the scan enable tree (1.574 ns of slew at its input at sign-off),
# after that ECO's limit repair had run.

source flow/common.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1

# Margins that the repairs aim for: the rerouted nets of a round change their
# wires, which the next round measures again
set closing_setup_margin 0.05
set closing_hold_guard   0.05

# The parasitics are read ahead of the constraints, because the port budgets
# refer to the register nearest the mean clock arrival
read_db $::env(FLOW_IN)/6_final.odb
read_timing_views
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_OUT)/signoff_$corner.spef
}
load_constraints
use_kit_cut_resistance
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set fill_masters [concat $decap_cells $fill_cells]
set closing_touched {}

# ----------------------------------------------------------------------------
# Misses as sign-off counts them
# ----------------------------------------------------------------------------

proc count_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew  [sta::max_slew_violation_count]
  set load  [sta::max_capacitance_violation_count]
  puts [format "closing eco: setup %+.3f ns, hold %+.3f ns, %d slew and %d load misses" $setup $hold $slew $load]
  return [list $setup $hold $slew $load]
}

puts "closing eco before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
lassign [count_misses] setup hold slew load
if {$setup >= 0.0 && $hold >= 0.0 && $slew == 0 && $load == 0} {
  puts "closing eco: clean"
  save_stage 6_final
  exit
}

# Hold buffers on late paths are taken out first where the hold slack
# through them allows it. On release 1.3 the setup miss from axi_awready to
# axi_awvalid ran through two of them (0.48 ns at ss), with 0.39 ns of hold
# slack through both at ff; setup repair by sizing alone left it at -0.067 ns.
# The hold slack through a buffer must stay above the flow's hold margin by
# the buffer's delay at ff and closing_hold_guard for its rerouted wires.
proc removable_hold_buffer {margin guard skipped} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
              -slack_max $::closing_setup_margin -sort_by_slack]
  foreach end $ends {
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      if {![regexp {^(hold\d+)/X$} $name -> inst] || $inst in $skipped} {
        continue
      }
      if {![regexp {__(buf|clkbuf|dlygate)} [get_property [get_cells $inst] ref_name]]} {
        continue
      }
      set db_inst [[ord::get_db_block] findInst $inst]
      set out_net [[$db_inst findITerm X] getNet]
      if {[$out_net getBTermCount] > 0 || [$out_net isDoNotTouch]} {
        continue
      }
      set out [get_pins $inst/X]
      set in  [get_pins $inst/A]
      set delay [expr {min([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                           [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
      set hold [get_property $out slack_min]
      set verdict [expr {$hold - $delay - $guard < $margin ? "kept" : "removed"}]
      puts [format "closing eco: %s %s, hold %.3f ns through it, %.3f ns of delay" $inst $verdict $hold $delay]
      return [list $inst $verdict]
    }
  }
  return {}
}

# One buffer at a time, each judged on the timing after the last removal
proc remove_hold_padding {margin guard} {
  set skipped {}
  while {[llength [set found [removable_hold_buffer $margin $guard $skipped]]]} {
    lassign $found inst verdict
    lappend skipped $inst
    if {$verdict eq "kept"} {
      continue
    }
    set db_inst [[ord::get_db_block] findInst $inst]
    # The cells on both sides keep the joined net, which is routed again
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $db_inst} {
          lappend ::closing_touched [[$other getInst] getName]
        }
      }
    }
    # The hold repair's buffers are held (dont_touch), and remove_buffers
    # leaves them in place, so the loads move to the buffer's input net by
    # hand
    set in_net  [[$db_inst findITerm A] getNet]
    set out_net [[$db_inst findITerm X] getNet]
    # A load that is held as a port cell is released for the move alone
    foreach iterm [$out_net getITerms] {
      set load [$iterm getInst]
      if {$load eq $db_inst} {
        continue
      }
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in_net
      $load setDoNotTouch $held
    }
    $db_inst setDoNotTouch 0
    odb::dbInst_destroy $db_inst
    odb::dbNet_destroy $out_net
  }
}
# The pins over a slew or load limit, as the timer lists them
proc limit_pins {} {
  set path $::out_dir/closing_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $path
  set pins {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

# Each net with a pin over a limit gets the next stronger size of its driver
# while the driver is a buffer or inverter and a limit is still missed
set closing_sizes {1 2 4 6 8 12 16}
proc upsize_limit_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  for {set step 0} {$step < [llength $::closing_sizes]} {incr step} {
    set grown 0
    foreach pin [limit_pins] {
      set net [get_nets -of_objects [get_pins $pin]]
      set db_net [$block findNet [get_full_name $net]]
      set driver [$db_net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(sky130_fd_sc_hd__(?:buf|inv|clkbuf|clkinv))_(\d+)$} $master -> family size]} {
        puts "closing eco: $pin is over a limit behind $master, left to the limit repair"
        continue
      }
      set stronger NULL
      foreach next [lrange $::closing_sizes [expr {[lsearch $::closing_sizes $size] + 1}] end] {
        set stronger [$db findMaster ${family}_$next]
        if {$stronger ne "NULL"} {
          break
        }
      }
      if {$stronger eq "NULL"} {
        continue
      }
      # Port cells stay as they are. Other held cells, such as those of the
      # scan enable tree, may change size, which keeps the tree as it is.
      set port_cell 0
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && [$other getBTermCount] > 0} {
          set port_cell 1
        }
      }
      if {$port_cell} {
        puts "closing eco: $pin is over a limit behind the port cell [$inst getName], left to the limit repair"
        continue
      }
      puts "closing eco: [$inst getName] $master to [$stronger getName] for $pin"
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $stronger
      $inst setDoNotTouch $held
      incr grown
    }
    if {!$grown} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    odb::dbInst_destroy $inst
    continue
  }
  dict set masters [$inst getName] $master
}

global_route -start_incremental

# Hold buffers on late paths go first, before the port and supply nets are
# held
if {$setup < $closing_setup_margin} {
  remove_hold_padding $hold_margin $closing_hold_guard
}

# Port buffers and port nets are kept as they stand, as in the timing ECO,
# and so are the supply nets while the repairs run
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}

# Limit misses are mended first by a stronger driver of the same kind, which
# keeps the net's wires, and only then by the limit repair with no margin.
# On release 1.3 a limit repair with a 10% slew margin buffered 30 nets, one
# of whose new repeaters then drove 0.5 pF of rerouted wire (1.78 ns, and
# -0.074 ns of setup through it).
if {$slew > 0 || $load > 0} {
  upsize_limit_drivers
  lassign [count_misses] setup hold slew load
  if {$slew > 0 || $load > 0} {
    repair_design
  }
}

# Setup repair then aims for the margin by sizing and swapping pins alone:
# new buffers need new wires, which the next round would have to judge again
if {$setup < $closing_setup_margin} {
  repair_timing -setup -setup_margin $closing_setup_margin -skip_buffering
}

# Hold repair only where an end misses the flow's hold margin. In the timing
# ECO of release 1.3 two ends 5 ps under the margin took 1,142 hold buffers.
lassign [count_misses] setup hold slew load
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

set held {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "closing eco: [llength $changed] cells added or resized"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The cells beside a removed hold buffer are looked up by name
foreach name $closing_touched {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $inst ni $changed} {
    lappend changed $inst
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "closing eco: [dict size $nets] nets routed again"

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc_closing.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out_dir/antenna_closing.rpt

filler_placement -prefix CLOSING_ECO_FILL_ $fill_masters
global_connect
check_placement -verbose
save_stage 6_final
