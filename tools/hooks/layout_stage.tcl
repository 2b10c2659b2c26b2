# ----------------------------------------------------------------------------
# layout_stage.tcl: laypnr settings for every layout stage
# ----------------------------------------------------------------------------

# Timing, repairs and reports aim at the sign-off timer, which reads the
# cell tables with the constraints' derates, no crosstalk, and port delays
# fixed in ns. The default aim adds 15% to late data in a design with clock
# gates and reads coupling that sign-off does not: on run route-3 it read
# -4.94 ns where sign-off read -1.03 ns, and hold repair added 17,741 buffers.
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0

# Estimates follow the kit's extraction rules at the slow corner, which
# sign-off extracts with, in place of the platform's wire values
set_extraction_rules_file -flow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Repair closes every end within reach, also where a few cannot meet, in
# place of stopping at the worst one
set_opt_config -close_reachable 1
