// ----------------------------------------------------------------------------
// mcdi_estimator.sv: block-recursive motion estimator
// ----------------------------------------------------------------------------

module mcdi_estimator (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [3:0]            phase,

  // Block in preparation
  input  logic                  prep_valid,
  input  logic [10:0]           prep_x0,
  input  logic [7:0]            prep_x0_ring,
  input  logic [7:0]            prep_bx,
  input  logic [7:0]            prep_by,
  input  logic                  prep_row,
  input  logic                  prep_parity,
  input  logic [1:0]            prep_mode,
  input  logic                  prep_temporal_valid,
  input  logic [10:0]           prep_width,
  input  logic [7:0]            prep_block_cols,
  input  logic [7:0]            prep_block_rows,

  // Block in its estimation slot
  input  logic                  est_valid,
  input  logic                  est_row,
  input  logic                  est_parity,
  input  logic [1:0]            est_mode,
  input  logic [1:0]            est_buffer,
  input  mcdi_pkg::proc_params_t est_params,

  // Block one slot later
  input  logic                  late_valid,
  input  logic                  late_row,
  input  logic [1:0]            late_mode,

  // Vector rows
  output logic                  above_rd_en,
  output logic [7:0]            above_rd_addr,
  input  logic [15:0]           above_data,
  output logic [1:0]            temporal_rd_en,
  output logic [1:0][7:0]       temporal_rd_addr,
  input  logic [1:0][31:0]      temporal_data,

  // Window reads
  output logic [7:0]            win_p1_en,
  output logic [7:0][7:0]       win_p1_addr,
  output logic [9:0]            win_p1_word,
  input  logic [7:0][31:0]      win_p1_data,
  output logic                  win_p0_busy,
  output logic                  win_p0_busy_next,
  output logic [7:0]            win_p0_en,
  output logic [7:0][7:0]       win_p0_addr,
  output logic [9:0]            win_p0_word,
  input  logic [7:0][31:0]      win_p0_data,

  // Current-field lines of the line buffers
  input  logic [2:0][4:0][63:0] block_lines,

  // Winner, at phase 9 of the slot after estimation
  output logic                  result_valid,
  output logic [15:0]           result_vector,
  output logic [15:0]           result_sad,
  output logic [15:0]           result_sad0
);

  import mcdi_pkg::*;

  localparam int CANDS = 6;

  localparam logic [2:0] CAND_ZERO     = 3'd0;
  localparam logic [2:0] CAND_LEFT     = 3'd1;
  localparam logic [2:0] CAND_ABOVE    = 3'd2;
  localparam logic [2:0] CAND_TEMPORAL = 3'd3;
  localparam logic [2:0] CAND_DIAGONAL = 3'd4;
  localparam logic [2:0] CAND_UPDATE   = 3'd5;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic est_clk;

  mcdi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  // --------------------------------------------------------------------------
  // Vector reads in the preparation slot
  // --------------------------------------------------------------------------

  logic       prep_video;
  logic [7:0] diagonal_bx;
  logic [7:0] diagonal_by;

  assign prep_video = prep_valid && prep_mode == MODE_VIDEO;

  always_ff @(posedge est_clk) begin
    diagonal_bx <= (prep_bx + 8'd1 < prep_block_cols) ? prep_bx + 8'd1 : prep_bx;
    diagonal_by <= (prep_by + 8'd1 < prep_block_rows) ? prep_by + 8'd1 : prep_by;
  end

  // Temporal at phase 0, diagonal at phase 2, both on port 1
  always_comb begin
    temporal_rd_en      = '0;
    temporal_rd_addr[0] = '0;
    temporal_rd_addr[1] = '0;
    if (prep_video && prep_temporal_valid && phase == 4'd0) begin
      temporal_rd_en[prep_by[0]]   = 1'b1;
      temporal_rd_addr[prep_by[0]] = {prep_by[1], prep_bx[7:1]};
    end
    if (prep_video && prep_temporal_valid && phase == 4'd2) begin
      temporal_rd_en[diagonal_by[0]]   = 1'b1;
      temporal_rd_addr[diagonal_by[0]] = {diagonal_by[1], diagonal_bx[7:1]};
    end
  end

  assign above_rd_en   = prep_video && !prep_row && prep_by != 8'd0 && phase == 4'd0;
  assign above_rd_addr = prep_bx;

  logic [15:0] raw_temporal;
  logic [15:0] raw_diagonal;
  logic [15:0] raw_above;

  always_ff @(posedge est_clk) begin
    if (phase == 4'd2) begin
      raw_temporal <= prep_bx[0] ? temporal_data[prep_by[0]][31:16] : temporal_data[prep_by[0]][15:0];
      raw_above    <= above_data;
    end
    if (phase == 4'd4) begin
      raw_diagonal <= diagonal_bx[0] ? temporal_data[diagonal_by[0]][31:16]
                                     : temporal_data[diagonal_by[0]][15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Raw candidates
  // --------------------------------------------------------------------------

  logic [1:0][15:0]         row_winner;
  logic [CANDS-1:0][15:0]   raw_vector;
  logic [CANDS-1:0][15:0]   raw_vector_q;
  logic [15:0]              left_vector;
  logic [15:0]              update_step;
  logic [7:0]               update_index;

  assign update_index = prep_bx + 8'd3 * prep_by;

  always_ff @(posedge est_clk) begin
    left_vector <= (prep_bx == 8'd0) ? 16'd0 : row_winner[prep_row];
  end

  // Update table U, (vy, vx) an entry
  always_ff @(posedge est_clk) begin
    case (update_index[2:0])
      3'd0:    update_step <= {8'sd0, 8'sd1};
      3'd1:    update_step <= {8'sd0, -8'sd1};
      3'd2:    update_step <= {8'sd1, 8'sd0};
      3'd3:    update_step <= {-8'sd1, 8'sd0};
      3'd4:    update_step <= {8'sd0, 8'sd3};
      3'd5:    update_step <= {8'sd0, -8'sd3};
      3'd6:    update_step <= {8'sd2, 8'sd0};
      default: update_step <= {-8'sd2, 8'sd0};
    endcase
  end

  always_comb begin
    raw_vector = '0;
    if (prep_mode == MODE_VIDEO) begin
      raw_vector[CAND_LEFT]     = left_vector;
      raw_vector[CAND_ABOVE]    = (prep_by == 8'd0) ? 16'd0 : raw_above;
      raw_vector[CAND_TEMPORAL] = prep_temporal_valid ? raw_temporal : 16'd0;
      raw_vector[CAND_DIAGONAL] = prep_temporal_valid ? raw_diagonal : 16'd0;
      raw_vector[CAND_UPDATE]   = {left_vector[15:8] + update_step[15:8], left_vector[7:0] + update_step[7:0]};
    end
  end

  always_ff @(posedge est_clk) begin
    raw_vector_q <= raw_vector;
  end

  // Horizontal limits: vx from max(-48, 2 x0 + 16 - 2W) to min(48, 2 x0)
  logic signed [13:0] right_limit;
  logic signed [7:0]  limit_low;
  logic signed [7:0]  limit_high;

  always_ff @(posedge est_clk) begin
    right_limit <= signed'({2'b0, prep_x0, 1'b0}) + 14'sd16 - signed'({2'b0, prep_width, 1'b0});
  end

  always_ff @(posedge est_clk) begin
    limit_low  <= (right_limit < -14'sd48) ? -8'sd48 : 8'(right_limit);
    limit_high <= (prep_x0 > 11'd24) ? 8'sd48 : 8'({prep_x0[6:0], 1'b0});
  end

  // --------------------------------------------------------------------------
  // Clamp and read geometry, three cycles after the raw vector
  // --------------------------------------------------------------------------

  logic [CANDS-1:0][7:0]      cand_vx;
  logic [CANDS-1:0][7:0]      cand_vy;
  logic [CANDS-1:0][7:0][7:0] cand_addr;
  logic [CANDS-1:0][7:0]      cand_mask;
  logic [CANDS-1:0][3:0]      cand_align;
  logic [CANDS-1:0]           cand_frac_x;
  logic [CANDS-1:0]           cand_frac_y;
  logic [CANDS-1:0]           cand_swap;
  logic [CANDS-1:0][9:0]      cand_word;

  for (genvar c = 0; c < CANDS; c++) begin : g_cand
    mcdi_est_candidate u_candidate (
      .clk        (est_clk),
      .raw_vx     (raw_vector_q[c][7:0]),
      .raw_vy     (raw_vector_q[c][15:8]),
      .limit_low  (limit_low),
      .limit_high (limit_high),
      .x0         (prep_x0),
      .x0_ring    (prep_x0_ring),
      .row        (prep_row),
      .parity     (prep_parity),
      .vx         (cand_vx[c]),
      .vy         (cand_vy[c]),
      .addr       (cand_addr[c]),
      .bank_mask  (cand_mask[c]),
      .align      (cand_align[c]),
      .frac_x     (cand_frac_x[c]),
      .frac_y     (cand_frac_y[c]),
      .swap       (cand_swap[c]),
      .word       (cand_word[c])
    );
  end

  // --------------------------------------------------------------------------
  // Candidates of the block in its estimation slot
  // --------------------------------------------------------------------------

  logic [CANDS-1:0][7:0]      est_vx;
  logic [CANDS-1:0][7:0]      est_vy;
  logic [CANDS-1:0][7:0][7:0] est_addr;
  logic [CANDS-1:0][7:0]      est_mask;
  logic [CANDS-1:0][3:0]      est_align;
  logic [CANDS-1:0]           est_frac_x;
  logic [CANDS-1:0]           est_frac_y;
  logic [CANDS-1:0]           est_swap;
  logic [CANDS-1:0][9:0]      est_word;

  always_ff @(posedge est_clk) begin
    if (phase == 4'd15) begin
      est_vx     <= cand_vx;
      est_vy     <= cand_vy;
      est_addr   <= cand_addr;
      est_mask   <= cand_mask;
      est_align  <= cand_align;
      est_frac_x <= cand_frac_x;
      est_frac_y <= cand_frac_y;
      est_swap   <= cand_swap;
      est_word   <= cand_word;
    end
  end

  logic est_video;
  logic est_active;

  assign est_video  = est_valid && est_mode == MODE_VIDEO;
  assign est_active = est_valid && est_mode != MODE_INTRA;

  function automatic logic [8:0] penalty_of(input logic [2:0] cand, input proc_params_t params,
                                            input logic video);
    logic [7:0] penalty;
    case (cand)
      CAND_ZERO:                 penalty = params.pen_zero;
      CAND_LEFT, CAND_ABOVE:     penalty = params.pen_spatial;
      CAND_TEMPORAL, CAND_DIAGONAL: penalty = params.pen_temporal;
      default:                   penalty = params.pen_update;
    endcase
    return {video, penalty};
  endfunction

  // --------------------------------------------------------------------------
  // Port-1 reads: zero, temporal, diagonal, left, update, three each
  // --------------------------------------------------------------------------

  function automatic logic [2:0] read_cand(input logic [3:0] slot_phase);
    case (slot_phase)
      4'd0, 4'd1, 4'd2:    return CAND_ZERO;
      4'd3, 4'd4, 4'd5:    return CAND_TEMPORAL;
      4'd6, 4'd7, 4'd8:    return CAND_DIAGONAL;
      4'd9, 4'd10, 4'd11:  return CAND_LEFT;
      default:             return CAND_UPDATE;
    endcase
  endfunction

  function automatic logic [1:0] read_step(input logic [3:0] slot_phase);
    case (slot_phase)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12:  return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: return 2'd1;
      default:                        return 2'd2;
    endcase
  endfunction

  logic [2:0] p1_cand;
  logic [1:0] p1_step;
  logic       p1_slot;
  logic       p1_read;

  assign p1_cand = read_cand(phase);
  assign p1_step = read_step(phase);

  // A step-2 read is needed only with a vertical fraction, and then only its
  // first line
  assign p1_slot = est_active && phase != 4'd15;
  assign p1_read = p1_slot && (est_video || p1_cand == CAND_ZERO)
                   && (p1_step != 2'd2 || est_frac_y[p1_cand]);

  // The bank addresses are registered a cycle ahead; at phase 15 they come
  // from the block that is about to enter its slot
  logic [2:0]      next_cand;
  logic [1:0]      next_step;
  logic [7:0][7:0] source_addr;
  logic [7:0]      source_mask;
  logic            source_frac_y;
  logic            source_swap;
  logic [9:0]      source_word;
  logic            next_read;

  always_ff @(posedge est_clk) begin
    next_cand <= read_cand(phase + 4'd2);
    next_step <= read_step(phase + 4'd2);
  end

  always_comb begin
    if (phase == 4'd15) begin
      source_addr   = cand_addr[next_cand];
      source_mask   = cand_mask[next_cand];
      source_frac_y = cand_frac_y[next_cand];
      source_swap   = cand_swap[next_cand];
      source_word   = cand_word[next_cand];
      next_read     = prep_valid && prep_mode != MODE_INTRA;
    end else begin
      source_addr   = est_addr[next_cand];
      source_mask   = est_mask[next_cand];
      source_frac_y = est_frac_y[next_cand];
      source_swap   = est_swap[next_cand];
      source_word   = est_word[next_cand];
      next_read     = est_active && phase != 4'd14 && (est_video || next_cand == CAND_ZERO);
    end
  end

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_p1_en <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        win_p1_en[bank] <= next_read && source_mask[bank]
                           && (next_step != 2'd2 || (source_frac_y && (bank >> 2) == source_swap));
      end
    end
  end

  always_ff @(posedge est_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      win_p1_addr[bank] <= source_addr[bank] + 8'(20 * next_step);
    end
    win_p1_word <= source_word;
  end

  // --------------------------------------------------------------------------
  // Above-candidate addresses for the next block
  // --------------------------------------------------------------------------

  // Block (1, j) follows block (0, j) in the next slot, so each candidate of
  // this block is held as the next block's above candidate, four lines
  // (two line pairs, 40 words) lower in every bank.
  logic [CANDS-1:0][15:0]     next_vector;
  logic [CANDS-1:0][7:0][7:0] next_addr;
  logic [CANDS-1:0][7:0]      next_mask;
  logic [CANDS-1:0][3:0]      next_align;
  logic [CANDS-1:0]           next_frac_x;
  logic [CANDS-1:0]           next_frac_y;
  logic [CANDS-1:0]           next_swap;
  logic [CANDS-1:0][9:0]      next_word;

  // The above candidate of a block (1, j) is the previous block's winner,
  // held at phase 8
  logic [15:0] held_vector;

  always_ff @(posedge est_clk) begin
    if (phase == 4'd9) begin
      for (int c = 0; c < CANDS; c++) begin
        next_vector[c] <= (c == CAND_ABOVE && est_row) ? held_vector : {est_vy[c], est_vx[c]};
        for (int bank = 0; bank < 8; bank++) begin
          next_addr[c][bank] <= est_addr[c][bank] + 8'd40;
        end
      end
      next_mask   <= est_mask;
      next_align  <= est_align;
      next_frac_x <= est_frac_x;
      next_frac_y <= est_frac_y;
      next_swap   <= est_swap;
      next_word   <= est_word;
    end
  end

  // --------------------------------------------------------------------------
  // Port-0 reads of the above candidate, phases 8 to 10
  // --------------------------------------------------------------------------

  logic [2:0]            winner_index;
  logic                  dependent;
  logic [7:0][7:0]       above_addr;
  logic [7:0]            above_mask;
  logic [3:0]            above_align;
  logic                  above_frac_x;
  logic                  above_frac_y;
  logic                  above_swap;
  logic [9:0]            above_word;
  logic [2:1][7:0][7:0]  held_addr;
  logic [7:0]            held_mask;
  logic [3:0]            held_align;
  logic                  held_frac_x;
  logic                  held_frac_y;
  logic                  held_swap;
  logic [9:0]            held_word;
  logic                  p0_slot;
  logic                  p0_read;
  logic [1:0]            p0_step;

  // The winner index of the previous block selects among its six held
  // addresses at the bank pins (first cycle of the three-cycle loop)
  assign dependent = est_row;

  always_comb begin
    if (dependent) begin
      above_addr   = next_addr[winner_index];
      above_mask   = next_mask[winner_index];
      above_align  = next_align[winner_index];
      above_frac_x = next_frac_x[winner_index];
      above_frac_y = next_frac_y[winner_index];
      above_swap   = next_swap[winner_index];
      above_word   = next_word[winner_index];
    end else begin
      above_addr   = est_addr[CAND_ABOVE];
      above_mask   = est_mask[CAND_ABOVE];
      above_align  = est_align[CAND_ABOVE];
      above_frac_x = est_frac_x[CAND_ABOVE];
      above_frac_y = est_frac_y[CAND_ABOVE];
      above_swap   = est_swap[CAND_ABOVE];
      above_word   = est_word[CAND_ABOVE];
    end
  end

  always_ff @(posedge est_clk) begin
    if (phase == 4'd8) begin
      held_vector <= dependent ? next_vector[winner_index] : {est_vy[CAND_ABOVE], est_vx[CAND_ABOVE]};
      // Steps 1 and 2 are summed here, so their reads take a register
      for (int step = 1; step < 3; step++) begin
        for (int bank = 0; bank < 8; bank++) begin
          held_addr[step][bank] <= above_addr[bank] + 8'(20 * step);
        end
      end
      held_mask   <= above_mask;
      held_align  <= above_align;
      held_frac_x <= above_frac_x;
      held_frac_y <= above_frac_y;
      held_swap   <= above_swap;
      held_word   <= above_word;
    end
  end

  // Slot, step and first cycle of the port-0 reads are decoded a phase
  // early on the free-running clock, so the bank address selects leave
  // flops. The block changes only at phase 0, away from phases 8 to 10.
  logic p0_first;

  assign win_p0_busy_next = est_video && phase >= 4'd7 && phase <= 4'd9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_slot  <= 1'b0;
      p0_first <= 1'b0;
      p0_step  <= '0;
    end else begin
      p0_slot  <= win_p0_busy_next;
      p0_first <= phase == 4'd7;
      p0_step  <= 2'(phase - 4'd7);
    end
  end

  assign win_p0_busy = p0_slot;

  always_comb begin
    if (p0_first) begin
      p0_read = p0_slot;
      for (int bank = 0; bank < 8; bank++) begin
        win_p0_addr[bank] = above_addr[bank];
        win_p0_en[bank]   = p0_read && above_mask[bank];
      end
      win_p0_word = above_word;
    end else begin
      p0_read = p0_slot && (p0_step != 2'd2 || held_frac_y);
      for (int bank = 0; bank < 8; bank++) begin
        win_p0_addr[bank] = p0_step[1] ? held_addr[2][bank] : held_addr[1][bank];
        win_p0_en[bank]   = p0_read && held_mask[bank]
                            && (p0_step != 2'd2 || (bank >> 2) == held_swap);
      end
      win_p0_word = held_word;
    end
  end

  // --------------------------------------------------------------------------
  // SAD streams
  // --------------------------------------------------------------------------

  logic        p1_sad_valid;
  logic [2:0]  p1_sad_cand;
  logic [12:0] p1_sad_value;
  logic [13:0] p1_sad_cost;
  logic        p1_sad_video;
  logic        p1_transport_first;
  logic        p0_sad_valid;
  logic [2:0]  p0_sad_cand;
  logic [12:0] p0_sad_value;
  logic [13:0] p0_sad_cost;
  logic        p0_sad_video;
  logic        p0_transport_first;

  mcdi_est_sad u_sad_p1 (
    .clk             (est_clk),
    .rst_n           (rst_n),
    .issue_slot      (p1_slot),
    .issue_read      (p1_read),
    .issue_cand      (p1_cand),
    .issue_step      (p1_step),
    .issue_buffer    (est_buffer),
    .issue_parity    (est_parity),
    .issue_align     (est_align[p1_cand]),
    .issue_frac_x    (est_frac_x[p1_cand]),
    .issue_frac_y    (est_frac_y[p1_cand]),
    .issue_swap      (est_swap[p1_cand]),
    .issue_extra     (penalty_of(p1_cand, est_params, est_video)),
    .window_data     (win_p1_data),
    .block_lines     (block_lines),
    .sad_valid       (p1_sad_valid),
    .sad_cand        (p1_sad_cand),
    .sad_value       (p1_sad_value),
    .sad_cost        (p1_sad_cost),
    .sad_video       (p1_sad_video),
    .transport_first (p1_transport_first)
  );

  mcdi_est_sad u_sad_p0 (
    .clk             (est_clk),
    .rst_n           (rst_n),
    .issue_slot      (p0_slot),
    .issue_read      (p0_read),
    .issue_cand      (CAND_ABOVE),
    .issue_step      (p0_step),
    .issue_buffer    (est_buffer),
    .issue_parity    (est_parity),
    .issue_align     (p0_first ? above_align : held_align),
    .issue_frac_x    (p0_first ? above_frac_x : held_frac_x),
    .issue_frac_y    (p0_first ? above_frac_y : held_frac_y),
    .issue_swap      (p0_first ? above_swap : held_swap),
    .issue_extra     (penalty_of(CAND_ABOVE, est_params, est_video)),
    .window_data     (win_p0_data),
    .block_lines     (block_lines),
    .sad_valid       (p0_sad_valid),
    .sad_cand        (p0_sad_cand),
    .sad_value       (p0_sad_value),
    .sad_cost        (p0_sad_cost),
    .sad_video       (p0_sad_video),
    .transport_first (p0_transport_first)
  );

  // --------------------------------------------------------------------------
  // Costs and winner
  // --------------------------------------------------------------------------

  // Costs arrive one a cycle in the order zero, temporal, diagonal, above,
  // left, update, so one comparison a cycle finds the winner by cycle 23.
  logic        cost_valid;
  logic [2:0]  cost_cand;
  logic [13:0] cost_value;
  logic [12:0] cost_sad;
  logic        cost_video;
  logic [13:0] best_cost;
  logic [12:0] best_sad;
  logic [12:0] zero_sad;
  logic        better;
  logic        take;

  assign cost_valid = p1_sad_valid || p0_sad_valid;
  assign cost_cand  = p0_sad_valid ? p0_sad_cand  : p1_sad_cand;
  assign cost_value = p0_sad_valid ? p0_sad_cost  : p1_sad_cost;
  assign cost_sad   = p0_sad_valid ? p0_sad_value : p1_sad_value;
  assign cost_video = p0_sad_valid ? p0_sad_video : p1_sad_video;

  assign better = cost_value < best_cost || (cost_value == best_cost && cost_cand < winner_index);
  assign take   = cost_valid && (cost_cand == CAND_ZERO || (cost_video && better));

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_index <= '0;
    end else if (take) begin
      winner_index <= cost_cand;
    end
  end

  always_ff @(posedge est_clk) begin
    if (take) begin
      best_cost <= cost_value;
      best_sad  <= cost_sad;
    end
    if (cost_valid && cost_cand == CAND_ZERO) begin
      zero_sad <= cost_sad;
    end
  end

  // --------------------------------------------------------------------------
  // Result and row winners
  // --------------------------------------------------------------------------

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= late_valid && phase == 4'd8;
    end
  end

  always_ff @(posedge est_clk) begin
    if (late_valid && phase == 4'd8) begin
      case (late_mode)
        MODE_VIDEO: begin
          result_vector <= next_vector[winner_index];
          result_sad    <= 16'(best_sad);
          result_sad0   <= 16'(zero_sad);
        end
        MODE_FILM: begin
          result_vector <= '0;
          result_sad    <= 16'(zero_sad);
          result_sad0   <= 16'(zero_sad);
        end
        default: begin
          result_vector <= '0;
          result_sad    <= '0;
          result_sad0   <= '0;
        end
      endcase
    end
  end

  // The row winner is written in the cycle of the result, one cycle ahead
  // of result_vector, so that the left and update candidates of the block
  // two slots on settle by phase 14
  always_ff @(posedge est_clk) begin
    if (late_valid && phase == 4'd8) begin
      row_winner[late_row] <= (late_mode == MODE_VIDEO) ? next_vector[winner_index] : 16'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // From the winner register to the first window word of the dependent
  // above candidate in its transport register: three cycles
  logic       loop_start;
  logic [2:0] loop_delay;

  assign loop_start = est_video && dependent && phase == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_delay <= '0;
    end else begin
      loop_delay <= {loop_delay[1:0], loop_start};
    end
  end

  always @(posedge clk) begin
    if (rst_n && loop_delay[2]) begin
      assert (p0_transport_first);
    end
  end

  // The winner register is settled while it selects the addresses, and
  // the two SAD streams never finish in the same cycle
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(phase >= 4'd8 && phase <= 4'd10 && cost_valid));
      assert (!(p1_sad_valid && p0_sad_valid));
    end
  end

endmodule
