# ----------------------------------------------------------------------------
# synth_sky130.tcl: gatesyn synthesis of mcdi for sky130hd
# ----------------------------------------------------------------------------
# gatesyn tools/synth_sky130.tcl OUT_DIR [RTL_DIR]

set out_dir [lindex $argv 0]
set rtl_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl"}]
file mkdir $out_dir
set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set kit_views build/kit

# The first library sets the units, so the macros come last
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Cells with no place here: power-domain and probe cells, latches, tri-states,
# clock gates other than the wrapper's sdlclkp_4, negative-edge flops, and
# the scan and enable flops, which the layout swaps in after the floorplan.
set_dont_use {
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__probec*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
  sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set package $rtl_dir/mcdi_pkg.sv
set units [lsort [lsearch -all -inline -not -exact [glob $rtl_dir/*.sv] $package]]
set kit [lsort [glob $rtl_dir/kit/sky130/*.sv]]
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

# The inner stages guide the equivalence check of the netlist
synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/mcdi.v
