# ----------------------------------------------------------------------------
# model_timing.tcl: port slack of the timing models against flat timing
# ----------------------------------------------------------------------------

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

proc need_file {path} {
  if {![file readable $path]} { fail "$path cannot be read" }
  return $path
}

proc attempt {what body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$what: [lindex [split $message \n] 0]"
  }
}

proc read_text {path} {
  set channel [open [need_file $path]]
  set text [read $channel]
  close $channel
  return $text
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

set mode [setting TIMING_MODE]
set out  [setting TIMING_OUT]
file mkdir [file dirname $out]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Name, title, and the port lists of the common constraints that make up the
# group, each with the capturing clock where only one is wanted
set groups {
  {axi_in      "AXI inputs"      {{axi_inputs {}}}}
  {axi_out     "AXI outputs"     {{axi_outputs {}}}}
  {ahb_in      "AHB inputs"      {{ahb_inputs {}}}}
  {ahb_out     "AHB outputs"     {{ahb_outputs {}}}}
  {strobes     "strobes"         {{strobe_inputs {}}}}
  {interrupts  "interrupts"      {{irq_output {}}}}
  {resets      "resets"          {{core_reset core_clk} {fabric_reset fabric_clk}}}
  {reset_cross "reset crossings" {{core_reset fabric_clk} {fabric_reset core_clk}}}
  {scan        "scan"            {{scan_enable {}} {scan_inputs {}} {scan_outputs {}}}}
}

# Groups that may have no path, and in which run. The functional mode holds
# scan_en and the scan inputs at 0, and it cuts hold between the clocks.
set groups_without_paths {
  {scan        model_slow}
  {scan        model_fast}
  {scan        flat_slow}
  {scan        flat_fast}
  {reset_cross flat_fast}
}

set common_text [read_text constraints/mcdi_common.sdc]
set port_lists [dict create]
foreach {- name braced bare} [regexp -all -inline \
    {\nset\s+(\w+)\s+\[get_ports\s+(?:\{([^\}]*)\}|([^\]\s]+))\]} $common_text] {
  dict set port_lists $name [string trim "$braced $bare"]
}
foreach group $groups {
  foreach part [lindex $group 2] {
    if {![dict exists $port_lists [lindex $part 0]]} {
      fail "constraints/mcdi_common.sdc defines no port list [lindex $part 0]"
    }
  }
}

# ----------------------------------------------------------------------------
# Worst slack of each group
# ----------------------------------------------------------------------------

# Inputs are timed from the port and outputs to it. Each path group (clock,
# asynchronous checks, bounds) gives its worst path, and the worst of those
# is the figure of the port group. A search frees the paths of the one
# before, so each is read at once.
proc worst_of {worst arguments} {
  foreach path [find_timing_paths {*}$arguments -group_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set start [get_full_name [get_property $path startpoint]]
      set end   [get_full_name [get_property $path endpoint]]
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      set worst [list $slack $start $end $clock]
    }
  }
  return $worst
}

proc worst_path {group delay} {
  set worst {}
  foreach part [lindex $group 2] {
    lassign $part list_name capture
    set inputs {}
    set outputs {}
    foreach port [get_ports [dict get $::port_lists $list_name]] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    if {[llength $inputs] + [llength $outputs] == 0} {
      fail "no port of $list_name is found"
    }
    set to [expr {$capture eq {} ? {} : [list -to [get_clocks $capture]]}]
    if {[llength $inputs]} {
      set worst [worst_of $worst [list -from $inputs {*}$to -path_delay $delay]]
    }
    if {[llength $outputs]} {
      set worst [worst_of $worst [list -to $outputs -path_delay $delay]]
    }
  }
  return $worst
}

proc measure {kind corner references} {
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set lines [list "kind $kind" "corner $corner" "check $check"]
  foreach {clock latency} $references {
    lappend lines [format "reference %s %.3f" $clock $latency]
  }
  foreach group $::groups {
    set worst [worst_path $group $delay]
    if {$worst eq {}} {
      lappend lines "group [lindex $group 0] none"
    } else {
      lassign $worst slack start end clock
      lappend lines [format "group %s %.3f %s %s %s" [lindex $group 0] $slack $start $end $clock]
    }
  }
  write_lines $::out $lines
  puts [join $lines \n]
}

