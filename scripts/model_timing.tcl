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

# A model may read up to 1 ps better than flat timing, which covers the
# rounding of the Liberty tables and of the slack figures
set tolerance 0.001

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Port groups for the summary
set groups {
  {"AXI inputs"  {axi_inputs}}
  {"AXI outputs" {axi_outputs}}
  {"AHB inputs"  {ahb_inputs}}
  {"AHB outputs" {ahb_outputs}}
  {"strobes"     {strobe_inputs}}
  {"interrupt"   {irq_output}}
  {"resets"      {core_reset fabric_reset}}
  {"scan"        {scan_enable scan_inputs scan_outputs}}
}

# Ports without paths
set ports_without_paths {
  {{^scan_en$}                  "held at 0 in the functional mode"}
  {{^scan_in\[\d+\]$}           "held at 0 in the functional mode"}
  {{^scan_out\[\d+\]$}          "chain ends, gated by scan_en"}
  {{^axi_(ar|aw)id\[\d+\]$}     "constant 0, since the master uses one ID"}
  {{^axi_(r|b)id\[\d+\]$}       "unread, since one ID is outstanding"}
  {{^axi_(r|b)resp\[0\]$}       "unread, since SLVERR and DECERR both set bit 1"}
  {{^ahb_haddr\[[01]\]$}        "unread, since registers are whole words"}
  {{^ahb_htrans\[0\]$}          "unread, since IDLE and BUSY are answered alike"}
}

# Pins timed on one side only: pin, clock, corner, side, reason
set one_sided {
  {core_rst_n   fabric_clk fast model
    "hold between the clocks is cut in the constraints, and the model keeps a hold arc"}
  {fabric_rst_n core_clk   fast model
    "hold between the clocks is cut in the constraints, and the model keeps a hold arc"}
}

set common_text [read_text constraints/mcdi_common.sdc]
set port_lists [dict create]
foreach {- name braced bare} [regexp -all -inline \
    {\nset\s+(\w+)\s+\[get_ports\s+(?:\{([^\}]*)\}|([^\]\s]+))\]} $common_text] {
  dict set port_lists $name [string trim "$braced $bare"]
}
foreach group $groups {
  foreach list_name [lindex $group 1] {
    if {![dict exists $port_lists $list_name]} {
      fail "constraints/mcdi_common.sdc defines no port list $list_name"
    }
  }
}

# Functional port budgets, {direction limit value list_name clock} each
proc port_budgets {} {
  set outside [dict create]
  set budgets {}
  set layout_only 0
  foreach line [split [read_text constraints/mcdi_func.sdc] \n] {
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
        ![dict exists $outside $reference] || ![dict exists $::port_lists $list_name]} {
      fail "unparsed port budget in constraints/mcdi_func.sdc: $line"
    }
    lappend budgets [list $direction $limit $value $list_name [dict get $outside $reference]]
  }
  if {![llength $budgets]} { fail "constraints/mcdi_func.sdc gives no port budget" }
  return $budgets
}

# ----------------------------------------------------------------------------
# Worst slack of each pin
# ----------------------------------------------------------------------------

# Each pin is keyed by the clock of the register behind it, the capturing
# clock of an input and the launching clock of an output, which is also the
# related pin of the model's arcs. A search frees the paths of the one
# before, so each is read at once.
proc worst_by_clock {worst key arguments} {
  foreach path [find_timing_paths {*}$arguments -group_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    set clock [get_property $path $key]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
      set start [get_full_name [get_property $path startpoint]]
      set end   [get_full_name [get_property $path endpoint]]
      dict set worst $clock [list $slack $start $end]
    }
  }
  return $worst
}

proc measure {kind corner sources references} {
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set lines [list "kind $kind" "corner $corner" "check $check" {*}$sources]
  foreach {clock reference} $references {
    lappend lines [format "reference %s %s %.6f %.6f" $clock {*}$reference]
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source_pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $source_pin]
    }
  }
  set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
  set timed 0
  foreach name $ports {
    if {$name in $clock_ports} continue
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    if {$direction ni {input output}} { fail "port $name is $direction, not input or output" }
    set worst {}
    if {$direction eq "input"} {
      foreach clock [all_clocks] {
        set worst [worst_by_clock $worst endpoint_clock \
          [list -from $port -to $clock -path_delay $delay]]
      }
    } else {
      foreach clock [all_clocks] {
        set worst [worst_by_clock $worst startpoint_clock \
          [list -from $clock -to $port -path_delay $delay]]
      }
    }
    if {![dict size $worst]} {
      lappend lines "pin $name $direction none"
      continue
    }
    dict for {clock figure} $worst {
      lassign $figure slack start end
      lappend lines [format "pin %s %s %s %.6f %s %s" $name $direction $clock $slack $start $end]
      incr timed
    }
  }
  write_lines $::out $lines
  puts "$timed timed pins and clocks written to $::out"
}

