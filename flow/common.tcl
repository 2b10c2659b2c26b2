# ----------------------------------------------------------------------------
# common.tcl: kit views, constraints and hooks for every stage
# ----------------------------------------------------------------------------

source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
set timing_corners slow

# Stages before the clock tree time the slow corner alone. From the tree on,
# the fast corner is loaded too, so that hold is repaired where it is tightest.
proc read_timing_views {} {
  global cell_lib cell_lib_fast kit_views sram_512 sram_256 timing_corners
  if {$timing_corners eq "slow"} {
    read_liberty $cell_lib
    read_liberty $kit_views/${sram_512}_TT_1p8V_25C.lib
    read_liberty $kit_views/${sram_256}_TT_1p8V_25C.lib
    return
  }
  define_corners slow fast
  foreach {corner lib} [list slow $cell_lib fast $cell_lib_fast] {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $kit_views/${sram_512}_TT_1p8V_25C.lib
    read_liberty -corner $corner $kit_views/${sram_256}_TT_1p8V_25C.lib
  }
}

proc load_constraints {} {
  global platform_dir dont_use_cells routing_layers clock_layers repair_max_fanout
  if {[info exists ::clock_tree_built]} {
    set ::layout_scan_free 1
  }
  read_sdc constraints/mcdi_func.sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_max_fanout $repair_max_fanout [current_design]
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $routing_layers -clock $clock_layers
  }
  if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
  }
}

# The kit's cut resistances, for the extractions of the routed layout
proc use_kit_cut_resistance {} {
  foreach {layer ohms} $::cut_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

proc load_stage {directory name} {
  read_db $directory/$name.odb
  read_timing_views
  load_constraints
}

proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
}
