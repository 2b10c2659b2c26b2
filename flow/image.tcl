# ----------------------------------------------------------------------------
# image.tcl: layout picture from a DEF
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_views/$sram_512.lef
read_lef $kit_views/$sram_256.lef
read_def $::env(IMAGE_DEF)

# Cells, macros and signal wires, without rows, tracks and the supply grid
set hidden {}
foreach control {"Rows/*" "Tracks/*" "Nets/Power" "Nets/Ground" "Instances/Physical/*"} {
  lappend hidden -display_option [list $control false]
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
save_image -resolution $resolution {*}$hidden $::env(IMAGE_PNG)
