# ----------------------------------------------------------------------------
# floorplan.tcl: die, macros, rows, taps, pins and scan flops
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source $::env(FLOOR_PLAN)

read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_views/$sram_512.lef
read_lef $kit_views/$sram_256.lef
read_timing_views
read_verilog $::env(NETLIST)
link_design mcdi
load_constraints

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}

# Each slot takes the first unplaced macro, in name order, whose master and
# instance path match. Every macro must find a slot and every slot a macro.
set names [lsort -dictionary [dict keys $macros]]
foreach slot $macro_slots {
  lassign $slot slot_name master regex x y orient
  set found ""
  foreach name $names {
    set inst [dict get $macros $name]
    if {[[$inst getMaster] getName] eq $master && [regexp $regex ".$name"]} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    error "no $master instance matches $regex for slot $slot_name"
  }
  set names [lsearch -all -inline -not -exact $names $found]
  place_macro -macro_name $found -location [list $x $y] -orientation $orient -exact
  [dict get $macros $found] setPlacementStatus FIRM
  puts [format "macro %-15s %-45s %9.3f %8.3f %s" $slot_name $found $x $y $orient]
}
if {[llength $names]} {
  error "macros without a slot: $names"
}

# ----------------------------------------------------------------------------
# Keep-outs, taps and gap blockages
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep logic out of the gaps between macros, which the
# routes across the rows need
foreach box $gap_boxes {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

# Partial blockages over the strips leave room there for the port and
# capture registers but send other logic towards the spine. They steer
# global placement only and are removed after it.
foreach box $strip_boxes {
  lassign $box name x0 y0 x1 y1
  set density [dict get $strip_max_density $name]
  if {$density >= 100} {
    continue
  }
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setMaxDensity $density
  puts [format "strip %-6s at most %g%% filled" $name $density]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $::env(PIN_PLAN)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops $block [get_ports scan_en]

save_stage 1_floorplan
