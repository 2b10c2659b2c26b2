# ----------------------------------------------------------------------------
# image.tcl: layout picture from a DEF
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_views/$sram_512.lef
read_lef $kit_views/$sram_256.lef
read_def $::env(IMAGE_DEF)

# Cells, macros and signal wires, without rows, tracks and the supply grid,
# or with IMAGE_SUPPLY set the supply wires on met5 and via4 in place of the
# signal wires
set controls {"Rows/*" "Tracks/*" "Instances/Physical/*"}
if {[info exists ::env(IMAGE_SUPPLY)]} {
  lappend controls "Nets/Signal" "Nets/Clock"
  foreach layer {li1 mcon met1 via met2 via2 met3 via3 met4} {
    lappend controls "Layers/$layer"
  }
} else {
  lappend controls "Nets/Power" "Nets/Ground"
}
set hidden {}
foreach control $controls {
  lappend hidden -display_option [list $control false]
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
save_image -resolution $resolution {*}$hidden $::env(IMAGE_PNG)
