# ----------------------------------------------------------------------------
# straps_settings.tcl: supply strap settings of the 111 MHz grade
# ----------------------------------------------------------------------------

# At 9.0 ns the supply current rises by about a tenth, which would take the
# via4 array next to a strap-end feed from 94% of the kit's DC limit to
# about 104% at the 10 um of release 1.1. At 12 um an array onto an SRAM's
# 1.74 um ring bar holds seven rows of cuts instead of six.
set strap_eco_width 12.0

# A trial width for one run, without a change of the settings
if {[info exists ::env(STRAP_WIDTH)]} {
  set strap_eco_width $::env(STRAP_WIDTH)
}
