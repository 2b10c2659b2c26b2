# ----------------------------------------------------------------------------
# timing_eco.tcl: limit, setup and hold repair of the filled layout
# ----------------------------------------------------------------------------

source flow/common.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# The repair reads sign-off's own extraction of the layout, written by the
# stage beside this database. With the layout's extraction it read the window
# bank address paths 0.33 ns better than sign-off did, and left them 0.35 ns
# short.
#
# The parasitics are read ahead of the constraints, because the port budgets
# refer to the register nearest the mean clock arrival. Read after them, the
# register was chosen on the database's estimated wires: on release 1.3 it
# was one whose arrival on sign-off's extraction is 0.106 ns before the mean
# at ss, so that every core_clk input path read 0.106 ns better here than
# at sign-off, and axi_awready to axi_awvalid was left at -0.065 ns.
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
# Recovery slack at sign-off was 0.12 ns below this session's on run
# grade-1, when the port budgets were still set before the parasitics were
# read (above). Recovery alone is repaired against a core reset budget
# 0.15 ns later, which is now a margin on the port budget.
set_input_delay [expr {4.0 + 0.15}] -max -clock core_clk \
  -reference_pin [lindex [dict get [at_mean_arrival core_clk] -reference_pin] 0] [get_ports core_rst_n]
puts "timing eco before"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill and decap make way for new and wider cells and are placed again after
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

# Every input meets only buffers, inverters, delay cells and antenna diodes.
# The routed repair of run grade-1 left ahb_hwdata[16] driving two gates.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_port_names} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {__(buf|clkbuf|clkdlybuf[0-9a-z]*|dlygate[0-9a-z]*|inv|clkinv|diode)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {!$logic} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${name}_eco_input -net_name ${name}_eco_input
  puts "timing eco: buffer added at port [$bterm getName]"
}

# ----------------------------------------------------------------------------
# Far core reset pins
# ----------------------------------------------------------------------------

# A reset pin that misses recovery behind a chain of limit repeaters is far
# from its leaf. It moves to the nearest leaf of the core reset tree with the
# same polarity, and the repeaters that served it alone are removed. On the
# layout of release 1.3 two pins were reached through twelve repeaters.
set tree_parity [dict create]
set reset_pins {}
set nets [list [[$block findBTerm core_rst_n] getNet] 0]
while {[llength $nets]} {
  set next {}
  foreach {current parity} $nets {
    dict set tree_parity [$current getName] $parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName] all kind]} {
        set inverted [expr {$kind in {inv clkinv}}]
        set output [$inst findITerm [expr {$inverted ? "Y" : "X"}]]
        lappend next [$output getNet] [expr {$parity ^ $inverted}]
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend reset_pins $iterm
      }
    }
  }
  set nets $next
}
set leaves {}
dict for {name parity} $tree_parity {
  if {[regexp {^core_rst_n_tree_\d+$} $name]} {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        lappend leaves [list $net $parity $x $y]
        break
      }
    }
  }
}
set reset_nets {}
foreach iterm $reset_pins {
  set net [$iterm getNet]
  if {[regexp {^core_rst_n_tree_\d+$} [$net getName]]} {
    continue
  }
  set pin_name "[[$iterm getInst] getName]/RESET_B"
  if {[get_property [get_pins $pin_name] slack_max] >= 0.0} {
    continue
  }
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set parity [dict get $tree_parity [$net getName]]
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_parity x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf_parity == $parity && ($nearest eq "" || $distance < $best)} {
      set nearest $leaf_net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no core reset leaf of parity $parity for $pin_name"
  }
  $iterm disconnect
  $iterm connect $nearest
  dict set reset_nets [$nearest getName] $nearest
  puts "timing eco: $pin_name moved to leaf [$nearest getName], [format %.0f [expr {$best / 1000.0}]] um away"

  # Repeaters left driving nothing are removed up to the tree
  while {![regexp {^core_rst_n_tree_\d+$} [$net getName]]} {
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { incr loads }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL"} {
      dict set reset_nets [$net getName] $net
      break
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    puts "timing eco: repeater [$inst getName] removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
  dict set reset_nets [$net getName] $net
}

# Port buffers and port nets are kept as they stand. The supply nets are
# held too while the repairs run: without them, the repairs changed 2,625
# cells and the layout ended at -0.904 ns (run grade-timing-7), against 764
# cells and -0.091 ns with them.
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

# The limit repair goes first: on run grade-1 a repeater of the rounds drove
# 536 fF. Sign-off read setup 0.04 ns better with 0.1 ns in hand than with the
# flow's 0.05 ns (grade-timing-6 and grade-timing-5). With 0.2 ns, setup repair
# inserted 789 buffers and resized 895 cells, and the rerouted layout ended at
# -0.755 ns (grade-timing-2).
#
# The scan enable tree's node nets are released to the limit repair, since
# scan_en is timed only in scan_shift, against 40 ns. One of them drove a
# repeater that legalization had moved 206 um from its place, at 1.70 ns of
# slew.
foreach net [$block getNets] {
  if {[regexp {^scan_en_tree_\d+$} [$net getName]] && [$net isDoNotTouch]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells may move; the rest are held while the
# legalizer runs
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
puts "timing eco: [llength $changed] cells added or resized"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
# Nets of the moved reset pins that the repairs have since removed are
# looked up by name and passed over
dict for {name net} $reset_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# global_connect skips a net under dont_touch
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc_timing.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out_dir/antenna_timing.rpt

filler_placement -prefix TIMING_ECO_FILL_ $fill_masters
global_connect
check_placement -verbose

foreach {corner rules} [list slow $extraction_max fast $extraction_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/timing_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/timing_$corner.spef
}
puts "timing eco after"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
file delete $out_dir/timing_slow.spef $out_dir/timing_fast.spef $out_dir/signoff_slow.spef $out_dir/signoff_fast.spef
save_stage 6_final
