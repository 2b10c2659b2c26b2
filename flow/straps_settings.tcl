# ----------------------------------------------------------------------------
# straps_settings.tcl: supply strap ECO settings
# ----------------------------------------------------------------------------

set strap_eco_width 8.0

# A trial width for one run, without a change of the settings
if {[info exists ::env(STRAP_WIDTH)]} {
  set strap_eco_width $::env(STRAP_WIDTH)
}
