# ----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed DEF at one corner
# ----------------------------------------------------------------------------

# The commands and values of sign-off's own extraction, so that the SPEF is
# the one that sign-off reads (equal but for its date line on run
# sramslew-measure)
source flow/settings.tcl

foreach name {EXTRACT_DEF EXTRACT_CORNER EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set rules [dict get [list slow $extraction_max fast $extraction_min] $::env(EXTRACT_CORNER)]

foreach lef [list $tech_lef $cell_lef $kit_views/$sram_512.lef $kit_views/$sram_256.lef] { read_lef $lef }
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
