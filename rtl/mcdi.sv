// ----------------------------------------------------------------------------
// mcdi.sv: motion-compensated deinterlacer, top level
// ----------------------------------------------------------------------------

module mcdi #(
  parameter int LANES = 2
) (
  // Clocks, resets and scan
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // AXI4 master, read channels
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // AXI4 master, write channels
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Field-start strobes and interrupt
  input  logic         fs_main,
  input  logic         fs_main_bottom,
  input  logic         fs_pip,
  input  logic         fs_pip_bottom,
  output logic         irq
);

  import mcdi_pkg::*;

  // --------------------------------------------------------------------------
  // Fabric-domain registers
  // --------------------------------------------------------------------------

  logic         f_main_en;
  logic         f_pip_en;
  input_cfg_t   f_main_cfg;
  input_cfg_t   f_pip_cfg;
  proc_params_t f_params;
  logic         f_command_valid;
  logic [1:0]   f_command_bits;
  logic         f_command_done;
  logic         f_command_error;
  events_t      f_events;
  status_t      f_status;
  logic         f_core_in_reset;

  mcdi_regs u_regs (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .main_en         (f_main_en),
    .pip_en          (f_pip_en),
    .main_cfg        (f_main_cfg),
    .pip_cfg         (f_pip_cfg),
    .params          (f_params),
    .command_valid   (f_command_valid),
    .command_bits    (f_command_bits),
    .command_done    (f_command_done),
    .command_error   (f_command_error),
    .events          (f_events),
    .status          (f_status),
    .core_in_reset   (f_core_in_reset)
  );

  // --------------------------------------------------------------------------
  // Clock-domain crossings
  // --------------------------------------------------------------------------

  logic         c_main_en;
  logic         c_pip_en;
  logic         c_capture_req;
  logic         c_capture_pip;
  logic         c_capture_ack;
  logic         c_capture_discard;
  capture_t     c_capture;
  logic         c_command_valid;
  logic [1:0]   c_command_bits;
  events_t      c_events;
  status_t      c_status;

  mcdi_cdc u_cdc (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .scan_en           (scan_en),
    .f_main_en         (f_main_en),
    .f_pip_en          (f_pip_en),
    .f_main_cfg        (f_main_cfg),
    .f_pip_cfg         (f_pip_cfg),
    .f_params          (f_params),
    .f_command_valid   (f_command_valid),
    .f_command_bits    (f_command_bits),
    .f_command_done    (f_command_done),
    .f_command_error   (f_command_error),
    .f_events          (f_events),
    .f_status          (f_status),
    .f_core_in_reset   (f_core_in_reset),
    .c_main_en         (c_main_en),
    .c_pip_en          (c_pip_en),
    .c_capture_req     (c_capture_req),
    .c_capture_pip     (c_capture_pip),
    .c_capture_ack     (c_capture_ack),
    .c_capture_discard (c_capture_discard),
    .c_capture         (c_capture),
    .c_command_valid   (c_command_valid),
    .c_command_bits    (c_command_bits),
    .c_events          (c_events),
    .c_status          (c_status)
  );

  // --------------------------------------------------------------------------
  // Fetch engine
  // --------------------------------------------------------------------------

  logic         tile_valid;
  logic         tile_ready;
  tile_cmd_t    tile_cmd;
  logic         tile_done;
  logic         tile_done_half;

  logic         tilefill_valid;
  logic         tilefill_ready;
  logic         tilefill_half;
  logic [3:0]   tilefill_line;
  logic [4:0]   tilefill_wcol;
  logic [63:0]  tilefill_luma;
  logic [63:0]  tilefill_chroma;

  logic         winfill_valid;
  logic         winfill_ready;
  logic [4:0]   winfill_line;
  logic [10:0]  winfill_col;
  logic [63:0]  winfill_luma;
  logic [63:0]  winfill_chroma;
  logic [11:0]  win_filled;
  logic [11:0]  win_free;
  logic         win_row_idle;

  logic         vecfill_valid;
  logic         vecfill_ready;
  logic [7:0]   vecfill_row;
  logic [6:0]   vecfill_index;
  logic [31:0]  vecfill_data;

  logic         vec_out_valid;
  logic         vec_out_ready;
  logic [7:0]   vec_out_bx;
  logic [7:0]   vec_out_by;
  logic [15:0]  vec_out_vector;
  logic [15:0]  vec_out_sad0;

  logic         outgrp_valid;
  logic         outgrp_ready;
  logic [1:0]   outgrp_half;
  logic [10:0]  outgrp_x;
  logic [2:0]   outgrp_blocks;
  logic         outgrp_two_rows;
  logic [10:0]  outgrp_line;
  logic         outgrp_free;
  logic [1:0]   outgrp_free_half;
  logic         outrd_en;
  logic [8:0]   outrd_addr;
  logic [31:0]  outrd_luma;
  logic [31:0]  outrd_chroma;

  mcdi_fetch u_fetch (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .fs_main           (fs_main),
    .fs_main_bottom    (fs_main_bottom),
    .fs_pip            (fs_pip),
    .fs_pip_bottom     (fs_pip_bottom),
    .main_en           (c_main_en),
    .pip_en            (c_pip_en),
    .capture_req       (c_capture_req),
    .capture_pip       (c_capture_pip),
    .capture_ack       (c_capture_ack),
    .capture_discard   (c_capture_discard),
    .capture           (c_capture),
    .command_valid     (c_command_valid),
    .command_bits      (c_command_bits),
    .events            (c_events),
    .status            (c_status),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .tile_cmd          (tile_cmd),
    .tile_done         (tile_done),
    .tile_done_half    (tile_done_half),
    .tilefill_valid    (tilefill_valid),
    .tilefill_ready    (tilefill_ready),
    .tilefill_half     (tilefill_half),
    .tilefill_line     (tilefill_line),
    .tilefill_wcol     (tilefill_wcol),
    .tilefill_luma     (tilefill_luma),
    .tilefill_chroma   (tilefill_chroma),
    .winfill_valid     (winfill_valid),
    .winfill_ready     (winfill_ready),
    .winfill_line      (winfill_line),
    .winfill_col       (winfill_col),
    .winfill_luma      (winfill_luma),
    .winfill_chroma    (winfill_chroma),
    .win_filled        (win_filled),
    .win_free          (win_free),
    .win_row_idle      (win_row_idle),
    .vecfill_valid     (vecfill_valid),
    .vecfill_ready     (vecfill_ready),
    .vecfill_row       (vecfill_row),
    .vecfill_index     (vecfill_index),
    .vecfill_data      (vecfill_data),
    .vec_out_valid     (vec_out_valid),
    .vec_out_ready     (vec_out_ready),
    .vec_out_bx        (vec_out_bx),
    .vec_out_by        (vec_out_by),
    .vec_out_vector    (vec_out_vector),
    .vec_out_sad0      (vec_out_sad0),
    .outgrp_valid      (outgrp_valid),
    .outgrp_ready      (outgrp_ready),
    .outgrp_half       (outgrp_half),
    .outgrp_x          (outgrp_x),
    .outgrp_blocks     (outgrp_blocks),
    .outgrp_two_rows   (outgrp_two_rows),
    .outgrp_line       (outgrp_line),
    .outgrp_free       (outgrp_free),
    .outgrp_free_half  (outgrp_free_half),
    .outrd_en          (outrd_en),
    .outrd_addr        (outrd_addr),
    .outrd_luma        (outrd_luma),
    .outrd_chroma      (outrd_chroma)
  );

  // --------------------------------------------------------------------------
  // Processing core
  // --------------------------------------------------------------------------

  mcdi_core #(
    .LANES (LANES)
  ) u_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .tile_cmd          (tile_cmd),
    .tile_done         (tile_done),
    .tile_done_half    (tile_done_half),
    .tilefill_valid    (tilefill_valid),
    .tilefill_ready    (tilefill_ready),
    .tilefill_half     (tilefill_half),
    .tilefill_line     (tilefill_line),
    .tilefill_wcol     (tilefill_wcol),
    .tilefill_luma     (tilefill_luma),
    .tilefill_chroma   (tilefill_chroma),
    .winfill_valid     (winfill_valid),
    .winfill_ready     (winfill_ready),
    .winfill_line      (winfill_line),
    .winfill_col       (winfill_col),
    .winfill_luma      (winfill_luma),
    .winfill_chroma    (winfill_chroma),
    .win_filled        (win_filled),
    .win_free          (win_free),
    .win_row_idle      (win_row_idle),
    .vecfill_valid     (vecfill_valid),
    .vecfill_ready     (vecfill_ready),
    .vecfill_row       (vecfill_row),
    .vecfill_index     (vecfill_index),
    .vecfill_data      (vecfill_data),
    .vec_out_valid     (vec_out_valid),
    .vec_out_ready     (vec_out_ready),
    .vec_out_bx        (vec_out_bx),
    .vec_out_by        (vec_out_by),
    .vec_out_vector    (vec_out_vector),
    .vec_out_sad0      (vec_out_sad0),
    .outgrp_valid      (outgrp_valid),
    .outgrp_ready      (outgrp_ready),
    .outgrp_half       (outgrp_half),
    .outgrp_x          (outgrp_x),
    .outgrp_blocks     (outgrp_blocks),
    .outgrp_two_rows   (outgrp_two_rows),
    .outgrp_line       (outgrp_line),
    .outgrp_free       (outgrp_free),
    .outgrp_free_half  (outgrp_free_half),
    .outrd_en          (outrd_en),
    .outrd_addr        (outrd_addr),
    .outrd_luma        (outrd_luma),
    .outrd_chroma      (outrd_chroma)
  );

  // Scan chains are stitched after placement, which rewires these outputs
  assign scan_out = '0;

endmodule
