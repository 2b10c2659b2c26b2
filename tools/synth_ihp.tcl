# ----------------------------------------------------------------------------
# synth_ihp.tcl: gatesyn synthesis of the IHP SG13G2 reference
# ----------------------------------------------------------------------------
# gatesyn tools/synth_ihp.tcl OUT_DIR [RTL_DIR]

set out_dir [lindex $argv 0]
set rtl_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl"}]
file mkdir $out_dir
set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The first library sets the units, so the macros come last
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $cells/lef/sg13g2_tech.lef

# Cells with no place here: antenna and hold cells, latches, tri-states,
# clock gates other than the wrapper's slgcp_1, delay cells and scan flops.
set_dont_use {
  sg13g2_antennanp sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_sdf*
}

# The library bars its scan clock gate, which the wrapper instantiates
unset_dont_use sg13g2_slgcp_1

# Kit cells for the shared constraints; the IHP macros have slow and fast
# views, so none takes the typical-only derate.
set clock_driver sg13g2_buf_8
set port_driver sg13g2_buf_4
set typical_only_macros {}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set package $rtl_dir/mcdi_pkg.sv
set units [lsort [lsearch -all -inline -not -exact [glob $rtl_dir/*.sv] $package]]
set kit [lsort [glob $rtl_dir/kit/ihp/*.sv]]
read_rtl -top mcdi $package {*}$units {*}$kit

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their RTL names and are neither joined nor dropped when
# constant, so the sign-off comparison against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module stays as a group of cells, for counts by unit, while logic is
# still optimized across the borders.
set_keep_hierarchy -all -across
set_reset_inputs {core_rst_n fabric_rst_n}

read_sdc -read_dir /opt/signoff constraints/mcdi_func.sdc

# An always-enabled clock gate would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name == mcdi_clock_gate" *]

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

synthesize -effort medium

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/mcdi.v