proc corner_library {corner} {
  switch $corner {
    slow    { return $::cell_lib }
    fast    { return $::cell_lib_fast }
    default { fail "TIMING_CORNER is $corner, not slow or fast" }
  }
}

# ----------------------------------------------------------------------------
# Flat timing of the routed block
# ----------------------------------------------------------------------------

# OpenSTA counts a setup budget from the late arrival at the reference
# register and a hold budget from the early one, so both are kept.
proc reference_arrival {clock written_sdc} {
  set pattern {-clock \[get_clocks \{CLOCK\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  if {![regexp -- [string map [list CLOCK $clock] $pattern] $written_sdc -> pin]} {
    fail "the port budgets of $clock name no reference register"
  }
  set error [sta::with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
    fail "no rising arrival of $clock at $pin: [string trim "$text $error"]"
  }
  list $pin $early $late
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

  set written [file rootname $out]_written.sdc
  write_sdc $written
  set written_sdc [read_text $written]
  set references {}
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    dict set references $clock [reference_arrival $clock $written_sdc]
  }
  measure flat $corner [list "source $design_def" "parasitics $spef"] $references
  exit 0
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

# Flat reference arrivals
proc flat_references {path corner} {
  set references {}
  set found_corner {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^corner (\S+)$} $line -> found_corner]} continue
    if {[regexp {^reference (\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> clock pin early late]} {
      dict set references $clock [list $pin $early $late]
    }
  }
  if {$found_corner ne $corner} {
    fail "$path holds the $found_corner corner, not $corner"
  }
  if {![dict size $references]} { fail "$path gives no clock reference" }
  return $references
}

if {$mode eq "model"} {
  set corner     [setting TIMING_CORNER]
  set corner_lib [corner_library $corner]
  set model_lib  [need_file [setting TIMING_LIB]]
  set model_lef  [need_file [setting TIMING_LEF]]
  set references [flat_references [setting TIMING_REFERENCE] $corner]
  set ports      [block_ports [setting TIMING_NETLIST]]
  set top        [file rootname $out]_top.v
  write_top $ports $top

  attempt "LEF" {
    foreach lef [list $tech_lef $cell_lef $model_lef] { read_lef $lef }
  }
  attempt "Liberty" { read_liberty $corner_lib }

  # Model, read without a warning
  proc read_model {path} {
    if {[catch {read_liberty $path} message]} { return $message }
    return ""
  }
  set error [sta::with_output_to_variable text [list read_model $model_lib]]
  set complaints [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR}]
  if {$error ne "" || [llength $complaints]} {
    fail "$model_lib does not read cleanly: [lindex [concat $complaints [list $error]] 0]"
  }
  attempt "top $top" {
    read_verilog $top
    link_design mcdi_top
  }

  # Pins against the netlist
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

  # The drivers take the constraints' derates as in the flat timing. The
  # model takes none, as the chip is to time the block's cell.
  set derates [regexp -all -inline -line \
    {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $common_text]
  if {[llength $derates] != 16} {
    fail "constraints/mcdi_common.sdc gives no early and late cell and net derates"
  }
  foreach {- side value kind} $derates {
    set_timing_derate -$side -$kind $value
  }
  foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0 $model_cell
    set_timing_derate -$side -cell_check 1.0 $model_cell
  }

  # The model has no register to refer the port budgets to, so each budget
  # takes the flat reference arrival as a number, late for setup and early
  # for hold. Both sides then see the same port times.
  set budgets [port_budgets]
  foreach budget $budgets {
    lassign $budget direction limit value list_name clock
    if {![dict exists $references $clock]} {
      fail "the flat figures give no reference for $clock"
    }
    lassign [dict get $references $clock] - early late
    set arrival [expr {$limit eq "max" ? $late : $early}]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set_${direction}_delay -clock $clock -$limit $value [get_ports [dict get $port_lists $list_name]]
  }
  puts "[llength $budgets] port budgets"

  measure model $corner [list "source $model_lib"] $references
  exit 0
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc read_figures {path kind corner} {
  set figures [dict create reference {} pins {} ports {}]
  foreach line [split [read_text $path] \n] {
    if {$line eq ""} continue
    if {[regexp {^(kind|corner|check|source|parasitics) (\S+)$} $line -> key value]} {
      dict set figures $key $value
    } elseif {[regexp {^reference (\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> clock pin early late]} {
      dict set figures reference $clock [list $pin $early $late]
    } elseif {[regexp {^pin (\S+) (input|output) none$} $line -> name direction]} {
      dict set figures ports $name $direction
    } elseif {[regexp {^pin (\S+) (input|output) (\S+) ([-0-9.]+) (\S+) (\S+)$} $line \
                -> name direction clock slack start end]} {
      dict set figures ports $name $direction
      dict set figures pins [list $name $clock] [list $slack $start $end]
    } else {
      fail "unparsed line in $path: $line"
    }
  }
  foreach {key value} [list kind $kind corner $corner] {
    if {![dict exists $figures $key] || [dict get $figures $key] ne $value} {
      fail "$path does not hold the $kind figures at the $corner corner"
    }
  }
  if {![dict exists $figures source]} { fail "$path names no source" }
  if {![dict size [dict get $figures ports]]} { fail "$path lists no port" }
  return $figures
}

proc matches_list {name list_names} {
  foreach list_name $list_names {
    foreach pattern [dict get $::port_lists $list_name] {
      if {[string match $pattern $name]} { return 1 }
    }
  }
  return 0
}

proc group_of {name} {
  foreach group $::groups {
    if {[matches_list $name [lindex $group 1]]} { return [lindex $group 0] }
  }
  return "other"
}

# Budget clock of a port
proc budget_clock {name} {
  foreach budget $::budgets {
    if {[matches_list $name [list [lindex $budget 3]]]} { return [lindex $budget 4] }
  }
  return "none"
}

proc reason_without_paths {name} {
  foreach entry $::ports_without_paths {
    if {[regexp [lindex $entry 0] $name]} { return [lindex $entry 1] }
  }
  return ""
}

proc corner_name {corner} {
  expr {$corner eq "slow" ? "ss" : "ff"}
}

proc signed {value} {
  if {$value eq ""} { return "" }
  format "%+.3f" $value
}

proc slack_of {figures key} {
  if {![dict exists $figures pins $key]} { return "no path" }
  signed [lindex [dict get $figures pins $key] 0]
}

# TIMING_SETS gives the path prefix of each set's figures, and the last set
# is judged. TIMING_JUDGE=bound fails where a pin reads better than flat
# timing, and coverage only where a pin is timed on one side or on neither.
if {$mode eq "table"} {
  set flat_prefix [setting TIMING_FLAT]
  set prefixes    [setting TIMING_SETS]
  set judge       [setting TIMING_JUDGE]
  if {$judge ni {bound coverage}} { fail "TIMING_JUDGE is $judge, not bound or coverage" }
  set sets    [lmap prefix $prefixes { file tail $prefix }]
  set judged  [lindex $sets end]
  set corners {slow fast}
  set budgets [port_budgets]
  foreach corner $corners {
    set flat($corner) [read_figures ${flat_prefix}_$corner.txt flat $corner]
    foreach prefix $prefixes set $sets {
      set model($set,$corner) [read_figures ${prefix}_$corner.txt model $corner]
    }
  }

  set expected_one_sided [dict create]
  foreach entry $one_sided {
    lassign $entry pin clock corner side reason
    dict set expected_one_sided [list $pin $clock $corner] [list $side $reason]
  }

  # Pins on both sides or one
  set failures {}
  set differences [dict create]
  set one_sided_found {}
  set crossings {}
  foreach corner $corners {
    set flat_pins [dict get $flat($corner) pins]
    set flat_ports [dict get $flat($corner) ports]
    foreach set $sets {
      set model_pins [dict get $model($set,$corner) pins]
      if {[lsort [dict keys [dict get $model($set,$corner) ports]]] ne [lsort [dict keys $flat_ports]]} {
        lappend failures "$set at [corner_name $corner]: the model and the flat timing list other ports"
      }
      foreach key [lsort -unique [concat [dict keys $flat_pins] [dict keys $model_pins]]] {
        lassign $key pin clock
        if {$set eq $judged && $clock ne [budget_clock $pin] && [list $pin $clock] ni $crossings} {
          lappend crossings [list $pin $clock]
        }
        set in_flat [dict exists $flat_pins $key]
        set in_model [dict exists $model_pins $key]
        if {$in_flat && $in_model} {
          dict set differences $set $corner $key \
            [expr {[lindex [dict get $model_pins $key] 0] - [lindex [dict get $flat_pins $key] 0]}]
          continue
        }
        if {$set ne $judged} continue
        set side [expr {$in_flat ? "flat" : "model"}]
        set expected [list $pin $clock $corner]
        if {[dict exists $expected_one_sided $expected] &&
            [lindex [dict get $expected_one_sided $expected] 0] eq $side} {
          lappend one_sided_found [list {*}$expected $side [lindex [dict get $expected_one_sided $expected] 1]]
          dict unset expected_one_sided $expected
        } else {
          lappend one_sided_found [list {*}$expected $side "not expected"]
          lappend failures "$pin ($clock) at [corner_name $corner]: a path in the $side timing only"
        }
      }
    }
  }
  dict for {expected entry} $expected_one_sided {
    lassign $expected pin clock corner
    lappend failures "$pin ($clock) at [corner_name $corner]: listed as timed in the [lindex $entry 0] only, but it is not"
  }

  # Ports on neither side
  set without_paths [dict create]
  dict for {pin direction} [dict get $flat(slow) ports] {
    set timed 0
    foreach corner $corners {
      foreach figures [list $flat($corner) $model($judged,$corner)] {
        foreach key [dict keys [dict get $figures pins]] {
          if {[lindex $key 0] eq $pin} { set timed 1 }
        }
      }
    }
    set reason [reason_without_paths $pin]
    if {!$timed && $reason eq ""} {
      lappend failures "$pin: no path on either side, and not listed as such"
    } elseif {$timed && $reason ne ""} {
      lappend failures "$pin: listed as without paths, but timed"
    } elseif {!$timed} {
      dict lappend without_paths $reason $pin
    }
  }

  # Optimistic pins and differences
  set optimistic {}
  set difference_lines {}
  foreach corner $corners {
    if {![dict exists $differences $judged $corner]} continue
    set check [dict get $flat($corner) check]
    dict for {key difference} [dict get $differences $judged $corner] {
      lassign $key pin clock
      set direction [dict get $flat($corner) ports $pin]
      lappend difference_lines [format "difference %s %s %s %s %+.6f" $corner $pin $direction $clock $difference]
      if {$difference > $tolerance} {
        lappend optimistic [format "%s (%s) at %s %s: model %s, flat %s, %.3f ns optimistic" \
          $pin $clock [corner_name $corner] $check [slack_of $model($judged,$corner) $key] \
          [slack_of $flat($corner) $key] $difference]
      }
    }
  }
  if {[info exists ::env(TIMING_DIFFERENCES)] && $::env(TIMING_DIFFERENCES) ne ""} {
    write_lines $::env(TIMING_DIFFERENCES) $difference_lines
  }
  if {$judge eq "bound"} {
    lappend failures {*}$optimistic
  }

  # Report
  set lines [list \
    "Timing models against flat timing of the routed block" "" \
    "Setup slack at ss (1.60 V, 100 C) and hold slack at ff (1.95 V, -40 C), in ns," \
    "per port bit and the clock of the register behind it. The difference is" \
    "model minus flat, so a positive difference is a model more optimistic than" \
    "the flat timing. The judged models fail where a difference exceeds" \
    "[format %.3f $tolerance] ns." ""]
  lappend lines [format "%-8s %s with %s and %s" flat [dict get $flat(slow) source] \
    [dict get $flat(slow) parasitics] [dict get $flat(fast) parasitics]]
  foreach set $sets {
    lappend lines [format "%-8s %s and %s" $set [dict get $model($set,slow) source] [dict get $model($set,fast) source]]
  }

  lappend lines "" "Both sides count the port budgets from the clock pin arrival of the" \
    "register nearest the mean, in ns: the late arrival for setup, the early for hold." ""
  lappend lines [format "%-11s %-6s %8s %8s  %s" Clock Corner Early Late Register]
  foreach corner $corners {
    dict for {clock reference} [dict get $flat($corner) reference] {
      lassign $reference pin early late
      lappend lines [format "%-11s %-6s %8.3f %8.3f  %s" $clock [corner_name $corner] $early $late $pin]
    }
  }

  lappend lines "" "Pins against their own clock, by corner. Over is the number of pins" \
    "that read more than [format %.3f $tolerance] ns better than flat timing." ""
  set row "%-6s %-7s %5s %5s  %-34s %s"
  lappend lines [format $row Corner Models Pins Over "Most optimistic" "Most pessimistic"]
  foreach corner $corners {
    foreach set $sets {
      if {![dict exists $differences $set $corner]} continue
      set count 0
      set over 0
      set high {}
      set low {}
      dict for {key difference} [dict get $differences $set $corner] {
        if {[lindex $key 1] ne [budget_clock [lindex $key 0]]} continue
        incr count
        if {$difference > $tolerance} { incr over }
        if {$high eq {} || $difference > [lindex $high 0]} { set high [list $difference {*}$key] }
        if {$low eq {} || $difference < [lindex $low 0]} { set low [list $difference {*}$key] }
      }
      lappend lines [format $row [corner_name $corner] $set $count $over \
        [format "%+.3f %s" {*}[lrange $high 0 1]] [format "%+.3f %s" {*}[lrange $low 0 1]]]
    }
  }

  lappend lines "" "Most optimistic difference by port group" ""
  set header [format "%-12s %5s" Group Pins]
  foreach corner $corners {
    foreach set $sets { append header [format " %10s" "[corner_name $corner] $set"] }
  }
  lappend lines $header
  foreach group $groups {
    set title [lindex $group 0]
    set count 0
    set line ""
    foreach corner $corners {
      foreach set $sets {
        set high ""
        if {[dict exists $differences $set $corner]} {
          dict for {key difference} [dict get $differences $set $corner] {
            lassign $key pin clock
            if {[group_of $pin] ne $title || $clock ne [budget_clock $pin]} continue
            if {$set eq $judged && $corner eq "slow"} { incr count }
            if {$high eq "" || $difference > $high} { set high $difference }
          }
        }
        if {$high eq ""} { set high "no path" } else { set high [signed $high] }
        append line [format " %10s" $high]
      }
    }
    lappend lines [format "%-12s %5d%s" $title $count $line]
  }

  lappend lines "" "Pins against the other clock, with the slack of each side. The flat" \
    "timing bounds these crossings by set_max_delay, which the models leave out." ""
  set header [format "%-14s %-11s" Pin Clock]
  foreach corner $corners {
    append header [format " %9s" "[corner_name $corner] flat"]
    foreach set $sets { append header [format " %10s" "[corner_name $corner] $set"] }
  }
  lappend lines $header
  foreach key [lsort $crossings] {
    set line [format "%-14s %-11s" {*}$key]
    foreach corner $corners {
      append line [format " %9s" [slack_of $flat($corner) $key]]
      foreach set $sets { append line [format " %10s" [slack_of $model($set,$corner) $key]] }
    }
    lappend lines $line
  }

  lappend lines "" "Pins timed against a clock on one side only, in $judged" ""
  if {![llength $one_sided_found]} { lappend lines "none" }
  foreach entry $one_sided_found {
    lassign $entry pin clock corner side reason
    lappend lines [format "%-14s %-11s %-3s %-11s %s" $pin $clock [corner_name $corner] "$side only" $reason]
  }

  lappend lines "" "Ports without a path on either side at both corners" ""
  dict for {reason pins} $without_paths {
    set names [lsort -dictionary $pins]
    set shown [join [lrange $names 0 3] ", "]
    if {[llength $names] > 4} { append shown " and [expr {[llength $names] - 4}] more" }
    lappend lines [format "%3d  %s: %s" [llength $names] $reason $shown]
  }

  lappend lines "" "Every pin and clock timed on both sides: the flat slack and the" \
    "difference of each set of models" ""
  set header [format "%-18s %-11s" Pin Clock]
  foreach corner $corners {
    append header [format " %9s" "[corner_name $corner] flat"]
    foreach set $sets { append header [format " %10s" "[corner_name $corner] $set"] }
  }
  lappend lines $header
  set keys {}
  foreach corner $corners {
    foreach set $sets {
      if {[dict exists $differences $set $corner]} {
        lappend keys {*}[dict keys [dict get $differences $set $corner]]
      }
    }
  }
  foreach key [lsort -unique -dictionary $keys] {
    set line [format "%-18s %-11s" {*}$key]
    foreach corner $corners {
      append line [format " %9s" [slack_of $flat($corner) $key]]
      foreach set $sets {
        set difference ""
        if {[dict exists $differences $set $corner $key]} {
          set difference [signed [dict get $differences $set $corner $key]]
        }
        append line [format " %10s" $difference]
      }
    }
    lappend lines [string trimright $line]
  }

  lappend lines ""
  if {$judge eq "coverage"} {
    lappend lines "[llength $optimistic] pins and clocks of $judged read better than flat timing"
  }
  foreach message $failures { lappend lines "FAIL: $message" }
  if {![llength $failures]} {
    lappend lines [expr {$judge eq "bound" ?
      "PASS: no pin of $judged reads better than flat timing" :
      "PASS: $judged times every pin as the flat timing does"}]
  }
  write_lines $out $lines
  puts [join $lines \n]
  exit [expr {[llength $failures] ? 1 : 0}]
}

fail "TIMING_MODE is $mode, not model, flat or table"
