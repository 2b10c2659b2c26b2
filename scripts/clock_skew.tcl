# ----------------------------------------------------------------------------
# clock_skew.tcl: core_clk skew at the slow and fast corners
# ----------------------------------------------------------------------------

source flow/settings.tcl

set clock_name    core_clk
set other_clock   fabric_clk
set sram_masters  [list $sram_512 $sram_256]
set sram_pins     {clk0 clk1}
set sram_expected 30
set corners       {slow fast}

set report_lines {}
set failures     {}
set passes       {}

proc say {line} {
  lappend ::report_lines $line
  puts $line
}

proc write_report {} {
  if {![info exists ::report_file]} return
  set channel [open $::report_file w]
  puts $channel [join $::report_lines \n]
  close $channel
}

# Stops the run at once, for an input that cannot be read or measured
proc fail {message} {
  say "FAIL: $message"
  write_report
  exit 1
}

proc attempt {what body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$what: [lindex [split $message \n] 0]"
  }
}

proc need_file {what path} {
  if {$path eq ""} { fail "no $what given" }
  if {![file readable $path]} { fail "$what $path cannot be read" }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![info exists ::env(SKEW_OUT)] || $::env(SKEW_OUT) eq ""} {
  puts "FAIL: SKEW_OUT names no report file"
  exit 1
}
set report_file $::env(SKEW_OUT)
file mkdir [file dirname $report_file]

set limit 0.6
if {[info exists ::env(SKEW_LIMIT)] && $::env(SKEW_LIMIT) ne ""} {
  set limit $::env(SKEW_LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "SKEW_LIMIT $limit is not a positive number of ns"
}

set design_def [expr {[info exists ::env(SKEW_DEF)] ? $::env(SKEW_DEF) : ""}]
need_file "routed DEF (SKEW_DEF)" $design_def
foreach corner $corners {
  set variable SKEW_SPEF_[string toupper $corner]
  set spef($corner) [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  need_file "$corner SPEF ($variable)" $spef($corner)
}

set cell_libs(slow) $cell_lib
set cell_libs(fast) $cell_lib_fast
set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_libs $kit_views/${master}_TT_1p8V_25C.lib
  lappend sram_lefs $kit_views/$master.lef
}
foreach path [list $tech_lef $cell_lef $cell_lib $cell_lib_fast {*}$sram_libs {*}$sram_lefs constraints/mcdi_func.sdc] {
  need_file "view" $path
}

say "Clock skew of $clock_name"
say ""
say [format "%-10s %s" "DEF" $design_def]
foreach corner $corners {
  say [format "%-10s %s" "SPEF $corner" $spef($corner)]
}
say [format "%-10s %.3f ns" "Limit" $limit]
say [format "%-10s %s" "Arrival" "rising edge, mean of early and late"]
say ""

# ----------------------------------------------------------------------------
# Views, design and constraints
# ----------------------------------------------------------------------------

# Liberty is read before LEF, or OpenROAD marks the fast corner's cells as
# having no LEF master and lists each of them.
define_corners {*}$corners
foreach corner $corners {
  attempt "$corner Liberty" {
    read_liberty -corner $corner $cell_libs($corner)
    foreach lib $sram_libs { read_liberty -corner $corner $lib }
  }
}
attempt "LEF" {
  foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] { read_lef $lef }
}
attempt "DEF $design_def" { read_def $design_def }

set ::clock_tree_built 1
attempt "constraints" { read_sdc constraints/mcdi_func.sdc }
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  fail "the constraints define no clock $clock_name"
}

# Each SPEF is read without -name, since a named one is kept apart and no
# corner is timed with it.
foreach corner $corners {
  attempt "$corner SPEF $spef($corner)" {
    read_spef -corner $corner $spef($corner)
  }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Registers of the other clock are left out, and so are clock gates, whose
# outputs carry the clock on to their own sinks. The register list gives
# every clock pin of a macro once any one of them is reached, so each pin
# is checked for the clock itself.
set register_sinks {}
set sram_sinks     {}
set gates          0
set shared         0
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clock_name ni $clocks} continue
  if {$other_clock in $clocks} {
    incr shared
    continue
  }
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  if {$master in $sram_masters} {
    if {[get_property $pin lib_pin_name] in $sram_pins} { lappend sram_sinks $pin }
    continue
  }
  set drives_clock 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} { set drives_clock 1 }
  }
  if {$drives_clock} {
    incr gates
    continue
  }
  lappend register_sinks $pin
}

# Every macro clock pin must be reached, so the missing ones are named
set sram_found {}
foreach pin $sram_sinks { dict set sram_found [get_full_name $pin] 1 }
set sram_missing {}
foreach master $sram_masters {
  foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
    foreach pin_name $sram_pins {
      set name [get_full_name $instance]/$pin_name
      if {![dict exists $sram_found $name]} { lappend sram_missing $name }
    }
  }
}

say [format "%-36s %6d" "Register clock pins" [llength $register_sinks]]
say [format "%-36s %6d" "SRAM clock pins" [llength $sram_sinks]]
say [format "%-36s %6d" "Registers driving a clock, left out" $gates]
say [format "%-36s %6d" "Pins also on $other_clock, left out" $shared]
say ""

