# ----------------------------------------------------------------------------
# closing_eco.tcl: last setup, hold and limit misses of the routed layout
# ----------------------------------------------------------------------------

# One round of the closing ECO. It reads sign-off's own extraction of the
# layout (written by the stage beside this database) and the clock skew
# check's reading of it, counts the setup, hold, slew and load misses as
# sign-off would and the skew over the aim, and repairs only those: it
# takes hold buffers off late paths where hold allows, gives drivers of nets
# over a limit the next size up, gives the latest clock leaf a stronger
# driver where the core_clk skew is over the aim, sizes cells on late paths,
# and repairs hold where an end misses the margin. New buffers come only
# from the limit repair, where sizing left a limit missed. Changed cells are
# legalized with the others held, and only their nets are routed again. A
# round that finds nothing to repair writes the database unchanged and says
# so ("closing eco: clean").
#
# On release 1.3 the timing ECO's router added an antenna repeater behind a
# buf_6 of the scan enable tree (1.574 ns of slew at its input at sign-off),
# after that ECO's limit repair had run.

source flow/common.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1

# Margins that the repairs aim for: the rerouted nets of a round change their
# wires, which the next round measures again
set closing_setup_margin  0.05
set closing_hold_guard    0.05
set closing_low_phase_aim 4.97
set closing_upsize_slew   0.3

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

# The core_clk skew of the layout, as scripts/clock_skew.tcl read it on the
# same extraction against the aim of the closing rounds. A failed corner
# names the latest pin's net.
proc late_leaves {} {
  set path $::env(CLOSING_SKEW_REPORT)
  if {![file readable $path]} {
    error "the clock skew report $path cannot be read"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set nets {}
  set corners {}
  set passes 0
  foreach line [split $text "\n"] {
    if {[regexp {^Corner (slow|fast) \(ns\)$} $line -> corner]} {
      lappend corners $corner
    } elseif {[regexp {^FAIL: (slow|fast) skew ([0-9.]+) ns exceeds ([0-9.]+) ns, latest pin \S+ on net (\S+)$} $line -> corner skew limit net]} {
      puts "closing eco: $corner skew $skew ns over the aim of $limit ns, latest on $net"
      lappend nets $net
    } elseif {[regexp {^PASS: (slow|fast) skew} $line]} {
      incr passes
    } elseif {[regexp {^FAIL} $line]} {
      error "the clock skew report $path failed: $line"
    }
  }
  # Both corners measured, and a verdict: a miss, or a pass at each corner
  if {[lsort $corners] ne {fast slow} || (![llength $nets] && $passes != 2)} {
    error "the clock skew report $path measures corners {$corners} with [llength $nets] misses and $passes passes"
  }
  return [lsort -unique $nets]
}
set late_nets [late_leaves]

# The low phase of core_clk that the half-cycle paths (falling to rising
# edge) need at ss with a 1.5 ns clock transition, as scripts/low_phase_need.tcl
# read it on the same extraction: 5.0 ns less their slack, timed without
# clock reconvergence credit. Above closing_low_phase_aim, a 50/50 clock with
# such edges would not serve the block, and the timing models would say so.
proc half_cycle_deficit {} {
  set path $::env(CLOSING_LOW_PHASE_REPORT)
  if {![file readable $path]} {
    error "the low phase report $path cannot be read"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^(?:PASS|FAIL): slow transition 1\.500 ns: need ([0-9.]+) ns} $text -> need]} {
    error "the low phase report $path gives no need at ss with a 1.5 ns transition"
  }
  set ::half_cycle_need $need
  puts [format "closing eco: the half-cycle paths need %.3f ns of low phase at ss with a 1.5 ns transition, aim %.3f ns" \
          $need $::closing_low_phase_aim]
  return [expr {max($need - $::closing_low_phase_aim, 0.0)}]
}
set half_cycle [half_cycle_deficit]