proc corner_library {corner} {
  switch $corner {
    slow    { return $::cell_lib }
    fast    { return $::cell_lib_fast }
    default { fail "TIMING_CORNER is $corner, not slow or fast" }
  }
}

# ----------------------------------------------------------------------------
# Model under a small top
# ----------------------------------------------------------------------------

proc block_ports {netlist} {
  set channel [open [need_file $netlist]]
  set ports {}
  set header 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {!$header} {
      if {![regexp {^module\s+mcdi\s*\(} $line]} {
        close $channel
        fail "$netlist does not begin with module mcdi"
      }
      set header 1
      continue
    }
    if {[regexp {^(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;$} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^wire\s} $line]} {
      break
    } elseif {![regexp {^\w+\s*(,|\);)$} $line]} {
      close $channel
      fail "unparsed line in the port list of $netlist: $line"
    }
  }
  close $channel
  if {![llength $ports]} { fail "$netlist declares no ports" }
  return $ports
}

proc write_top {ports path} {
  set names [lmap port $ports { lindex $port 2 }]
  set lines [list "module mcdi_top ([join $names {, }]);"]
  foreach port $ports {
    lassign $port direction range name
    lappend lines "  [join [list $direction {*}$range $name]];"
  }
  set connections [lmap name $names { format ".%s(%s)" $name $name }]
  lappend lines "  mcdi u_mcdi ([join $connections {, }]);" "endmodule"
  write_lines $path $lines
}

# Midway between the model's earliest and latest register clock arrival,
# from its clock tree path arcs
proc internal_latency {clock} {
  sta::with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $text -> early late]} {
    fail "the model gives no internal clock latency for $clock"
  }
  expr {($early + $late) / 2.0}
}

if {$mode eq "model"} {
  set corner     [setting TIMING_CORNER]
  set corner_lib [corner_library $corner]
  set model_lib  [need_file [setting TIMING_LIB]]
  set model_lef  [need_file [setting TIMING_LEF]]
  set ports      [block_ports [setting TIMING_NETLIST]]
  set top        [file rootname $out]_top.v
  write_top $ports $top

  attempt "LEF" {
    foreach lef [list $tech_lef $cell_lef $model_lef] { read_lef $lef }
  }
  attempt "Liberty" {
    read_liberty $corner_lib
    read_liberty $model_lib
  }
  attempt "top $top" {
    read_verilog $top
    link_design mcdi_top
  }

  # Every port bit of the netlist must be a pin of the model
  set model_cell [get_lib_cells -quiet */mcdi]
  if {[llength $model_cell] != 1} { fail "$model_lib holds no single cell mcdi" }
  set model_pins [dict create]
  foreach lib_pin [get_lib_pins -of_objects $model_cell] {
    dict set model_pins [get_name $lib_pin] 1
  }
  set missing {}
  foreach port $ports {
    lassign $port direction range name
    set bits [list $name]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      set bits {}
      for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
        lappend bits "$name\[$index\]"
      }
    }
    foreach bit $bits {
      if {![dict exists $model_pins $bit]} { lappend missing $bit }
    }
  }
  if {[llength $missing]} {
    fail "the model has no pin [join [lrange $missing 0 7] {, }]"
  }

  # Clocks, drivers and loads
  set func_text [read_text constraints/mcdi_func.sdc]
  foreach line [split $func_text \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty)\s} $line]} {
      attempt "clock line $line" { eval $line }
    }
  }
  set_propagated_clock [all_clocks]
  if {![regexp {set clock_driver\s+(\S+)\s*\}} $common_text -> clock_driver] ||
      ![regexp {set port_driver\s+(\S+)\s*\}} $common_text -> port_driver] ||
      ![regexp {\nset_load\s+([0-9.]+)\s+\[all_outputs\]} $common_text -> output_load]} {
    fail "constraints/mcdi_common.sdc gives no clock driver, port driver or output load"
  }
  set driven {}
  foreach list_name {core_reset fabric_reset axi_inputs ahb_inputs strobe_inputs scan_enable scan_inputs} {
    lappend driven {*}[dict get $port_lists $list_name]
  }
  set_driving_cell -lib_cell $clock_driver -pin X [get_ports [dict get $port_lists clock_ports]]
  set_driving_cell -lib_cell $port_driver -pin X [get_ports $driven]
  set_load $output_load [all_outputs]

  # The functional budgets count from the mean clock arrival at the block's
  # registers, but the model's arcs start at its clock pin. Every input
  # budget is therefore moved later and every output budget earlier by the
  # model's own latency, as at a top whose clock is balanced against it.
  set references {}
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    dict set references $clock [internal_latency $clock]
  }

  # Port budgets, without the layout's own block
  set outside [dict create]
  set budgets 0
  set layout_only 0
  foreach line [split $func_text \n] {
    if {[regexp {^if \{\[info exists ::layout_scan_free\]\} \{} $line]} {
      set layout_only 1
      continue
    }
    if {$layout_only} {
      if {[string match "\}*" $line]} { set layout_only 0 }
      continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
      dict set outside $name $clock
      continue
    }
    if {![regexp {^set_(input|output)_delay} $line]} continue
    if {![regexp {^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+([0-9.]+)\s+\$(\w+)\s*$} $line \
          -> direction reference limit value list_name] ||
        ![dict exists $outside $reference] || ![dict exists $port_lists $list_name]} {
      fail "unparsed port budget in constraints/mcdi_func.sdc: $line"
    }
    set clock [dict get $outside $reference]
    set latency [dict get $references $clock]
    set value [expr {$direction eq "input" ? $value + $latency : $value - $latency}]
    set_${direction}_delay -clock $clock -$limit $value [get_ports [dict get $port_lists $list_name]]
    incr budgets
  }
  if {$budgets == 0} { fail "constraints/mcdi_func.sdc gives no port budget" }
  puts "$budgets port budgets"

  measure model $corner $references
  exit 0
}