if {[llength $register_sinks] == 0} {
  fail "$clock_name reaches no register"
}
if {[llength $sram_sinks] < $sram_expected} {
  set shown [lrange $sram_missing 0 9]
  fail "$clock_name reaches [llength $sram_sinks] SRAM clock pins, not $sram_expected; not reached: [join $shown {, }]"
}

# ----------------------------------------------------------------------------
# Parasitics of the clock nets
# ----------------------------------------------------------------------------

# The clock nets are found by walking from the sinks back to the port
set clock_nets {}
set tree_gates {}
set pending [concat $register_sinks $sram_sinks]
while {[llength $pending]} {
  set next {}
  foreach net [get_nets -quiet -of_objects $pending] {
    set net_name [get_full_name $net]
    if {[dict exists $clock_nets $net_name]} continue
    dict set clock_nets $net_name 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set instance [get_cells -of_objects $driver]
      set cell [get_lib_cells -of_objects $instance]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        dict set tree_gates [get_full_name $instance] 1
      }
      foreach input [get_pins -of_objects $instance -filter "direction == input"] {
        if {[sta::is_clock $input]} { lappend next $input }
      }
    }
  }
  set pending $next
}
say [format "%-36s %6d" "Clock nets" [dict size $clock_nets]]
say [format "%-36s %6d" "Clock gates on the tree" [dict size $tree_gates]]

# A net that a SPEF leaves out is timed with no wire at all, which hides
# skew, so every clock net must carry wire capacitance at both corners.
# The annotation report cannot be used here, because it covers only the
# first corner's parasitics whatever name it is given.
foreach corner $corners {
  set bare {}
  foreach net_name [dict keys $clock_nets] {
    set error [sta::with_output_to_variable text [list report_net -scene $corner -digits 6 $net_name]]
    if {![regexp {Wire capacitance: ([-0-9.eE+]+)} $text -> wire]} {
      fail "no wire capacitance for clock net $net_name ($corner): [string trim "$text $error"]"
    }
    if {$wire <= 0} { lappend bare $net_name }
  }
  if {[llength $bare] == [dict size $clock_nets]} {
    fail "the $corner SPEF annotates none of the [dict size $clock_nets] clock nets"
  }
  if {[llength $bare]} {
    fail "the $corner SPEF leaves [llength $bare] of [dict size $clock_nets] clock nets without wires: [join [lrange $bare 0 9] {, }]"
  }
}
say ""

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The arrival of a sink is the mean of its early and late arrivals of the
# rising edge, from the rising edge at the source, so the derates cancel.
proc arrival {pin corner} {
  set error [sta::with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]]
  set pattern "\\($::clock_name \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)"
  if {![regexp $pattern $text -> early late]} {
    fail "no rising arrival of $::clock_name at [get_full_name $pin] ($corner): [string trim "$text $error"]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc net_of {pin} {
  get_full_name [get_nets -of_objects $pin]
}

foreach corner $corners {
  set times {}
  set register_times {}
  set sram_times {}
  foreach pin $register_sinks {
    set time [arrival $pin $corner]
    lappend times [list $time $pin]
    lappend register_times $time
  }
  foreach pin $sram_sinks {
    set time [arrival $pin $corner]
    lappend times [list $time $pin]
    lappend sram_times $time
  }
  set sorted [lsort -real -index 0 $times]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set register_mean [mean $register_times]
  set sram_low  [expr {[tcl::mathfunc::min {*}$sram_times] - $register_mean}]
  set sram_high [expr {[tcl::mathfunc::max {*}$sram_times] - $register_mean}]

  say "Corner $corner (ns)"
  say [format "  %-30s %8.3f" "Earliest arrival" $earliest]
  say [format "  %-30s %8.3f" "Latest arrival" $latest]
  say [format "  %-30s %8.3f" "Mean arrival" [mean [concat $register_times $sram_times]]]
  say [format "  %-30s %8.3f" "Register mean" $register_mean]
  say [format "  %-30s %8.3f" "SRAM mean" [mean $sram_times]]
  say [format "  %-30s %+8.3f to %+.3f" "SRAM against register mean" $sram_low $sram_high]
  say [format "  %-30s %8.3f" "Skew" $skew]
  say [format "  %-30s %s (net %s)" "Earliest pin" [get_full_name $earliest_pin] [net_of $earliest_pin]]
  say [format "  %-30s %s (net %s)" "Latest pin" [get_full_name $latest_pin] [net_of $latest_pin]]
  say ""

  if {$skew > $limit} {
    lappend failures [format "%s skew %.3f ns exceeds %.3f ns, latest pin %s on net %s" \
      $corner $skew $limit [get_full_name $latest_pin] [net_of $latest_pin]]
  } else {
    lappend passes [format "%s skew %.3f ns within %.3f ns" $corner $skew $limit]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  foreach message $failures { say "FAIL: $message" }
  write_report
  exit 1
}
foreach message $passes { say "PASS: $message" }
write_report
