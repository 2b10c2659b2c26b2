# ----------------------------------------------------------------------------
# place.tcl: global placement, capture registers, chains and repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
load_stage $::env(FLOW_IN) 2_grid
set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2 in the kit's DRC deck
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# SRAM read capture registers
# ----------------------------------------------------------------------------

# Read data has half a cycle from the falling edge to its register. The
# capture registers can be held beside their dout pins while the rest is
# placed around them, or pulled within reach of the pins afterwards; the
# settings say which, and why neither is used.
source flow/capture_registers.tcl
set capture_cells {}
if {$capture_placement eq "pin"} {
  set capture_cells [place_capture_registers $block $macro_halo]
}
foreach cell $capture_cells {
  $cell setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
foreach cell $capture_cells {
  $cell setPlacementStatus PLACED
}
if {$capture_reach > 0} {
  pull_capture_registers $block $capture_reach
}

# Remove the strips' partial blockages once global placement is done. The
# placement check would take them for hard blockages over the taps.
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

write_scan_flops $block $out_dir/scan_flops.tsv
exec python3 flow/scan_chains.py $out_dir/scan_flops.tsv $out_dir/scan_chains.txt >@ stdout
stitch_scan_chains $block $out_dir/scan_chains.txt $scan_out_gate
global_connect

# ----------------------------------------------------------------------------
# Reset and scan enable trees
# ----------------------------------------------------------------------------

# Each reset and scan_en get a buffer tree of their own, whose trunk later
# repairs leave as it is. Only the nets into the sinks stay open to repair,
# so that hold buffers for removal land there and not ahead of the trunk. Left to repair, the core reset became a chain of 23
# buffers from the port to the AXI port registers and missed recovery by
# 2.7 ns. The long wires between the tree's buffers run on met3 and met4 at
# twice the spacing, which gives them the lower resistance of those layers
# and keeps neighbours from slowing their edges.
source flow/buffer_tree.tcl
create_ndr -name tree_spacing -spacing *2
foreach {port fanout} $tree_fanout {
  foreach {name kind} [join [build_buffer_tree $block $port $tree_leaf_cell $tree_node_cell $tree_inverter_cell $fanout $tree_repeater_distance]] {
    if {$kind eq "node"} {
      set_dont_touch [get_nets $name]
      set_net_routing -layers $tree_layers [get_nets $name]
      assign_ndr -ndr tree_spacing -net $name
    }
  }
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

# Every port that switches gets its own buffer next to the pin. The port
# buffering leaves out inputs under case analysis, such as the scan inputs,
# and left axi_arready and scan_en without one in run route-3, so every input
# whose net does not end at a single buffer gets one here.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_port_names} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set master [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] == 1 && [regexp {__(buf|clkbuf)_\d+$} $master]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${name}_input -net_name ${name}_input
}

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on the placed wires; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end > $out_dir/setup_ends.rpt
report_checks -path_delay max -digits 3 > $out_dir/setup_worst.rpt

save_stage 3_place
