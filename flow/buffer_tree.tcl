# ----------------------------------------------------------------------------
# buffer_tree.tcl: buffer trees for the resets and scan_en
# ----------------------------------------------------------------------------

# Buffers and inverters that earlier steps put on the net are taken out
# first, so that the tree reaches every sink. Sinks that took the inverse
# get a tree of their own behind one inverter. The sinks are then split
# into as many groups as a node drives, by cutting across the longer side of
# their spread, again and again, until a group fits one leaf buffer. Each
# buffer stands on the member nearest to the middle of its group, and a wire
# longer than the repeater distance gets repeaters along it. Returns {net kind} for every net of the tree, where kind is leaf for
# the nets into the sinks and node for the others.
proc build_buffer_tree {block port leaf_master node_master inverter_master fanout distance_um} {
  set net [[$block findBTerm $port] getNet]

  # Sinks behind the port and behind any buffers and inverters of earlier
  # steps, each with the number of inversions on its way, taken modulo 2
  set sinks {0 {} 1 {}}
  set removed {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set next {}
    foreach {current parity} $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master all kind]} {
          lappend removed $inst
          set inverted [expr {$kind in {inv clkinv}}]
          lappend next [[$inst findITerm [expr {$inverted ? "Y" : "X"}]] getNet] [expr {$parity ^ $inverted}]
          continue
        }
        set box [$inst getBBox]
        dict lappend sinks $parity [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set nets $next
  }
  foreach sink [concat [dict get $sinks 0] [dict get $sinks 1]] {
    [lindex $sink 0] disconnect
  }
  set outputs {}
  foreach inst $removed {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach out $outputs {
    odb::dbNet_destroy $out
  }

  set ::buffer_tree_count 0
  set ::buffer_tree_nets {}
  set distance [ord::microns_to_dbu $distance_um]
  set pin [[$block findBTerm $port] getBBox]
  set from [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set ::buffer_tree_leaves {}
  set ::buffer_tree_parity 0
  if {[llength [dict get $sinks 0]]} {
    set top [buffer_tree_group $block $port $leaf_master $node_master $fanout $distance [dict get $sinks 0]]
    buffer_tree_wire $block $port $node_master $distance $net $from $top
  }

  # Sinks that want the inverse hang on an inverter beside their middle
  set ::buffer_tree_parity 1
  if {[llength [dict get $sinks 1]]} {
    set place [buffer_tree_middle [dict get $sinks 1]]
    set inverter [buffer_tree_buffer $block $port $inverter_master $place node]
    set top [buffer_tree_group $block $port $leaf_master $node_master $fanout $distance [dict get $sinks 1]]
    buffer_tree_wire $block $port $node_master $distance [[$inverter findITerm Y] getNet] $place $top
    buffer_tree_wire $block $port $node_master $distance $net $from [list [$inverter findITerm A] {*}$place]
  }
  set moved [buffer_tree_rehang $fanout [ord::microns_to_dbu $::tree_leaf_reach]]
  puts [format "buffer tree %s: %d sinks, %d inverted, %d cells, %d removed, %d moved to a nearer leaf" $port \
    [llength [dict get $sinks 0]] [llength [dict get $sinks 1]] $::buffer_tree_count [llength $removed] $moved]
  return $::buffer_tree_nets
}

proc buffer_tree_group {block port leaf_master node_master fanout distance sinks} {
  if {[llength $sinks] <= $fanout} {
    set buffer [buffer_tree_buffer $block $port $leaf_master [buffer_tree_middle $sinks] leaf]
    set out [[$buffer findITerm X] getNet]
    lappend ::buffer_tree_leaves [list $out $::buffer_tree_parity]
    foreach sink $sinks {
      [lindex $sink 0] connect $out
    }
    set location [$buffer getLocation]
    return [list [$buffer findITerm A] {*}$location]
  }

  # Each child takes as many sinks as the levels below it can hold, so the
  # upper nodes drive few long wires. Split evenly by the branching alone,
  # 1,831 core reset pins got 512 leaves of three or four pins under four
  # node levels. Leaves are planned at three quarters of the fanout: full
  # ones left no room to move a far member to a nearer leaf, and repair
  # then led a core reset pin through a chain of nine buffers.
  set capacity [expr {max(1, $fanout * 3 / 4)}]
  while {$capacity * $::tree_branching < [llength $sinks]} {
    set capacity [expr {$capacity * $::tree_branching}]
  }
  set parts [expr {([llength $sinks] + $capacity - 1) / $capacity}]

  set children {}
  foreach part [buffer_tree_split $sinks $parts] {
    if {[llength $part]} {
      lappend children [buffer_tree_group $block $port $leaf_master $node_master $fanout $distance $part]
    }
  }
  return [buffer_tree_node $block $port $node_master $distance $children]
}

# Equal-count cuts can leave a far member in a leaf, across a macro row from
# its buffer: on run route-6 one such reset pin took four slew repair buffers
# in series and missed recovery. A sink further than the reach from its leaf
# buffer moves to the nearest leaf of the same polarity that has room.
proc buffer_tree_rehang {fanout reach} {
  set leaves {}
  foreach leaf $::buffer_tree_leaves {
    lassign $leaf net parity
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set place [[$iterm getInst] getLocation]
      } else {
        lappend loads $iterm
      }
    }
    lappend leaves [list $net $parity {*}$place [llength $loads] $loads]
  }

  set moved 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net parity x y count loads
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set best_distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best_distance <= $reach} {
        continue
      }
      set best -1
      for {set other 0} {$other < [llength $leaves]} {incr other} {
        lassign [lindex $leaves $other] other_net other_parity other_x other_y other_count
        if {$other_parity != $parity || $other_count >= $fanout} {
          continue
        }
        set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best < 0} {
        continue
      }
      $iterm disconnect
      $iterm connect [lindex $leaves $best 0]
      lset leaves $best 4 [expr {[lindex $leaves $best 4] + 1}]
      incr moved
    }
  }
  return $moved
}

