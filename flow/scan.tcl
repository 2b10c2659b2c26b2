# ----------------------------------------------------------------------------
# scan.tcl: scan flop swap and chain stitching on the database
# ----------------------------------------------------------------------------

# Each flop becomes its scan twin under the same name, with its enable on
# scan_en. The data input stays open until the chains are stitched.
proc swap_scan_flops {block scan_enable} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm [get_full_name $scan_enable]] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} [$master getName] -> prefix kind]} {
      continue
    }
    set twin [$db findMaster ${prefix}s$kind]
    if {$twin eq "NULL"} {
      error "[$inst getName]: [$master getName] has no scan twin"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set replacement [odb::dbInst_create $block $twin ${name}__scan]
    $replacement setLocation {*}[$inst getLocation]
    $replacement setOrient [$inst getOrient]
    $replacement setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $replacement rename $name
    foreach {pin net} $nets {
      [$replacement findITerm $pin] connect $net
    }
    [$replacement findITerm SCE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped to their scan twins"
}

# One line a flop: name, centre in um, clock and whether it is the first
# stage of a synchronizer (its data comes straight from another clock, or
# from a constant as in a reset synchronizer).
proc write_scan_flops {block file_name} {
  set domain [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }

  set out [open $file_name w]
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    set first 0
    set source [scan_data_source [$inst findITerm D]]
    if {$source eq "constant"} {
      set first 1
    } elseif {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
      set first 1
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $out [format "%s\t%.2f\t%.2f\t%s\t%d" $name $x $y $clock $first]
  }
  close $out
}

# The register or constant behind a data pin, through plain buffers only
proc scan_data_source {iterm} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return constant
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if {[string match *conb* $cell]} {
      return constant
    }
    if {[regexp {__s?df} $cell]} {
      return [[$driver getInst] getName]
    }
    if {![regexp {__(buf|clkbuf)_} $cell]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# Chains as ordered by flow/scan_chains.py: 'chain INDEX NAME NAME ...' lines.
# scan_out[i] is the last flop gated by scan_en, so it stays 0 in function.
proc stitch_scan_chains {block file_name gate_master} {
  set db [ord::get_db]
  set gate [$db findMaster $gate_master]
  set enable_net [[$block findBTerm scan_en] getNet]

  set in [open $file_name]
  set chains 0
  set flops 0
  while {[gets $in line] >= 0} {
    set names [lassign $line keyword index]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $names {
      set inst [$block findInst $name]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_${index}_$flops]
        $q connect $previous
      }
      incr flops
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    set out_net [odb::dbNet_create $block scan_chain_out_$index]
    $port connect $out_net
    remove_dead_driver $old

    set and [odb::dbInst_create $block $gate scan_out_gate_$index]
    [$and findITerm A] connect $previous
    [$and findITerm B] connect $enable_net
    [$and findITerm X] connect $out_net
    $and setLocation {*}[[$block findInst [lindex $names end]] getLocation]
    $and setPlacementStatus PLACED
    incr chains
  }
  close $in
  puts "scan: $chains chains stitched through $flops flops"
}

# Removes a net that nothing reads any more, with the tie or buffer cells
# that only it kept alive.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_driver $input
      }
    }
  }
}
