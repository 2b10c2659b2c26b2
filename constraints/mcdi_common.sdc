# ----------------------------------------------------------------------------
# mcdi_common.sdc: port groups, drivers, loads and derates
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

# The IHP reference synthesis sets its own cells before it reads this file
if {![info exists clock_driver]} { set clock_driver sky130_fd_sc_hd__clkbuf_8 }
if {![info exists port_driver]}  { set port_driver  sky130_fd_sc_hd__buf_4 }
if {![info exists typical_only_macros]} {
  set typical_only_macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set clock_ports    [get_ports {core_clk fabric_clk}]
set core_reset     [get_ports core_rst_n]
set fabric_reset   [get_ports fabric_rst_n]

set axi_inputs     [get_ports {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid
                               axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid}]
set axi_outputs    [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arvalid axi_rready
                               axi_awid* axi_awaddr* axi_awlen* axi_awvalid
                               axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready}]
set ahb_inputs     [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs    [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set strobe_inputs  [get_ports {fs_main fs_main_bottom fs_pip fs_pip_bottom}]
set irq_output     [get_ports irq]
set scan_enable    [get_ports scan_en]
set scan_inputs    [get_ports scan_in*]
set scan_outputs   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing model takes no drivers, since the top would count them into every arc
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell $clock_driver -pin X $clock_ports
  foreach group [list $core_reset $fabric_reset $axi_inputs $ahb_inputs $strobe_inputs $scan_enable $scan_inputs] {
    set_driving_cell -lib_cell $port_driver -pin X $group
  }
}
set_load 0.020 [all_outputs]

# The SRAM views ask 0.04 ns at their address and mask pins, which no cell
# meets at the slow corner. A limit cannot be set on a pin, so the sign-off
# configuration lists those pins and they are held to this limit, the cell
# library's own. A limit of 0.5 ns, tried once, added buffers until the
# utilization passed 70%.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The sky130 SRAM macros have a typical view only, so they carry twice the derate
foreach master $typical_only_macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$master]
}
