# ----------------------------------------------------------------------------
# settings.tcl: layout settings of the 111 MHz grade by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib_fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set kit_views     build/kit
set sram_512      sky130_sram_2kbyte_1rw1r_32x512_8
set sram_256      sky130_sram_1kbyte_1rw1r_32x256_8
set site          unithd

set tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell      sky130_fd_sc_hd__conb_1

# Kept out of every repair: power-domain and probe cells, latches and the
# delay cells, which only hold repair may use. The smallest and2 is kept out
# too: resized into it, three cells broke npc.2 of the kit's DRC deck against
# their neighbours in run route-3, where and2_1 of the same width is clean.
set dont_use_cells {
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__probec*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
  sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__and2_0
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and bands from north to south, in um. The spine takes what the
# rows leave once the core is snapped to whole sites and rows.
set die_width         4550.0
set die_height        1517.0
set core_margin       10.0
set band_north        80.0
set band_row_n        417.0
set band_spine        472.0
set band_row_s        398.0
set band_south        130.0

# Row N from west to east, and row S (window banks 0 to 7). Each slot is
# {name master instance_regex orientation}; instances that match one regex
# fill its slots in name order.
set row_n_slots {
  {output_0        512 {\.u_outbuf\.}                 R0}
  {output_1        512 {\.u_outbuf\.}                 R0}
  {current_0       512 {\.u_tilebuf\.}                MX}
  {current_1       512 {\.u_tilebuf\.}                MX}
  {temporal_0      256 {\.u_vectors\.(?!.*above)}     MX}
  {above           256 {\.u_vectors\..*above}         R0}
  {temporal_1      256 {\.u_vectors\.(?!.*above)}     MX}
}
set row_s_slots {
  {window_0        256 {\.u_window\.}                 MX}
  {window_1        256 {\.u_window\.}                 MX}
  {window_2        256 {\.u_window\.}                 MX}
  {window_3        256 {\.u_window\.}                 MX}
  {window_4        256 {\.u_window\.}                 MX}
  {window_5        256 {\.u_window\.}                 MX}
  {window_6        256 {\.u_window\.}                 MX}
  {window_7        256 {\.u_window\.}                 MX}
}

# Gap weights between the macros of each row. The gaps fill the core width,
# so both rows end flush with the core edge. In row N the global route
# overflowed most in the gaps inside the output pair, inside the
# current-field pair and east of the above macro, so those three are wider.
set row_n_gap_weights {1.3 0.9 1.3 0.9 0.9 1.3}
set row_s_gap_weights {1.0 1.0 1.0 1.0 1.0 1.0 1.0}

# The sign-off tool's notes on closing report that SRAM top edges 0.8 um
# above a multiple of 6.9 um routed cleanly on sky130 where other offsets
# overflowed, so every macro is moved by less than a pitch to follow that.
set macro_edge_pitch  6.9
set macro_edge_offset 0.8

# Rows are cut this far around every macro
set macro_halo        10.0

# Partial blockages over the outer strips, in percent of each strip's free
# area. Without them the placer fills the strips as densely as the spine, and
# their nets then crowd the row gaps on the way back to it.
set strip_max_density {north 50 south 50}

# Signals stay on met1 to met4, since met5 carries only power
set routing_layers    met1-met4
set clock_layers      met3-met4

# Pins on the north and south edges, and the width of the south group
set pin_ver_layer     met2
set south_pin_width   800.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.48
set strap_m4_width    3.2
set strap_m4_pitch    60.0
set strap_m4_offset   20.0
set strap_m5_width    3.2
set strap_m5_pitch    60.0
set strap_m5_offset   20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 0.55 the placer packed the spine and the global route overflowed six
# times as much as at 0.40, which spreads the cells over every free row
set place_density     0.40

# SRAM read capture registers (flow/capture_registers.tcl), either held
# beside their dout pins through global placement (capture_placement pin)
# or pulled within capture_reach um of them afterwards. Each routed worse
# than the flow without the move, which closed (run grade-tree-2): held at
# the pins, setup missed by up to 2.0 ns on reset, AXI4 port and candidate
# address paths (grade-capture-2); pulled within 100 um, by up to 1.57 ns on
# window bank addresses and 1.27 ns of core reset recovery (grade-capture-3).
# The registers are left where the placer puts them.
set capture_placement none
set capture_reach     0

# Reset and scan enable trees: leaves drive up to 24 reset pins or 64 scan
# enable pins, nodes drive 8 children, and long wires get a repeater every
# 1000 um. At 400 um the core reset passed 17 buffers on its way to the far
# registers and missed recovery by 1.2 ns after placement. With nodes of 4
# children the core reset passed six node stages of 0.6 to 0.8 ns each at ss
# and missed recovery by 0.21 ns at sign-off (run route-5); nodes of 8 gave
# 0.42 ns more recovery slack after the clock tree. A reset pin further than
# 200 um from its leaf buffer moves to the nearest leaf with room. scan_en is
# timed at 25 MHz only.
set tree_leaf_cell         sky130_fd_sc_hd__buf_8
set tree_node_cell         sky130_fd_sc_hd__buf_16
set tree_inverter_cell     sky130_fd_sc_hd__inv_8
set tree_fanout            {core_rst_n 24 fabric_rst_n 24 scan_en 64}
set tree_branching         8
set tree_leaf_reach        200
set tree_repeater_distance 1000
set tree_layers            met3-met4

# Repairs split every net of more loads into a tree. Without a limit the
# resets and scan_en were repaired as chains of repeaters, about 20 deep
# across the die.
set repair_max_fanout 24
set port_buffer_cell  sky130_fd_sc_hd__buf_4
set clock_port_names  {core_clk fabric_clk}
set scan_chains       8
set fabric_chains     1
set tap_distance      14
set scan_out_gate     sky130_fd_sc_hd__and2_4

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The tree is built of inverters. With buffers alone it branched in pairs
# 21 to 26 levels deep, and its latency of 7 ns cost about 0.7 ns of every
# port budget and hold check through the 5% derates. Inverters halved it.
# Leaf clusters of up to 40 registers within 150 um keep the levels few.
set clock_root_cell        sky130_fd_sc_hd__clkbuf_16
set clock_tree_cells       {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_cluster_size     40
set clock_cluster_diameter 150
set clock_buffer_distance  600
set clock_max_skew         0.3

# Setup is repaired with a little in hand for the routes to come. Hold
# gets 40 ps, about what the flow's timing and sign-off's have differed by.
# At 0.1 ns the repair added 4,689 hold buffers, 1,947 of them at ends that
# met hold.
set setup_margin           0.05
set hold_margin            0.04

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The heavier cuts of earlier runs (0.45, 0.35, 0.2 and 0.1 on met1 to met4)
# left 8,032 tracks of overflow on the same placement, against 380 here.
set layer_adjustment  {met1 0.2 met2 0.2 met3 0.2 met4 0.2}

# ----------------------------------------------------------------------------
# Limit ECO on the routed layout
# ----------------------------------------------------------------------------

# Loads that sign-off's timer reads over the slew limit less this margin,
# and drivers over their load limit less it, get a stronger driver and a
# repeater halfway, the repeater only where the driver has eco_wire_slack of
# setup slack (runs/electrical_eco.rst). Sign-off's extraction gave nets up to 13% more
# capacitance than the layout's on run route-9.
set max_slew          1.5
set eco_wire_margin   15
set eco_wire_buffer   sky130_fd_sc_hd__buf_8
set eco_wire_slack    0.5
set eco_wire_drive    12

# ----------------------------------------------------------------------------
# Antennas, detailed route and fill
# ----------------------------------------------------------------------------

set antenna_diode     sky130_fd_sc_hd__diode_2
set antenna_margin    30
set decap_cells       {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                       sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells        {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
                       sky130_fd_sc_hd__fill_1}

# ----------------------------------------------------------------------------
# Extraction and streaming
# ----------------------------------------------------------------------------

set extraction_max    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set extraction_min    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Contact resistance of each cut layer in ohms, from the extraction section
# of the kit's Magic technology file, for the ECO and final extractions. The
# platform's values of 0.38 ohm for via3 and 6 mohm for via4 read long nets
# up to 20% less resistive than sign-off's extraction on run route-9. Given
# to every stage in run route-10, they moved the global router's layers and
# left 133 pins over their slew limit after detailed routing, so placement
# and routing keep the platform's values.
set cut_resistance    {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set gds_cells         [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                            $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_512.gds \
                            $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_256.gds]

# A variant's settings file, for trials, overrides any of the above
if {[info exists ::env(FLOW_VARIANT)]} {
  source $::env(FLOW_VARIANT)
}