puts "closing eco before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
lassign [count_misses] setup hold slew load
if {$setup >= 0.0 && $hold >= 0.0 && $slew == 0 && $load == 0 && ![llength $late_nets] && $half_cycle == 0.0} {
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
proc port_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getBTermCount] > 0} {
      return 1
    }
  }
  return 0
}
proc stronger_master {family size} {
  foreach next [lrange $::closing_sizes [expr {[lsearch $::closing_sizes $size] + 1}] end] {
    set master [[ord::get_db] findMaster ${family}_$next]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}
proc upsize_limit_drivers {} {
  set block [ord::get_db_block]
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
      set stronger [stronger_master $family $size]
      if {$stronger eq "NULL"} {
        continue
      }
      # Port cells stay as they are. Other held cells, such as those of the
      # scan enable tree, may change size, which keeps the tree as it is.
      if {[port_cell $inst]} {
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

# A skew over the aim is mended on its late side: the driver of the latest
# pin's leaf net gets the next size up, or, at the largest size, the driver
# ahead of it. On release 1.3 nine registers on one leaf arrived 0.03 ns
# after the rest at ss, behind a clkinv_4 whose input slew was 0.67 ns
# (skew 0.609 ns on sign-off's extraction); a clkinv_8 there brought them
# 0.035 ns earlier. The early side is not repaired here.
foreach name $late_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  for {set level 0} {$level < 2 && $driver ne "NULL"} {incr level} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|clkinv))_(\d+)$} $master -> family size]} {
      puts "closing eco: the leaf $name is driven by $master, left as it is"
      break
    }
    set stronger [stronger_master $family $size]
    if {$stronger ne "NULL"} {
      puts "closing eco: [$inst getName] $master to [$stronger getName] for the skew on $name"
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $stronger
      $inst setDoNotTouch $held
      break
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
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
# new buffers need new wires, which the next round would have to judge again.
# Where the half-cycle paths need more low phase than the aim, their setup
# uncertainty is raised for this repair alone, by as much as this session
# reads them better than the low phase reading does and by the shortfall,
# so that the repair's margin on them meets the aim.
proc half_cycle_slack {} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 \
               -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]]
  if {![llength $paths]} {
    error "no path from the falling to the rising edge of core_clk"
  }
  return [get_property [lindex $paths 0] slack]
}
if {$half_cycle > 0.0} {
  set session [half_cycle_slack]
  # The clock's own setup uncertainty, found from the slack that a trial
  # value between the edges gives
  set_clock_uncertainty -setup 1.0 -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]
  set base [expr {1.0 - ($session - [half_cycle_slack])}]
  set reading [expr {5.0 - $half_cycle_need}]
  set raise [expr {($session - $reading) + (5.0 - $closing_low_phase_aim) - $closing_setup_margin}]
  set uncertainty [expr {$base + max($raise, 0.0)}]
  puts [format "closing eco: half-cycle slack %.3f ns here, %.3f ns in the low phase reading; setup uncertainty %.3f ns in place of %.3f ns for the repair" \
          $session $reading $uncertainty $base]
  set_clock_uncertainty -setup $uncertainty -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]
  lassign [count_misses] setup hold slew load
}
if {$setup < $closing_setup_margin} {
  repair_timing -setup -setup_margin $closing_setup_margin -skip_buffering
}

# The setup repair sized nothing on the half-cycle paths of the layout of
# release 1.3 with the raised uncertainty (their cells drive the long wires
# of the limit repair). Each cell on such a path whose output slews over
# closing_upsize_slew gets the next size up, in up to four steps while the
# paths miss the margin. On that layout eleven cells grew in one round and
# the need at 1.5 ns fell from 5.060 to 4.906 ns.
proc upsize_slow_stages {} {
  set block [ord::get_db_block]
  for {set step 0} {$step < 4} {incr step} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
                 -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk] -slack_max $::closing_setup_margin]
    set grown {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set name [get_full_name [get_property $pin instance]]
        if {$name in $grown || [get_property $pin slew_max] < $::closing_upsize_slew} {
          continue
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family size]} {
          continue
        }
        set stronger [stronger_master $family $size]
        if {$stronger eq "NULL" || [port_cell $inst]} {
          continue
        }
        puts [format "closing eco: %s %s to %s, %.3f ns of slew on a half-cycle path" \
                $name $master [$stronger getName] [get_property $pin slew_max]]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $stronger
        $inst setDoNotTouch $held
        lappend grown $name
      }
    }
    if {![llength $grown]} {
      break
    }
  }
}
# The next round judges the sizes on the new extraction: in this session the
# nets of the swapped cells no longer read as extracted.
if {$half_cycle > 0.0} {
  upsize_slow_stages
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
