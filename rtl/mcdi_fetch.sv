// ----------------------------------------------------------------------------
// mcdi_fetch.sv: fetch engine, AXI master and field sequencing
// ----------------------------------------------------------------------------

module mcdi_fetch (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // AXI4 master
  output logic [3:0]             axi_arid,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  input  logic [3:0]             axi_rid,
  input  logic [127:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  output logic [3:0]             axi_awid,
  output logic [31:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [127:0]           axi_wdata,
  output logic [15:0]            axi_wstrb,
  output logic                   axi_wlast,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  input  logic [3:0]             axi_bid,
  input  logic [1:0]             axi_bresp,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,

  // Field-start strobes
  input  logic                   fs_main,
  input  logic                   fs_main_bottom,
  input  logic                   fs_pip,
  input  logic                   fs_pip_bottom,

  // Crossing unit
  input  logic                   main_en,
  input  logic                   pip_en,
  output logic                   capture_req,
  output logic                   capture_pip,
  input  logic                   capture_ack,
  input  logic                   capture_discard,
  input  mcdi_pkg::capture_t     capture,
  input  logic                   command_valid,
  input  logic [1:0]             command_bits,
  output mcdi_pkg::events_t      events,
  output mcdi_pkg::status_t      status,

  // Processing core
  output logic                   tile_valid,
  input  logic                   tile_ready,
  output mcdi_pkg::tile_cmd_t    tile_cmd,
  input  logic                   tile_done,
  input  logic                   tile_done_half,
  output logic                   tilefill_valid,
  input  logic                   tilefill_ready,
  output logic                   tilefill_half,
  output logic [3:0]             tilefill_line,
  output logic [4:0]             tilefill_wcol,
  output logic [63:0]            tilefill_luma,
  output logic [63:0]            tilefill_chroma,
  output logic                   winfill_valid,
  input  logic                   winfill_ready,
  output logic [4:0]             winfill_line,
  output logic [10:0]            winfill_col,
  output logic [63:0]            winfill_luma,
  output logic [63:0]            winfill_chroma,
  output logic [11:0]            win_filled,
  input  logic [11:0]            win_free,
  input  logic                   win_row_idle,
  output logic                   vecfill_valid,
  input  logic                   vecfill_ready,
  output logic [7:0]             vecfill_row,
  output logic [6:0]             vecfill_index,
  output logic [31:0]            vecfill_data,
  input  logic                   vec_out_valid,
  output logic                   vec_out_ready,
  input  logic [7:0]             vec_out_bx,
  input  logic [7:0]             vec_out_by,
  input  logic [15:0]            vec_out_vector,
  input  logic [15:0]            vec_out_sad0,
  input  logic                   outgrp_valid,
  output logic                   outgrp_ready,
  input  logic [1:0]             outgrp_half,
  input  logic [10:0]            outgrp_x,
  input  logic [2:0]             outgrp_blocks,
  input  logic                   outgrp_two_rows,
  input  logic [10:0]            outgrp_line,
  output logic                   outgrp_free,
  output logic [1:0]             outgrp_free_half,
  output logic                   outrd_en,
  output logic [8:0]             outrd_addr,
  input  logic [31:0]            outrd_luma,
  input  logic [31:0]            outrd_chroma
);

  import mcdi_pkg::*;

  // --------------------------------------------------------------------------
  // Histories
  // --------------------------------------------------------------------------

  logic         main_clear;
  logic         pip_clear;
  logic         main_overrun;
  logic         pip_overrun;
  logic         main_wait;
  logic         pip_wait;
  logic         main_record;
  logic         pip_record;
  logic         main_record_ready;
  logic         pip_record_ready;
  logic [7:0]   main_record_seq;
  logic [7:0]   pip_record_seq;
  logic [7:0]   main_newest;
  logic [7:0]   pip_newest;
  logic         request_active;
  logic         request_pip;

  // Entry read ports
  logic         history_pip;
  logic [2:0]   history_slot;
  logic         main_entry_valid;
  logic         main_entry_parity;
  logic [10:0]  main_entry_width;
  logic [9:0]   main_entry_height;
  logic [27:0]  main_entry_field_addr;
  logic [11:0]  main_entry_in_stride;
  logic [27:0]  main_entry_frame_addr;
  logic [11:0]  main_entry_out_stride;
  logic [27:0]  main_entry_vec_addr;
  logic [2:0]   main_entry_phase;
  logic         main_entry_video;
  proc_params_t main_entry_params;
  logic         pip_entry_valid;
  logic         pip_entry_parity;
  logic [10:0]  pip_entry_width;
  logic [9:0]   pip_entry_height;
  logic [27:0]  pip_entry_field_addr;
  logic [11:0]  pip_entry_in_stride;
  logic [27:0]  pip_entry_frame_addr;
  logic [11:0]  pip_entry_out_stride;
  logic [27:0]  pip_entry_vec_addr;
  logic [2:0]   pip_entry_phase;
  logic         pip_entry_video;
  proc_params_t pip_entry_params;
  logic         mark_video;
  logic         mark_pip;
  logic [2:0]   mark_slot;

  mcdi_history u_main_history (
    .clk               (clk),
    .rst_n             (rst_n),
    .fs                (fs_main),
    .fs_bottom         (fs_main_bottom),
    .enable            (main_en),
    .restart           (command_valid && command_bits[0]),
    .clear             (main_clear),
    .overrun           (main_overrun),
    .capture_wait      (main_wait),
    .capture_requested (request_active && !request_pip),
    .capture_ack       (capture_ack && request_active && !request_pip),
    .capture_discard   (capture_discard),
    .capture           (capture),
    .record            (main_record),
    .record_ready      (main_record_ready),
    .record_seq        (main_record_seq),
    .newest            (main_newest),
    .read_slot         (history_slot),
    .read_valid        (main_entry_valid),
    .read_parity       (main_entry_parity),
    .read_width        (main_entry_width),
    .read_height       (main_entry_height),
    .read_field_addr   (main_entry_field_addr),
    .read_in_stride    (main_entry_in_stride),
    .read_frame_addr   (main_entry_frame_addr),
    .read_out_stride   (main_entry_out_stride),
    .read_vec_addr     (main_entry_vec_addr),
    .read_phase        (main_entry_phase),
    .read_video        (main_entry_video),
    .read_params       (main_entry_params),
    .mark_video        (mark_video && !mark_pip),
    .mark_slot         (mark_slot)
  );

  mcdi_history u_pip_history (
    .clk               (clk),
    .rst_n             (rst_n),
    .fs                (fs_pip),
    .fs_bottom         (fs_pip_bottom),
    .enable            (pip_en),
    .restart           (command_valid && command_bits[1]),
    .clear             (pip_clear),
    .overrun           (pip_overrun),
    .capture_wait      (pip_wait),
    .capture_requested (request_active && request_pip),
    .capture_ack       (capture_ack && request_active && request_pip),
    .capture_discard   (capture_discard),
    .capture           (capture),
    .record            (pip_record),
    .record_ready      (pip_record_ready),
    .record_seq        (pip_record_seq),
    .newest            (pip_newest),
    .read_slot         (history_slot),
    .read_valid        (pip_entry_valid),
    .read_parity       (pip_entry_parity),
    .read_width        (pip_entry_width),
    .read_height       (pip_entry_height),
    .read_field_addr   (pip_entry_field_addr),
    .read_in_stride    (pip_entry_in_stride),
    .read_frame_addr   (pip_entry_frame_addr),
    .read_out_stride   (pip_entry_out_stride),
    .read_vec_addr     (pip_entry_vec_addr),
    .read_phase        (pip_entry_phase),
    .read_video        (pip_entry_video),
    .read_params       (pip_entry_params),
    .mark_video        (mark_video && mark_pip),
    .mark_slot         (mark_slot)
  );

  // --------------------------------------------------------------------------
  // Capture requests
  // --------------------------------------------------------------------------

  // Main is asked for first when both wait. The request falls for one
  // cycle after each acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_pip    <= 1'b0;
    end else if (request_active) begin
      if (capture_ack) begin
        request_active <= 1'b0;
      end
    end else if (main_wait) begin
      request_active <= 1'b1;
      request_pip    <= 1'b0;
    end else if (pip_wait) begin
      request_active <= 1'b1;
      request_pip    <= 1'b1;
    end
  end

  assign capture_req = request_active;
  assign capture_pip = request_pip;

  // Captures are served one at a time, so two records never meet
  always_ff @(posedge clk) begin
    assert (!(main_record && pip_record));
  end

  // --------------------------------------------------------------------------
  // Ready queue
  // --------------------------------------------------------------------------

  logic       head_valid;
  logic       head_pip;
  logic [7:0] head_seq;
  logic       head_stale;
  logic       queue_pop;
  logic       queue_dropped;
  logic       queue_dropped_pip;

  mcdi_fetch_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .push             ((main_record && main_record_ready) || (pip_record && pip_record_ready)),
    .push_pip         (pip_record),
    .push_seq         (pip_record ? pip_record_seq : main_record_seq),
    .push_dropped     (queue_dropped),
    .push_dropped_pip (queue_dropped_pip),
    .head_valid       (head_valid),
    .head_pip         (head_pip),
    .head_seq         (head_seq),
    .head_stale       (head_stale),
    .pop              (queue_pop),
    .clear_main       (main_clear),
    .clear_pip        (pip_clear)
  );

  // --------------------------------------------------------------------------
  // Cadence detectors
  // --------------------------------------------------------------------------

  logic        field_active;
  logic        field_pip;
  logic        field_start;
  logic        main_locked;
  logic        pip_locked;
  logic        main_predict_new;
  logic        pip_predict_new;
  logic [1:0]  main_cadence;
  logic [1:0]  pip_cadence;
  logic [2:0]  cadence_query_phase;
  logic        cadence_query_odd;
  logic        cadence_unlock;
  logic        cadence_start;
  logic        cadence_end;
  logic [1:0]  cadence_mode;
  logic [23:0] cadence_thresh;
  logic        sad_valid;

  logic        main_unlock;
  logic        pip_unlock;

  assign sad_valid = vec_out_valid && vec_out_ready && field_active;

  // A field dropped at the queue unlocks its detector like any other drop
  assign main_unlock = (cadence_unlock && !field_pip) || (queue_dropped && !queue_dropped_pip);
  assign pip_unlock  = (cadence_unlock && field_pip) || (queue_dropped && queue_dropped_pip);

  mcdi_cadence u_main_cadence (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (main_clear),
    .query_phase  (cadence_query_phase),
    .query_odd    (cadence_query_odd),
    .locked       (main_locked),
    .predict_new  (main_predict_new),
    .state        (main_cadence),
    .unlock       (main_unlock),
    .field_start  (cadence_start && !field_pip),
    .sad_valid    (sad_valid && !field_pip),
    .sad          (vec_out_sad0),
    .field_end    (cadence_end && !field_pip),
    .field_mode   (cadence_mode),
    .field_thresh (cadence_thresh),
    .field_phase  (cadence_query_phase),
    .field_odd    (cadence_query_odd)
  );

  mcdi_cadence u_pip_cadence (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (pip_clear),
    .query_phase  (cadence_query_phase),
    .query_odd    (cadence_query_odd),
    .locked       (pip_locked),
    .predict_new  (pip_predict_new),
    .state        (pip_cadence),
    .unlock       (pip_unlock),
    .field_start  (cadence_start && field_pip),
    .sad_valid    (sad_valid && field_pip),
    .sad          (vec_out_sad0),
    .field_end    (cadence_end && field_pip),
    .field_mode   (cadence_mode),
    .field_thresh (cadence_thresh),
    .field_phase  (cadence_query_phase),
    .field_odd    (cadence_query_odd)
  );

  // --------------------------------------------------------------------------
  // Field sequencer
  // --------------------------------------------------------------------------

  logic        sequencer_busy;
  logic        main_done;
  logic        pip_done;
  logic        sequencer_dropped;
  logic [7:0]  main_last_done;
  logic [7:0]  pip_last_done;
  logic [10:0] width;
  logic [9:0]  height;
  logic        parity;
  logic [27:0] current_addr;
  logic [11:0] current_stride;
  logic [27:0] reference_addr;
  logic [11:0] reference_stride;
  logic [27:0] previous_vec_addr;
  logic [27:0] frame_addr;
  logic [11:0] out_stride;
  logic [27:0] vec_addr;
  logic        tile_start;
  logic        tile_idle;
  logic [6:0]  fill_row;
  logic [4:0]  fill_col;
  logic        fill_half;
  logic        tile_filled;
  logic        tile_filled_half;
  logic        window_start;
  logic        window_idle;
  logic [6:0]  window_row;
  logic        vector_start;
  logic        vector_idle;
  logic [7:0]  vector_first;
  logic [7:0]  vector_last;
  logic        vector_filled;
  logic [14:0] blocks_written;
  logic [14:0] vectors_taken;
  logic        write_idle;
  logic        read_busy;

  mcdi_fetch_seq u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .main_en             (main_en),
    .pip_en              (pip_en),
    .clear_main          (main_clear),
    .clear_pip           (pip_clear),
    .head_valid          (head_valid),
    .head_pip            (head_pip),
    .head_seq            (head_seq),
    .head_stale          (head_stale),
    .pop                 (queue_pop),
    .history_pip         (history_pip),
    .history_slot        (history_slot),
    .history_newest      (history_pip ? pip_newest : main_newest),
    .entry_valid         (history_pip ? pip_entry_valid : main_entry_valid),
    .entry_parity        (history_pip ? pip_entry_parity : main_entry_parity),
    .entry_width         (history_pip ? pip_entry_width : main_entry_width),
    .entry_height        (history_pip ? pip_entry_height : main_entry_height),
    .entry_field_addr    (history_pip ? pip_entry_field_addr : main_entry_field_addr),
    .entry_in_stride     (history_pip ? pip_entry_in_stride : main_entry_in_stride),
    .entry_frame_addr    (history_pip ? pip_entry_frame_addr : main_entry_frame_addr),
    .entry_out_stride    (history_pip ? pip_entry_out_stride : main_entry_out_stride),
    .entry_vec_addr      (history_pip ? pip_entry_vec_addr : main_entry_vec_addr),
    .entry_phase         (history_pip ? pip_entry_phase : main_entry_phase),
    .entry_video         (history_pip ? pip_entry_video : main_entry_video),
    .entry_params        (history_pip ? pip_entry_params : main_entry_params),
    .mark_video          (mark_video),
    .mark_pip            (mark_pip),
    .mark_slot           (mark_slot),
    .cadence_locked      (field_pip ? pip_locked : main_locked),
    .cadence_predict_new (field_pip ? pip_predict_new : main_predict_new),
    .cadence_query_phase (cadence_query_phase),
    .cadence_query_odd   (cadence_query_odd),
    .cadence_unlock      (cadence_unlock),
    .cadence_start       (cadence_start),
    .cadence_end         (cadence_end),
    .cadence_mode        (cadence_mode),
    .cadence_thresh      (cadence_thresh),
    .field_active        (field_active),
    .field_pip           (field_pip),
    .field_start         (field_start),
    .width               (width),
    .height              (height),
    .parity              (parity),
    .current_addr        (current_addr),
    .current_stride      (current_stride),
    .reference_addr      (reference_addr),
    .reference_stride    (reference_stride),
    .previous_vec_addr   (previous_vec_addr),
    .frame_addr          (frame_addr),
    .out_stride          (out_stride),
    .vec_addr            (vec_addr),
    .tile_start          (tile_start),
    .tile_idle           (tile_idle),
    .fill_row            (fill_row),
    .fill_col            (fill_col),
    .fill_half           (fill_half),
    .tile_filled         (tile_filled),
    .tile_filled_half    (tile_filled_half),
    .window_start        (window_start),
    .window_idle         (window_idle),
    .window_row          (window_row),
    .vector_start        (vector_start),
    .vector_idle         (vector_idle),
    .vector_first        (vector_first),
    .vector_last         (vector_last),
    .vector_filled       (vector_filled),
    .blocks_written      (blocks_written),
    .vectors_taken       (vectors_taken),
    .write_idle          (write_idle),
    .tile_valid          (tile_valid),
    .tile_ready          (tile_ready),
    .tile_cmd            (tile_cmd),
    .tile_done           (tile_done),
    .tile_done_half      (tile_done_half),
    .win_row_idle        (win_row_idle),
    .main_done           (main_done),
    .pip_done            (pip_done),
    .dropped             (sequencer_dropped),
    .busy                (sequencer_busy),
    .main_last_done      (main_last_done),
    .pip_last_done       (pip_last_done)
  );

  // --------------------------------------------------------------------------
  // AXI port
  // --------------------------------------------------------------------------

  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [27:0]  rd_req_addr;
  logic [3:0]   rd_req_len;
  logic         rd_valid;
  logic         rd_ready;
  logic [127:0] rd_data;
  logic         rd_last;
  logic         rd_idle;
  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [27:0]  wr_req_addr;
  logic [3:0]   wr_req_len;
  logic         wr_valid;
  logic         wr_ready;
  logic [127:0] wr_data;
  logic [15:0]  wr_strb;
  logic         wr_last;
  logic         wr_resp;
  logic         axi_error;

  mcdi_axi u_axi (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_req_len   (rd_req_len),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .rd_idle      (rd_idle),
    .wr_req_valid (wr_req_valid),
    .wr_req_ready (wr_req_ready),
    .wr_req_addr  (wr_req_addr),
    .wr_req_len   (wr_req_len),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_strb      (wr_strb),
    .wr_last      (wr_last),
    .wr_resp      (wr_resp),
    .axi_error    (axi_error)
  );

  // --------------------------------------------------------------------------
  // Read path
  // --------------------------------------------------------------------------

  logic read_clk;
  logic read_enable;

  assign read_enable = field_active || read_busy || !rd_idle;

  mcdi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  mcdi_fetch_read u_read (
    .clk              (read_clk),
    .rst_n            (rst_n),
    .width            (width),
    .height           (height),
    .parity           (parity),
    .current_addr     (current_addr),
    .current_stride   (current_stride),
    .reference_addr   (reference_addr),
    .reference_stride (reference_stride),
    .vector_addr      (previous_vec_addr),
    .tile_start       (tile_start),
    .tile_idle        (tile_idle),
    .tile_row         (fill_row),
    .tile_col         (fill_col),
    .tile_half        (fill_half),
    .tile_filled      (tile_filled),
    .tile_filled_half (tile_filled_half),
    .window_start     (window_start),
    .window_idle      (window_idle),
    .window_row       (window_row),
    .win_free         (win_free),
    .win_filled       (win_filled),
    .vector_start     (vector_start),
    .vector_idle      (vector_idle),
    .vector_first     (vector_first),
    .vector_last      (vector_last),
    .vector_filled    (vector_filled),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .rd_req_len       (rd_req_len),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_data          (rd_data),
    .rd_last          (rd_last),
    .tilefill_valid   (tilefill_valid),
    .tilefill_ready   (tilefill_ready),
    .tilefill_half    (tilefill_half),
    .tilefill_line    (tilefill_line),
    .tilefill_wcol    (tilefill_wcol),
    .tilefill_luma    (tilefill_luma),
    .tilefill_chroma  (tilefill_chroma),
    .winfill_valid    (winfill_valid),
    .winfill_ready    (winfill_ready),
    .winfill_line     (winfill_line),
    .winfill_col      (winfill_col),
    .winfill_luma     (winfill_luma),
    .winfill_chroma   (winfill_chroma),
    .vecfill_valid    (vecfill_valid),
    .vecfill_ready    (vecfill_ready),
    .vecfill_row      (vecfill_row),
    .vecfill_index    (vecfill_index),
    .vecfill_data     (vecfill_data),
    .busy             (read_busy)
  );

  // --------------------------------------------------------------------------
  // Write-back path
  // --------------------------------------------------------------------------

  logic write_clk;
  logic write_enable;

  assign write_enable = field_active || !write_idle;

  mcdi_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  mcdi_fetch_write u_write (
    .clk              (write_clk),
    .rst_n            (rst_n),
    .field_start      (field_start),
    .width            (width),
    .frame_addr       (frame_addr),
    .out_stride       (out_stride),
    .vector_addr      (vec_addr),
    .outgrp_valid     (outgrp_valid),
    .outgrp_ready     (outgrp_ready),
    .outgrp_half      (outgrp_half),
    .outgrp_x         (outgrp_x),
    .outgrp_blocks    (outgrp_blocks),
    .outgrp_two_rows  (outgrp_two_rows),
    .outgrp_line      (outgrp_line),
    .outgrp_free      (outgrp_free),
    .outgrp_free_half (outgrp_free_half),
    .outrd_en         (outrd_en),
    .outrd_addr       (outrd_addr),
    .outrd_luma       (outrd_luma),
    .outrd_chroma     (outrd_chroma),
    .vec_out_valid    (vec_out_valid),
    .vec_out_ready    (vec_out_ready),
    .vec_out_bx       (vec_out_bx),
    .vec_out_by       (vec_out_by),
    .vec_out_vector   (vec_out_vector),
    .wr_req_valid     (wr_req_valid),
    .wr_req_ready     (wr_req_ready),
    .wr_req_addr      (wr_req_addr),
    .wr_req_len       (wr_req_len),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_data          (wr_data),
    .wr_strb          (wr_strb),
    .wr_last          (wr_last),
    .wr_resp          (wr_resp),
    .blocks_written   (blocks_written),
    .vectors_taken    (vectors_taken),
    .idle             (write_idle)
  );

  // --------------------------------------------------------------------------
  // Events and status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      status <= '0;
    end else begin
      events.main_done      <= main_done;
      events.pip_done       <= pip_done;
      events.field_dropped  <= sequencer_dropped || queue_dropped;
      events.axi_error      <= axi_error;
      events.strobe_overrun <= main_overrun || pip_overrun;

      status.busy           <= sequencer_busy || main_wait || pip_wait || request_active;
      status.main_cadence   <= main_cadence;
      status.pip_cadence    <= pip_cadence;
      status.main_last_done <= main_last_done;
      status.pip_last_done  <= pip_last_done;
    end
  end

endmodule
