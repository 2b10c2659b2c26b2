// ----------------------------------------------------------------------------
// mcdi_core.sv: processing core, block schedule and memories
// ----------------------------------------------------------------------------

module mcdi_core #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Tile commands
  input  logic                tile_valid,
  output logic                tile_ready,
  input  mcdi_pkg::tile_cmd_t tile_cmd,
  output logic                tile_done,
  output logic                tile_done_half,

  // Tile buffer fill
  input  logic                tilefill_valid,
  output logic                tilefill_ready,
  input  logic                tilefill_half,
  input  logic [3:0]          tilefill_line,
  input  logic [4:0]          tilefill_wcol,
  input  logic [63:0]         tilefill_luma,
  input  logic [63:0]         tilefill_chroma,

  // Window fill and flow control
  input  logic                winfill_valid,
  output logic                winfill_ready,
  input  logic [4:0]          winfill_line,
  input  logic [10:0]         winfill_col,
  input  logic [63:0]         winfill_luma,
  input  logic [63:0]         winfill_chroma,
  input  logic [11:0]         win_filled,
  output logic [11:0]         win_free,
  output logic                win_row_idle,

  // Temporal vectors
  input  logic                vecfill_valid,
  output logic                vecfill_ready,
  input  logic [7:0]          vecfill_row,
  input  logic [6:0]          vecfill_index,
  input  logic [31:0]         vecfill_data,

  // Vectors out
  output logic                vec_out_valid,
  input  logic                vec_out_ready,
  output logic [7:0]          vec_out_bx,
  output logic [7:0]          vec_out_by,
  output logic [15:0]         vec_out_vector,
  output logic [15:0]         vec_out_sad0,

  // Output groups
  output logic                outgrp_valid,
  input  logic                outgrp_ready,
  output logic [1:0]          outgrp_half,
  output logic [10:0]         outgrp_x,
  output logic [2:0]          outgrp_blocks,
  output logic                outgrp_two_rows,
  output logic [10:0]         outgrp_line,
  input  logic                outgrp_free,
  input  logic [1:0]          outgrp_free_half,
  input  logic                outrd_en,
  input  logic [8:0]          outrd_addr,
  output logic [31:0]         outrd_luma,
  output logic [31:0]         outrd_chroma
);

  import mcdi_pkg::*;

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  // Every block owns a 16-cycle slot, and each stage of it uses the memory
  // ports at fixed phases of the slot.
  logic [3:0] phase;
  logic       slot_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign slot_end = phase == 4'd15;

  // ==========================================================================
  // Tile contexts
  // ==========================================================================

  typedef struct packed {
    logic [10:0]  width;
    logic         parity;
    logic [1:0]   mode;
    logic         temporal_valid;
    logic         half;
    logic         last_in_row;
    logic [7:0]   block_cols;
    logic [7:0]   block_rows;
    logic [3:0]   tile_cols;
    logic         two_rows;
    logic [7:0]   bx0;
    logic [7:0]   by0;
    logic [10:0]  x0;
    logic [7:0]   x0_ring;
    logic [10:0]  line;
    proc_params_t params;
  } context_t;

  context_t   context_table [2];
  logic [1:0] context_loaded;
  logic       context_write;
  logic       context_read;
  logic       tile_take;
  context_t   context_new;

  // Tile column c starts at X0 = 96 c, which is 32 ((3 c) mod 5) in the
  // 160-column window ring
  logic [7:0] columns_left;
  logic [7:0] rows_left;
  logic [6:0] ring_index;

  assign columns_left = 8'(tile_cmd.width[10:3]) - 8'(12 * tile_cmd.tile_col);
  assign rows_left    = 8'(tile_cmd.height[9:2]) - 8'({tile_cmd.tile_row, 1'b0});
  assign ring_index   = 7'(3 * tile_cmd.tile_col) % 7'd5;

  always_comb begin
    context_new.width          = tile_cmd.width;
    context_new.parity         = tile_cmd.parity;
    context_new.mode           = tile_cmd.mode;
    context_new.temporal_valid = tile_cmd.temporal_valid;
    context_new.half           = tile_cmd.half;
    context_new.last_in_row    = tile_cmd.last_in_row;
    context_new.block_cols     = 8'(tile_cmd.width[10:3]);
    context_new.block_rows     = 8'(tile_cmd.height[9:2]);
    context_new.tile_cols      = (columns_left > 8'd12) ? 4'd12 : columns_left[3:0];
    context_new.two_rows       = rows_left > 8'd1;
    context_new.bx0            = 8'(12 * tile_cmd.tile_col);
    context_new.by0            = 8'({tile_cmd.tile_row, 1'b0});
    context_new.x0             = 11'(96 * tile_cmd.tile_col);
    context_new.x0_ring        = 8'(32 * ring_index);
    context_new.line           = 11'({tile_cmd.tile_row, 4'd0});
    context_new.params         = tile_cmd.params;
  end

  // The first tile of a row waits until the previous row has finished
  // with the window
  assign tile_ready = !context_loaded[context_write] && (!tile_cmd.first_in_row || win_row_idle);
  assign tile_take  = tile_valid && tile_ready;

  always_ff @(posedge clk) begin
    if (tile_take) begin
      context_table[context_write] <= context_new;
    end
  end

  // ==========================================================================
  // Block records by stage
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        entry;
    logic [3:0]  column;
    logic        row;
    logic [7:0]  bx;
    logic [7:0]  by;
    logic [10:0] x0;
    logic [7:0]  x0_ring;
    logic [1:0]  buffer;
    logic [1:0]  out_group;
    logic [1:0]  group_column;
    logic        group_final;
    logic        column_done;
    logic        tile_last;
    logic        row_last;
  } block_t;

  block_t rec_prep;
  block_t rec_est;
  block_t rec_late;
  block_t rec_lane;
  block_t rec_drain;
  block_t rec_new;

  context_t ctx_prep;
  context_t ctx_est;
  context_t ctx_late;
  context_t ctx_lane;
  context_t ctx_admit;

  assign ctx_prep  = context_table[rec_prep.entry];
  assign ctx_est   = context_table[rec_est.entry];
  assign ctx_late  = context_table[rec_late.entry];
  assign ctx_lane  = context_table[rec_lane.entry];
  assign ctx_admit = context_table[context_read];

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic [3:0]  next_column;
  logic        next_row;
  logic [1:0]  next_buffer;
  logic [1:0]  next_out_group;
  logic [1:0]  current_group;
  logic [3:0]  out_busy;
  logic [2:0]  vec_credits;
  logic        filled_seen;
  logic [11:0] filled_safe;
  logic        admit;
  logic        admit_ready;
  logic [10:0] admit_x0;
  logic [8:0]  admit_ring;
  logic [11:0] filled_needed;
  logic [1:0]  group_column;
  logic        last_column;
  logic        last_row;
  logic        group_start;

  assign admit_ring    = 9'(ctx_admit.x0_ring) + 9'({next_column, 3'd0});

  // The next block's x0 and the window columns that it needs,
  // min(x0 + 32, W). A newly loaded context is used only two cycles later,
  // when both registers have followed it.
  logic [1:0] context_loaded_last;
  logic [1:0] context_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_x0            <= '0;
      filled_needed       <= '0;
      context_loaded_last <= '0;
      context_settled     <= '0;
    end else begin
      admit_x0            <= ctx_admit.x0 + 11'({next_column, 3'd0});
      filled_needed       <= (12'(admit_x0) + 12'd32 < 12'(ctx_admit.width)) ? 12'(admit_x0) + 12'd32
                                                                             : 12'(ctx_admit.width);
      context_loaded_last <= context_loaded;
      context_settled     <= context_loaded & context_loaded_last;
    end
  end

  assign group_column  = 2'(next_column);
  assign last_column   = next_column == ctx_admit.tile_cols - 4'd1;
  assign last_row      = next_row || !ctx_admit.two_rows;
  assign group_start   = group_column == 2'd0 && !next_row;

  // Block (1, j) follows (0, j) in the very next slot, so the conditions of
  // the pair are checked at (0, j). A tile with one block row takes every
  // second slot, because its left candidate is then the previous block.
  // The decision is registered a cycle ahead of the slot end. Every input
  // can only move toward allowing admission during the slot, so the older
  // value is safe.
  logic [1:0] context_admitted;
  logic       admit_ready_q;

  always_comb begin
    admit_ready = 1'b0;
    if (context_loaded[context_read] && context_settled[context_read] && !context_admitted[context_read]) begin
      if (next_row) begin
        admit_ready = 1'b1;
      end else begin
        admit_ready = (ctx_admit.mode == MODE_INTRA || (filled_seen && filled_safe >= filled_needed))
                      && vec_credits >= (ctx_admit.two_rows ? 3'd2 : 3'd1)
                      && (!group_start || !out_busy[next_out_group])
                      && (ctx_admit.two_rows || !rec_prep.valid);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_ready_q <= 1'b0;
    end else begin
      admit_ready_q <= admit_ready && !slot_end;
    end
  end

  assign admit = slot_end && admit_ready_q;

  always_comb begin
    rec_new              = '0;
    rec_new.valid        = 1'b1;
    rec_new.entry        = context_read;
    rec_new.column       = next_column;
    rec_new.row          = next_row;
    rec_new.bx           = ctx_admit.bx0 + 8'(next_column);
    rec_new.by           = ctx_admit.by0 + 8'(next_row);
    rec_new.x0           = admit_x0;
    rec_new.x0_ring      = (admit_ring >= 9'd160) ? 8'(admit_ring - 9'd160) : 8'(admit_ring);
    rec_new.buffer       = next_buffer;
    rec_new.out_group    = group_start ? next_out_group : current_group;
    rec_new.group_column = group_column;
    rec_new.group_final  = last_row && (last_column || group_column == 2'd3);
    rec_new.column_done  = last_row;
    rec_new.tile_last    = last_row && last_column;
    rec_new.row_last     = last_row && last_column && ctx_admit.last_in_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_prep  <= '0;
      rec_est   <= '0;
      rec_late  <= '0;
      rec_lane  <= '0;
      rec_drain <= '0;
    end else if (slot_end) begin
      rec_prep  <= admit ? rec_new : '0;
      rec_est   <= rec_prep;
      rec_late  <= rec_est;
      rec_lane  <= rec_late;
      rec_drain <= rec_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_column      <= '0;
      next_row         <= 1'b0;
      next_buffer      <= '0;
      next_out_group   <= '0;
      current_group    <= '0;
      context_read     <= 1'b0;
      context_admitted <= '0;
    end else begin
      if (admit) begin
        next_buffer <= (next_buffer == 2'd2) ? 2'd0 : next_buffer + 2'd1;
        if (group_start) begin
          current_group  <= next_out_group;
          next_out_group <= next_out_group + 2'd1;
        end
        if (!last_row) begin
          next_row <= 1'b1;
        end else begin
          next_row <= 1'b0;
          if (last_column) begin
            next_column                    <= '0;
            context_read                   <= !context_read;
            context_admitted[context_read] <= 1'b1;
          end else begin
            next_column <= next_column + 4'd1;
          end
        end
      end
      if (tile_take) begin
        context_admitted[context_write] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Context release, tile done and window flow control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_loaded <= '0;
      context_write  <= 1'b0;
    end else begin
      if (slot_end && rec_drain.valid && rec_drain.tile_last) begin
        context_loaded[rec_drain.entry] <= 1'b0;
      end
      if (tile_take) begin
        context_loaded[context_write] <= 1'b1;
        context_write                 <= !context_write;
      end
    end
  end

  // The last tile buffer read of a block (chroma line 3) is at phase 3 two
  // slots after its estimation slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done      <= 1'b0;
      tile_done_half <= 1'b0;
    end else begin
      tile_done      <= rec_lane.valid && rec_lane.tile_last && phase == 4'd3;
      tile_done_half <= ctx_lane.half;
    end
  end

  // The lanes' last window read of a block is at phase 1 two slots after
  // its estimation slot. A finished column pair frees the columns below
  // x0 - 16, since the next pair reads from x0 + 8 - 24.
  logic        window_done;
  logic [11:0] free_column;

  assign window_done = rec_lane.valid && phase == 4'd2;
  assign free_column = (rec_lane.x0 > 11'd16) ? 12'(rec_lane.x0 - 11'd16) : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_row_idle <= 1'b1;
      win_free     <= '0;
      filled_seen  <= 1'b0;
    end else begin
      if (window_done && rec_lane.row_last) begin
        win_row_idle <= 1'b1;
        win_free     <= '0;
      end else if (tile_take && tile_cmd.first_in_row) begin
        win_row_idle <= 1'b0;
      end else if (window_done && rec_lane.column_done && !win_row_idle) begin
        win_free <= free_column;
      end
      if (window_done && rec_lane.row_last) begin
        filled_seen <= 1'b0;
      end else if (filled_safe == 12'd0) begin
        filled_seen <= 1'b1;
      end
    end
  end

  // Scoreboard row start: the window is refilled after win_row_idle rises
  logic row_idle_last;
  logic row_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_idle_last <= 1'b1;
    end else begin
      row_idle_last <= win_row_idle;
    end
  end

  assign row_start = win_row_idle && !row_idle_last;

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic                   tile_p0_busy;
  logic                   luma_p0_en;
  logic [8:0]             luma_p0_addr;
  logic                   luma_p1_en;
  logic [8:0]             luma_p1_addr;
  logic                   chroma_p0_en;
  logic [8:0]             chroma_p0_addr;
  logic                   chroma_p1_en;
  logic [8:0]             chroma_p1_addr;
  logic [31:0]            tile_p0_luma;
  logic [31:0]            tile_p0_chroma;
  logic [31:0]            tile_p1_luma;
  logic [31:0]            tile_p1_chroma;

  mcdi_tilebuf u_tilebuf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tilefill_valid  (tilefill_valid),
    .tilefill_ready  (tilefill_ready),
    .tilefill_half   (tilefill_half),
    .tilefill_line   (tilefill_line),
    .tilefill_wcol   (tilefill_wcol),
    .tilefill_luma   (tilefill_luma),
    .tilefill_chroma (tilefill_chroma),
    .p0_busy         (tile_p0_busy),
    .luma_p0_en      (luma_p0_en),
    .luma_p0_addr    (luma_p0_addr),
    .luma_p1_en      (luma_p1_en),
    .luma_p1_addr    (luma_p1_addr),
    .chroma_p0_en    (chroma_p0_en),
    .chroma_p0_addr  (chroma_p0_addr),
    .chroma_p1_en    (chroma_p1_en),
    .chroma_p1_addr  (chroma_p1_addr),
    .p0_luma         (tile_p0_luma),
    .p0_chroma       (tile_p0_chroma),
    .p1_luma         (tile_p1_luma),
    .p1_chroma       (tile_p1_chroma)
  );

  logic                   est_p0_busy;
  logic                   est_p0_busy_next;
  logic [7:0]             est_p0_en;
  logic [7:0][7:0]        est_p0_addr;
  logic [9:0]             est_p0_word;
  logic                   feed_p0_busy;
  logic                   feed_p0_busy_next;
  logic [7:0]             feed_p0_en;
  logic [7:0][7:0]        feed_p0_addr;
  logic [9:0]             feed_p0_word;
  logic [7:0]             win_p1_en;
  logic [7:0][7:0]        win_p1_addr;
  logic [9:0]             win_p1_word;
  logic [7:0][31:0]       win_p0_data;
  logic [7:0][31:0]       win_p1_data;

  // Port 0 serves the above candidate at phases 8 to 10 and the lanes at
  // phases 12 to 1, and the fill in every other cycle
  mcdi_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .winfill_valid  (winfill_valid),
    .winfill_ready  (winfill_ready),
    .winfill_line   (winfill_line),
    .winfill_col    (winfill_col),
    .winfill_luma   (winfill_luma),
    .winfill_chroma (winfill_chroma),
    .win_filled     (win_filled),
    .filled_safe    (filled_safe),
    .p0_busy        (est_p0_busy || feed_p0_busy),
    .p0_en          (est_p0_busy ? est_p0_en : feed_p0_en),
    .p0_above_next  (est_p0_busy_next),
    .p0_above_addr  (est_p0_addr),
    .p0_ref_next    (feed_p0_busy_next),
    .p0_ref_addr    (feed_p0_addr),
    .p0_word        (est_p0_busy ? est_p0_word : feed_p0_word),
    .p0_data        (win_p0_data),
    .p1_en          (win_p1_en),
    .p1_addr        (win_p1_addr),
    .p1_word        (win_p1_word),
    .p1_data        (win_p1_data),
    .row_start      (row_start),
    .win_free       (win_free)
  );

  logic                   above_rd_en;
  logic [7:0]             above_rd_addr;
  logic [15:0]            above_data;
  logic [1:0]             temporal_rd_en;
  logic [1:0][7:0]        temporal_rd_addr;
  logic [1:0][31:0]       temporal_data;
  logic                   result_valid;
  logic [15:0]            result_vector;
  logic [15:0]            result_sad;
  logic [15:0]            result_sad0;

  mcdi_vectors u_vectors (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .vecfill_valid    (vecfill_valid),
    .vecfill_ready    (vecfill_ready),
    .vecfill_row      (vecfill_row),
    .vecfill_index    (vecfill_index),
    .vecfill_data     (vecfill_data),
    .above_rd_en      (above_rd_en),
    .above_rd_addr    (above_rd_addr),
    .above_wr_en      (result_valid && rec_late.valid && rec_late.row),
    .above_wr_addr    (rec_late.bx),
    .above_wr_data    (result_vector),
    .above_data       (above_data),
    .temporal_rd_en   (temporal_rd_en),
    .temporal_rd_addr (temporal_rd_addr),
    .temporal_data    (temporal_data)
  );

  // ==========================================================================
  // Estimator
  // ==========================================================================

  logic [2:0][4:0][63:0] block_lines;
  logic                  est_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_enable <= 1'b0;
    end else begin
      est_enable <= admit || rec_prep.valid || rec_est.valid || rec_late.valid;
    end
  end

  mcdi_estimator u_estimator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enable              (est_enable),
    .phase               (phase),
    .prep_valid          (rec_prep.valid),
    .prep_x0             (rec_prep.x0),
    .prep_x0_ring        (rec_prep.x0_ring),
    .prep_bx             (rec_prep.bx),
    .prep_by             (rec_prep.by),
    .prep_row            (rec_prep.row),
    .prep_parity         (ctx_prep.parity),
    .prep_mode           (ctx_prep.mode),
    .prep_temporal_valid (ctx_prep.temporal_valid),
    .prep_width          (ctx_prep.width),
    .prep_block_cols     (ctx_prep.block_cols),
    .prep_block_rows     (ctx_prep.block_rows),
    .est_valid           (rec_est.valid),
    .est_row             (rec_est.row),
    .est_parity          (ctx_est.parity),
    .est_mode            (ctx_est.mode),
    .est_buffer          (rec_est.buffer),
    .est_params          (ctx_est.params),
    .late_valid          (rec_late.valid),
    .late_row            (rec_late.row),
    .late_mode           (ctx_late.mode),
    .above_rd_en         (above_rd_en),
    .above_rd_addr       (above_rd_addr),
    .above_data          (above_data),
    .temporal_rd_en      (temporal_rd_en),
    .temporal_rd_addr    (temporal_rd_addr),
    .temporal_data       (temporal_data),
    .win_p1_en           (win_p1_en),
    .win_p1_addr         (win_p1_addr),
    .win_p1_word         (win_p1_word),
    .win_p1_data         (win_p1_data),
    .win_p0_busy         (est_p0_busy),
    .win_p0_busy_next    (est_p0_busy_next),
    .win_p0_en           (est_p0_en),
    .win_p0_addr         (est_p0_addr),
    .win_p0_word         (est_p0_word),
    .win_p0_data         (win_p0_data),
    .block_lines         (block_lines),
    .result_valid        (result_valid),
    .result_vector       (result_vector),
    .result_sad          (result_sad),
    .result_sad0         (result_sad0)
  );

  // ==========================================================================
  // Lane feed
  // ==========================================================================

  logic                   lane_valid;
  logic [15:0]            lane_tag;
  logic [1:0]             lane_mode;
  logic                   lane_parity;
  logic [1:0][10:0]       lane_x;
  logic [1:0][3:1]        lane_usable;
  logic [10:0]            lane_width;
  logic [1:0][55:0]       lane_above_luma;
  logic [1:0][55:0]       lane_below_luma;
  logic [1:0][23:0]       lane_above_chroma;
  logic [1:0][23:0]       lane_below_chroma;
  logic [1:0][7:0]        lane_q0_luma;
  logic [1:0][7:0]        lane_q1_luma;
  logic [1:0][7:0]        lane_q0_chroma;
  logic [1:0][7:0]        lane_q1_chroma;
  logic                   lane_phase;
  logic [15:0]            lane_block_sad;
  proc_params_t           lane_params;

  mcdi_core_feed u_feed (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .est_valid         (rec_est.valid),
    .est_x0            (rec_est.x0),
    .est_column        (rec_est.column),
    .est_row           (rec_est.row),
    .est_half          (ctx_est.half),
    .est_parity        (ctx_est.parity),
    .est_width         (ctx_est.width),
    .est_buffer        (rec_est.buffer),
    .tile_p0_busy      (tile_p0_busy),
    .luma_p0_en        (luma_p0_en),
    .luma_p0_addr      (luma_p0_addr),
    .luma_p1_en        (luma_p1_en),
    .luma_p1_addr      (luma_p1_addr),
    .chroma_p0_en      (chroma_p0_en),
    .chroma_p0_addr    (chroma_p0_addr),
    .chroma_p1_en      (chroma_p1_en),
    .chroma_p1_addr    (chroma_p1_addr),
    .tile_p0_luma      (tile_p0_luma),
    .tile_p0_chroma    (tile_p0_chroma),
    .tile_p1_luma      (tile_p1_luma),
    .tile_p1_chroma    (tile_p1_chroma),
    .block_lines       (block_lines),
    .late_valid        (rec_late.valid),
    .late_column       (rec_late.column),
    .late_half         (ctx_late.half),
    .late_width        (ctx_late.width),
    .late_x0           (rec_late.x0),
    .late_x0_ring      (rec_late.x0_ring),
    .late_row          (rec_late.row),
    .late_mode         (ctx_late.mode),
    .result_valid      (result_valid),
    .result_vector     (result_vector),
    .result_sad        (result_sad),
    .win_p0_busy       (feed_p0_busy),
    .win_p0_busy_next  (feed_p0_busy_next),
    .win_p0_en         (feed_p0_en),
    .win_p0_addr       (feed_p0_addr),
    .win_p0_word       (feed_p0_word),
    .win_p0_data       (win_p0_data),
    .lane_start        (rec_lane.valid && phase == 4'd0),
    .lane_block_valid  (rec_lane.valid),
    .lane_column       (rec_lane.column),
    .lane_tile_half    (ctx_lane.half),
    .lane_x0           (rec_lane.x0),
    .lane_row          (rec_lane.row),
    .lane_mode         (ctx_lane.mode),
    .lane_parity       (ctx_lane.parity),
    .lane_width        (ctx_lane.width),
    .lane_buffer       (rec_lane.buffer),
    .lane_out_group    (rec_lane.out_group),
    .lane_group_column (rec_lane.group_column),
    .lane_group_final  (rec_lane.group_final),
    .lane_params_in    (ctx_lane.params),
    .lane_valid        (lane_valid),
    .lane_tag          (lane_tag),
    .lane_mode_out     (lane_mode),
    .lane_parity_out   (lane_parity),
    .lane_x            (lane_x),
    .lane_width_out    (lane_width),
    .lane_usable       (lane_usable),
    .lane_above_luma   (lane_above_luma),
    .lane_below_luma   (lane_below_luma),
    .lane_above_chroma (lane_above_chroma),
    .lane_below_chroma (lane_below_chroma),
    .lane_q0_luma      (lane_q0_luma),
    .lane_q1_luma      (lane_q1_luma),
    .lane_q0_chroma    (lane_q0_chroma),
    .lane_q1_chroma    (lane_q1_chroma),
    .lane_phase        (lane_phase),
    .lane_block_sad    (lane_block_sad),
    .lane_params       (lane_params)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [1:0]             out_valid;
  logic [1:0][15:0]       out_tag;
  logic [1:0][7:0]        out_missing_luma;
  logic [1:0][7:0]        out_missing_chroma;
  logic [1:0][7:0]        out_field_luma;
  logic [1:0][7:0]        out_field_chroma;
  logic [1:0]             out_intra;

  if (LANES == 2) begin : g_lanes
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      mcdi_lane u_lane (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .in_valid           (lane_valid),
        .in_tag             (lane_tag),
        .in_mode            (lane_mode),
        .in_parity          (lane_parity),
        .in_x               (lane_x[lane]),
        .in_width           (lane_width),
        .in_usable          (lane_usable[lane]),
        .in_above_luma      (lane_above_luma[lane]),
        .in_below_luma      (lane_below_luma[lane]),
        .in_above_chroma    (lane_above_chroma[lane]),
        .in_below_chroma    (lane_below_chroma[lane]),
        .in_q0_luma         (lane_q0_luma[lane]),
        .in_q1_luma         (lane_q1_luma[lane]),
        .in_q0_chroma       (lane_q0_chroma[lane]),
        .in_q1_chroma       (lane_q1_chroma[lane]),
        .in_phase           (lane_phase),
        .in_block_sad       (lane_block_sad),
        .in_params          (lane_params),
        .out_valid          (out_valid[lane]),
        .out_tag            (out_tag[lane]),
        .out_missing_luma   (out_missing_luma[lane]),
        .out_missing_chroma (out_missing_chroma[lane]),
        .out_field_luma     (out_field_luma[lane]),
        .out_field_chroma   (out_field_chroma[lane]),
        .out_intra          (out_intra[lane])
      );
    end
  end else begin : g_lanes_unsupported
    // The block slot, the feed and the output packing are built for two
    // lanes, so no other count elaborates into working logic
    assign out_valid          = '0;
    assign out_tag            = '0;
    assign out_missing_luma   = '0;
    assign out_missing_chroma = '0;
    assign out_field_luma     = '0;
    assign out_field_chroma   = '0;
    assign out_intra          = '0;

    always_comb begin
      assert (LANES == 2);
    end
  end

  // ==========================================================================
  // Output buffer and groups
  // ==========================================================================

  logic group_done;
  logic [1:0] group_done_index;

  mcdi_outbuf u_outbuf (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .lane_valid           (out_valid[0]),
    .lane_tag             (out_tag[0]),
    .lane0_missing_luma   (out_missing_luma[0]),
    .lane0_missing_chroma (out_missing_chroma[0]),
    .lane0_field_luma     (out_field_luma[0]),
    .lane0_field_chroma   (out_field_chroma[0]),
    .lane1_missing_luma   (out_missing_luma[1]),
    .lane1_missing_chroma (out_missing_chroma[1]),
    .lane1_field_luma     (out_field_luma[1]),
    .lane1_field_chroma   (out_field_chroma[1]),
    .group_done           (group_done),
    .group_done_index     (group_done_index),
    .outrd_en             (outrd_en),
    .outrd_addr           (outrd_addr),
    .outrd_luma           (outrd_luma),
    .outrd_chroma         (outrd_chroma)
  );

  // Group descriptions, one a quarter, written when the group is started
  logic [3:0][10:0] group_x;
  logic [3:0][2:0]  group_blocks;
  logic [3:0]       group_two_rows;
  logic [3:0][10:0] group_line;

  always_ff @(posedge clk) begin
    if (admit && group_start) begin
      group_x[next_out_group]        <= admit_x0;
      group_blocks[next_out_group]   <= (ctx_admit.tile_cols - next_column > 4'd4) ? 3'd4
                                        : 3'(ctx_admit.tile_cols - next_column);
      group_two_rows[next_out_group] <= ctx_admit.two_rows;
      group_line[next_out_group]     <= ctx_admit.line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_busy <= '0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        if (admit && group_start && next_out_group == 2'(group)) begin
          out_busy[group] <= 1'b1;
        end else if (outgrp_free && outgrp_free_half == 2'(group)) begin
          out_busy[group] <= 1'b0;
        end
      end
    end
  end

  // At most four groups wait, one a quarter, and they complete in the order
  // in which the quarters were given out
  logic [3:0] group_queue;
  logic [1:0] next_done_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outgrp_valid <= 1'b0;
      outgrp_half  <= '0;
      group_queue  <= '0;
    end else begin
      if (group_done) begin
        group_queue[group_done_index] <= 1'b1;
      end
      if (!outgrp_valid || outgrp_ready) begin
        if (group_queue[next_done_group]) begin
          outgrp_valid <= 1'b1;
          outgrp_half  <= next_done_group;
          group_queue[next_done_group] <= 1'b0;
        end else begin
          outgrp_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_done_group <= '0;
    end else if ((!outgrp_valid || outgrp_ready) && group_queue[next_done_group]) begin
      next_done_group <= next_done_group + 2'd1;
    end
  end

  assign outgrp_x        = group_x[outgrp_half];
  assign outgrp_blocks   = group_blocks[outgrp_half];
  assign outgrp_two_rows = group_two_rows[outgrp_half];
  assign outgrp_line     = group_line[outgrp_half];

  // ==========================================================================
  // Vectors out
  // ==========================================================================

  // Four entries; every admitted block holds a credit until it leaves
  typedef struct packed {
    logic [7:0]  bx;
    logic [7:0]  by;
    logic [15:0] vector;
    logic [15:0] sad0;
  } vec_entry_t;

  vec_entry_t [3:0] vec_fifo;
  logic [1:0]       vec_write;
  logic [1:0]       vec_read;
  logic [2:0]       vec_count;
  logic             vec_push;
  logic             vec_pop;

  assign vec_push       = result_valid && rec_late.valid;
  assign vec_pop        = vec_out_valid && vec_out_ready;
  assign vec_out_valid  = vec_count != 3'd0;
  assign vec_out_bx     = vec_fifo[vec_read].bx;
  assign vec_out_by     = vec_fifo[vec_read].by;
  assign vec_out_vector = vec_fifo[vec_read].vector;
  assign vec_out_sad0   = vec_fifo[vec_read].sad0;

  always_ff @(posedge clk) begin
    if (vec_push) begin
      vec_fifo[vec_write] <= '{bx: rec_late.bx, by: rec_late.by, vector: result_vector, sad0: result_sad0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_write   <= '0;
      vec_read    <= '0;
      vec_count   <= '0;
      vec_credits <= 3'd4;
    end else begin
      vec_write   <= vec_write + 2'(vec_push);
      vec_read    <= vec_read + 2'(vec_pop);
      vec_count   <= vec_count + 3'(vec_push) - 3'(vec_pop);
      vec_credits <= vec_credits - 3'(admit) + 3'(vec_pop);
    end
  end

endmodule