# ----------------------------------------------------------------------------
# Flat timing of the routed block
# ----------------------------------------------------------------------------

# Arrival at the register that the port budgets of a clock refer to
proc reference_latency {clock} {
  set sdc [file rootname $::out]_written.sdc
  write_sdc $sdc
  set pattern {-clock \[get_clocks \{CLOCK\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  if {![regexp -- [string map [list CLOCK $clock] $pattern] [read_text $sdc] -> pin]} {
    fail "the port budgets of $clock name no reference register"
  }
  set error [sta::with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
    fail "no rising arrival of $clock at $pin: [string trim "$text $error"]"
  }
  expr {($early + $late) / 2.0}
}

if {$mode eq "flat"} {
  set corner     [setting TIMING_CORNER]
  set corner_lib [corner_library $corner]
  set design_def [need_file [setting TIMING_DEF]]
  set spef       [need_file [setting TIMING_SPEF]]
  set sram_libs {}
  set sram_lefs {}
  foreach master [list $sram_512 $sram_256] {
    lappend sram_libs [need_file $kit_views/${master}_TT_1p8V_25C.lib]
    lappend sram_lefs [need_file $kit_views/$master.lef]
  }

  attempt "Liberty" {
    read_liberty $corner_lib
    foreach lib $sram_libs { read_liberty $lib }
  }
  attempt "LEF" {
    foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] { read_lef $lef }
  }
  attempt "DEF $design_def" { read_def $design_def }

  # Parasitics go ahead of the constraints, because the port budgets refer
  # to the register nearest the mean clock arrival
  attempt "SPEF $spef" { read_spef $spef }
  set ::clock_tree_built 1
  set ::sta_recovery_removal_checks_enabled 1
  attempt "constraints" { read_sdc constraints/mcdi_func.sdc }
  set_propagated_clock [all_clocks]

  set references {}
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    dict set references $clock [reference_latency $clock]
  }
  measure flat $corner $references
  exit 0
}

# ----------------------------------------------------------------------------
# Table of both
# ----------------------------------------------------------------------------

proc read_figures {path} {
  set figures [dict create reference {}]
  foreach line [split [read_text $path] \n] {
    if {$line eq ""} continue
    if {[regexp {^(kind|corner|check) (\S+)$} $line -> key value]} {
      dict set figures $key $value
    } elseif {[regexp {^reference (\S+) ([-0-9.]+)$} $line -> clock latency]} {
      dict set figures reference $clock $latency
    } elseif {[regexp {^group (\S+) none$} $line -> group]} {
      dict set figures group $group {}
    } elseif {[regexp {^group (\S+) ([-0-9.]+) (\S+) (\S+) (\S+)$} $line -> group slack start end clock]} {
      dict set figures group $group [list $slack $start $end $clock]
    } else {
      fail "unparsed line in $path: $line"
    }
  }
  foreach group $::groups {
    if {![dict exists $figures group [lindex $group 0]]} {
      fail "$path has no figure for [lindex $group 1]"
    }
  }
  return $figures
}

proc slack_text {figure} {
  if {$figure eq {}} { return "no path" }
  format "%+.3f" [lindex $figure 0]
}

proc difference_text {model flat} {
  if {$model eq {} || $flat eq {}} { return "" }
  format "%+.3f" [expr {[lindex $model 0] - [lindex $flat 0]}]
}

if {$mode eq "table"} {
  set folder [setting TIMING_FIGURES]
  set runs {model_slow model_fast flat_slow flat_fast}
  foreach run $runs {
    set figures($run) [read_figures $folder/$run.txt]
  }

  set row "%-16s %9s %9s %9s   %9s %9s %9s"
  set lines [list \
    "Timing models against flat timing of the routed block" "" \
    "Worst setup slack at ss (1.60 V, 100 C) and hold slack at ff (1.95 V, -40 C)," \
    "in ns, per port group. The difference is model minus flat, so a positive" \
    "difference is a model more optimistic than the flat timing." "" \
    [format $row "Group" "ss model" "ss flat" "ss diff" "ff model" "ff flat" "ff diff"]]
  set allowed_gaps [dict create]
  foreach pair $groups_without_paths {
    dict set allowed_gaps {*}$pair 1
  }
  set failures {}
  foreach group $groups {
    lassign $group name title
    foreach run $runs {
      set $run [dict get $figures($run) group $name]
      if {[set $run] eq {} && ![dict exists $allowed_gaps $name $run]} {
        lappend failures "$title: no path in $run"
      }
    }
    lappend lines [string trimright [format $row $title \
      [slack_text $model_slow] [slack_text $flat_slow] [difference_text $model_slow $flat_slow] \
      [slack_text $model_fast] [slack_text $flat_fast] [difference_text $model_fast $flat_fast]]]
  }

  lappend lines "" "Worst path of each group, captured by the clock at the end" ""
  foreach group $groups {
    lassign $group name title
    foreach {run label} {model_slow "model ss" flat_slow "flat ss" model_fast "model ff" flat_fast "flat ff"} {
      set figure [dict get $figures($run) group $name]
      if {$figure eq {}} continue
      lassign $figure slack start end clock
      lappend lines [format "%-16s %-9s %8s  %s -> %s (%s)" $title $label [slack_text $figure] $start $end $clock]
    }
  }

  lappend lines "" "Clock reference of the port budgets, in ns" ""
  lappend lines [format "%-12s %-7s %9s %9s" "Clock" "Corner" "model" "flat"]
  foreach corner {slow fast} {
    dict for {clock latency} [dict get $figures(model_$corner) reference] {
      set flat_latency none
      if {[dict exists $figures(flat_$corner) reference $clock]} {
        set flat_latency [format "%.3f" [dict get $figures(flat_$corner) reference $clock]]
      }
      lappend lines [format "%-12s %-7s %9.3f %9s" $clock $corner $latency $flat_latency]
    }
  }
  lappend lines "" \
    "The model's reference is the midpoint of its internal clock latency. The" \
    "flat reference is the register that the functional constraints take as" \
    "nearest the mean clock arrival."

  foreach message $failures { lappend lines "FAIL: $message" }
  write_lines $out $lines
  puts [join $lines \n]
  exit [expr {[llength $failures] ? 1 : 0}]
}

fail "TIMING_MODE is $mode, not model, flat or table"
