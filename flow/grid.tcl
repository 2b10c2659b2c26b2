# ----------------------------------------------------------------------------
# grid.tcl: power grid
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage $::env(FLOW_IN) 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# met5 straps run over the whole block and are its supply pins. met4 straps
# stop at the macros, whose own met4 pins take their place.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_m4_width -pitch $strap_m4_pitch -offset $strap_m4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $sram_512 $sram_256] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
