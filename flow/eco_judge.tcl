# ----------------------------------------------------------------------------
# eco_judge.tcl: long wires over the slew limit, as sign-off reads them
# ----------------------------------------------------------------------------

source flow/settings.tcl
set eco_dir $::env(FLOW_OUT)

# The layout's timer combines a driver's slew and its wire's as a root sum
# of squares, and reads up to 0.5 ns less than sign-off's timer on a long
# wire behind a strong driver (run route-9). This session reads the routed
# layout's extraction the way sign-off does.
read_liberty $cell_lib
read_liberty $kit_views/${sram_512}_TT_1p8V_25C.lib
read_liberty $kit_views/${sram_256}_TT_1p8V_25C.lib
foreach lef [list $tech_lef $cell_lef $kit_views/$sram_512.lef $kit_views/$sram_256.lef] {
  read_lef $lef
}
read_def $::env(FLOW_IN)/5_route.def
set ::clock_tree_built 1
read_sdc constraints/mcdi_func.sdc
set_propagated_clock [all_clocks]
read_spef $eco_dir/eco_slow.spef

# Every load over the slew limit less the margin
set limit [expr {$max_slew * (100 - $eco_wire_margin) / 100.0}]
set_max_transition $limit [current_design]
report_check_types -max_slew -violators -digits 3 > $eco_dir/long_wires.rpt

# Every driver over its load limit less the margin, from the worst drivers
# whether they meet the limit or not
report_check_types -max_capacitance -max_count 200 -digits 3 > $eco_dir/heavy_loads.rpt

proc report_rows {path} {
  set rows {}
  set reading 0
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^-+$} $line]} {
      set reading 1
    } elseif {$reading && [regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $line -> pin limit value]} {
      lappend rows [list $pin $limit $value]
    } elseif {$reading && [string trim $line] ne ""} {
      error "$path: unread line: $line"
    }
  }
  close $report
  return $rows
}

set pins {}
foreach row [report_rows $eco_dir/long_wires.rpt] {
  lappend pins [lindex $row 0]
}
set slew_count [llength [lsort -unique $pins]]
foreach row [report_rows $eco_dir/heavy_loads.rpt] {
  lassign $row pin cap_limit load
  if {$load > $cap_limit * (100 - $eco_wire_margin) / 100.0} {
    lappend pins $pin
  }
}
set pins [lsort -unique $pins]
set list [open $eco_dir/long_wires.txt w]
puts -nonewline $list [join $pins \n]
close $list
puts "eco judge $slew_count pins over $limit ns, [expr {[llength $pins] - $slew_count}] drivers over their load limit less $eco_wire_margin%"