# A node on the member nearest to the middle of its children
proc buffer_tree_node {block port node_master distance children} {
  set places [lmap child $children {list {} [lindex $child 1] [lindex $child 2]}]
  set buffer [buffer_tree_buffer $block $port $node_master [buffer_tree_middle $places] node]
  set out [[$buffer findITerm X] getNet]
  foreach child $children {
    buffer_tree_wire $block $port $node_master $distance $out [$buffer getLocation] $child
  }
  return [list [$buffer findITerm A] {*}[$buffer getLocation]]
}

# Cuts a group in two across the longer side of its spread, in proportion to
# the parts that each side gets, and each side again, until there are as
# many parts as asked
proc buffer_tree_split {sinks parts} {
  if {$parts <= 1 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat [buffer_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                 [buffer_tree_split [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Joins a child to a driving net, with repeaters every distance or less
proc buffer_tree_wire {block port master distance net from child} {
  lassign $from x0 y0
  lassign $child pin x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {int(ceil($length / double($distance)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {round($x0 + ($x1 - $x0) * $step / double($steps))}]
    set y [expr {round($y0 + ($y1 - $y0) * $step / double($steps))}]
    set repeater [buffer_tree_buffer $block $port $master [buffer_tree_clear $block $x $y] node]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  $pin connect $net
}

# The member nearest to the middle of a group
proc buffer_tree_middle {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set middle_x [expr {$sum_x / [llength $members]}]
  set middle_y [expr {$sum_y / [llength $members]}]
  set best {}
  foreach member $members {
    set distance [expr {abs([lindex $member 1] - $middle_x) + abs([lindex $member 2] - $middle_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $member 1] [lindex $member 2]]
    }
  }
  return [lrange $best 1 2]
}

# A repeater that would fall on a macro moves to the nearest edge of its halo
proc buffer_tree_clear {block x y} {
  set halo [ord::microns_to_dbu $::macro_halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set below [expr {[$box yMin] - $halo}]
      set above [expr {[$box yMax] + $halo}]
      set y [expr {$y - $below < $above - $y ? $below : $above}]
    }
  }
  return [list $x $y]
}

proc buffer_tree_buffer {block port master place kind} {
  # Cell and net get different names, since a netlist reader may refuse a
  # cell that is named like a wire
  set name "${port}_tree_[incr ::buffer_tree_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_cell]
  set out [odb::dbNet_create $block $name]
  set output [$buffer findITerm X]
  if {$output eq "NULL"} {
    set output [$buffer findITerm Y]
  }
  $output connect $out
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  lappend ::buffer_tree_nets [list $name $kind]
  return $buffer
}
