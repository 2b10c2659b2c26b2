# ----------------------------------------------------------------------------
# endpoint_slack.tcl: setup and recovery ends below a slack
# ----------------------------------------------------------------------------

# Read as sign-off's timing sessions read the layout: one corner, the routed
# DEF (or a stage's database), an extraction of that corner, and the functional constraints with
# propagated clocks and on-chip variation. Without a SPEF the layout tool
# estimates wires from placement or global route, or extracts the routed
# wires (ENDS_WIRES), with the stages' own settings.
source flow/settings.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

set design     [setting ENDS_DESIGN]
set spef       [setting ENDS_SPEF none]
set wires      [setting ENDS_WIRES placement]
set table      [setting ENDS_OUT]
set threshold  [setting ENDS_SLACK 0.0]
set propagated [setting ENDS_PROPAGATED 1]

foreach path [list $design constraints/mcdi_func.sdc] {
  if {![file readable $path]} { fail "$path cannot be read" }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

if {[catch {
  read_liberty $cell_lib
  read_liberty $kit_views/${sram_512}_TT_1p8V_25C.lib
  read_liberty $kit_views/${sram_256}_TT_1p8V_25C.lib
  if {[file extension $design] eq ".def"} {
    foreach lef [list $tech_lef $cell_lef $kit_views/$sram_512.lef $kit_views/$sram_256.lef] { read_lef $lef }
    read_def $design
  } else {
    read_db $design
  }
} message]} { fail "views or database: $message" }

if {$propagated} {
  set ::clock_tree_built 1
}
if {[catch { read_sdc constraints/mcdi_func.sdc } message]} { fail "constraints: $message" }
if {$propagated} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}
set_operating_conditions -analysis_type on_chip_variation
catch { sta::set_recovery_removal_checks_enabled 1 }

if {$spef ne "none"} {
  if {[catch {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  } message]} { fail "SPEF $spef: $message" }
} else {
  source $platform_dir/setRC.tcl
  if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
  }
  if {$wires eq "global_routing"} {
    foreach {layer adjustment} $layer_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $routing_layers -clock $clock_layers
    if {[catch { global_route -allow_congestion } message]} { fail "global route: $message" }
  }
  if {$wires eq "extraction"} {
    foreach {layer ohms} $cut_resistance {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    set spef_file $table.spef
    if {[catch {
      extract_parasitics -ext_model_file $extraction_max
      write_spef $spef_file
      read_spef $spef_file
    } message]} { fail "extraction: $message" }
    file delete $spef_file
  } elseif {[catch { estimate_parasitics -$wires } message]} {
    fail "estimate from $wires: $message"
  }
}

# ----------------------------------------------------------------------------
# Ends
# ----------------------------------------------------------------------------

set out [open $table w]
puts $out "slack\tclock\tstartpoint\tendpoint"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $threshold -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set group none
  catch { set group [get_name [get_property $path_end endpoint_clock]] }
  puts $out [format "%.3f\t%s\t%s\t%s" [get_property $path_end slack] $group $start $end]
  incr count
}
close $out
puts "ends below [format %.3f $threshold] ns: $count"

# The worst paths of each group, in full
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > [file rootname $table].paths
