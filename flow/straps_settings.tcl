# ----------------------------------------------------------------------------
# straps_settings.tcl: supply strap ECO settings
# ----------------------------------------------------------------------------

# At 10 um a via4 array onto an SRAM's 1.74 um ring bar holds six rows of
# cuts, not the five of 8 um, which keeps the array next to each strap-end
# feed under the kit's DC current limit.
set strap_eco_width 10.0

# A trial width for one run, without a change of the settings
if {[info exists ::env(STRAP_WIDTH)]} {
  set strap_eco_width $::env(STRAP_WIDTH)
}
