# ----------------------------------------------------------------------------
# layout_stage.tcl: laypnr settings for every layout stage
# ----------------------------------------------------------------------------

# Timing, repairs and reports aim at the sign-off timer, derates included
set_signoff_aim

# Estimates follow the kit's extraction rules at the slow corner, which
# sign-off extracts with, in place of the platform's wire values
set_extraction_rules_file -flow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Repair closes every end within reach, also where a few cannot meet, in
# place of stopping at the worst one
set_opt_config -close_reachable 1
