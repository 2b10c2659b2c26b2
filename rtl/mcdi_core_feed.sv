// ----------------------------------------------------------------------------
// mcdi_core_feed.sv: line buffers and lane input assembly
// ----------------------------------------------------------------------------

module mcdi_core_feed (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             phase,

  // Block in its estimation slot: tile buffer reads
  input  logic                   est_valid,
  input  logic [10:0]            est_x0,
  input  logic [3:0]             est_column,
  input  logic                   est_row,
  input  logic                   est_half,
  input  logic                   est_parity,
  input  logic [10:0]            est_width,
  input  logic [1:0]             est_buffer,
  output logic                   tile_p0_busy,
  output logic                   luma_p0_en,
  output logic [8:0]             luma_p0_addr,
  output logic                   luma_p1_en,
  output logic [8:0]             luma_p1_addr,
  output logic                   chroma_p0_en,
  output logic [8:0]             chroma_p0_addr,
  output logic                   chroma_p1_en,
  output logic [8:0]             chroma_p1_addr,
  input  logic [31:0]            tile_p0_luma,
  input  logic [31:0]            tile_p0_chroma,
  input  logic [31:0]            tile_p1_luma,
  input  logic [31:0]            tile_p1_chroma,
  output logic [2:0][4:0][63:0]  block_lines,

  // Block one slot later: its winner arrives at phase 9
  input  logic                   late_valid,
  input  logic [3:0]             late_column,
  input  logic                   late_half,
  input  logic [10:0]            late_width,
  input  logic [10:0]            late_x0,
  input  logic [7:0]             late_x0_ring,
  input  logic                   late_row,
  input  logic [1:0]             late_mode,
  input  logic                   result_valid,
  input  logic [15:0]            result_vector,
  input  logic [15:0]            result_sad,
  output logic                   win_p0_busy,
  output logic                   win_p0_busy_next,
  output logic [7:0]             win_p0_en,
  output logic [7:0][7:0]        win_p0_addr,
  output logic [9:0]             win_p0_word,
  input  logic [7:0][31:0]       win_p0_data,

  // Block two slots later: lane inputs
  input  logic                   lane_start,
  input  logic                   lane_block_valid,
  input  logic [3:0]             lane_column,
  input  logic                   lane_tile_half,
  input  logic [10:0]            lane_x0,
  input  logic                   lane_row,
  input  logic [1:0]             lane_mode,
  input  logic                   lane_parity,
  input  logic [10:0]            lane_width,
  input  logic [1:0]             lane_buffer,
  input  logic [1:0]             lane_out_group,
  input  logic [1:0]             lane_group_column,
  input  logic                   lane_group_final,
  input  mcdi_pkg::proc_params_t lane_params_in,
  output logic                   lane_valid,
  output logic [15:0]            lane_tag,
  output logic [1:0]             lane_mode_out,
  output logic                   lane_parity_out,
  output logic [1:0][10:0]       lane_x,
  output logic [10:0]            lane_width_out,
  output logic [1:0][3:1]        lane_usable,
  output logic [1:0][55:0]       lane_above_luma,
  output logic [1:0][55:0]       lane_below_luma,
  output logic [1:0][23:0]       lane_above_chroma,
  output logic [1:0][23:0]       lane_below_chroma,
  output logic [1:0][7:0]        lane_q0_luma,
  output logic [1:0][7:0]        lane_q1_luma,
  output logic [1:0][7:0]        lane_q0_chroma,
  output logic [1:0][7:0]        lane_q1_chroma,
  output logic                   lane_phase,
  output logic [15:0]            lane_block_sad,
  output mcdi_pkg::proc_params_t lane_params
);

  import mcdi_pkg::*;

  // ==========================================================================
  // Tile buffer reads
  // ==========================================================================

  // A block uses tile lines 4r to 4r + 4 and word columns 2j + 1 to 2j + 4
  // (pixels x0 - 4 to x0 + 11). Luma is read in the estimation slot into
  // one of three line buffers, words 1 and 2 of the block's own field lines
  // first, for the estimator. Chroma is only needed by the lanes and is read
  // into a single buffer just before each line is due (lines 0 to 2 from
  // phase 3 of the next slot, line 4 from phase 15, line 3 on port 0 at
  // phases 0 to 3 of the slot after), each line landing after the previous
  // block's last use of it.
  function automatic logic word_in_field(input logic [1:0] word, input logic [10:0] x0,
                                         input logic [10:0] width);
    if (word == 2'd0) begin
      return x0 != 11'd0;
    end
    if (word == 2'd3) begin
      return x0 + 11'd8 < width;
    end
    return 1'b1;
  endfunction

  // Half h, tile line t, word column w at 256 h + 28 t + w. The part that
  // follows from the phase is registered a cycle ahead, and the block adds
  // 112 r + 2 j.
  function automatic logic [7:0] line_offset(input logic [2:0] line, input logic [1:0] word);
    return 8'(28 * line) + 8'(word) + 8'd1;
  endfunction

  function automatic logic [8:0] tile_address(input logic half, input logic row,
                                              input logic [3:0] column, input logic [7:0] offset);
    return {half, 8'(row ? 8'd112 : 8'd0) + 8'({column, 1'b0}) + offset};
  endfunction

  // --------------------------------------------------------------------------
  // Read schedule
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0] line;
    logic [1:0] word;
  } tile_word_t;

  typedef struct packed {
    logic            early;
    logic [1:0]      quarter;
    logic [1:0][2:0] luma0_line;
    logic [1:0][2:0] luma1_line;
    logic [1:0][1:0] luma1_word;
    logic [1:0][7:0] luma0_offset;
    logic [1:0][7:0] luma1_offset;
    logic            chroma1_late;
    logic [2:0]      chroma1_line;
    logic [1:0]      chroma1_word;
    logic [7:0]      chroma1_offset;
    logic [7:0]      chroma0_offset;
  } read_schedule_t;

  // Luma port 1 after the first four phases, by field parity
  function automatic tile_word_t luma1_read(input logic [3:0] slot_phase, input logic parity);
    logic [3:0] rest;
    tile_word_t read;
    rest = slot_phase - 4'd4;
    if (slot_phase < 4'd4) begin
      read.line = 3'(slot_phase[1:0]) + 3'(parity);
      read.word = 2'd2;
    end else if (!parity) begin
      read.line = (rest < 4'd8) ? 3'(rest[3:1]) : 3'd4;
      read.word = (rest < 4'd8) ? (rest[0] ? 2'd3 : 2'd0) : rest[1:0];
    end else if (rest < 4'd4) begin
      read.line = 3'd0;
      read.word = rest[1:0];
    end else begin
      read.line = 3'(rest[3:1] - 3'd1);
      read.word = rest[0] ? 2'd3 : 2'd0;
    end
    return read;
  endfunction

  function automatic read_schedule_t read_schedule(input logic [3:0] slot_phase);
    read_schedule_t schedule;
    logic [3:0]     chroma_rest;
    tile_word_t     luma1;
    schedule.early   = slot_phase < 4'd4;
    schedule.quarter = slot_phase[1:0];
    for (int parity = 0; parity < 2; parity++) begin
      luma1                          = luma1_read(slot_phase, 1'(parity));
      schedule.luma0_line[parity]    = 3'(slot_phase[1:0]) + 3'(parity);
      schedule.luma1_line[parity]    = luma1.line;
      schedule.luma1_word[parity]    = luma1.word;
      schedule.luma0_offset[parity]  = line_offset(schedule.luma0_line[parity], 2'd1);
      schedule.luma1_offset[parity]  = line_offset(luma1.line, luma1.word);
    end
    chroma_rest           = slot_phase - 4'd3;
    schedule.chroma1_late = slot_phase >= 4'd3;
    if (slot_phase >= 4'd3 && slot_phase <= 4'd14) begin
      schedule.chroma1_line = 3'(chroma_rest[3:2]);
      schedule.chroma1_word = chroma_rest[1:0];
    end else begin
      schedule.chroma1_line = 3'd4;
      schedule.chroma1_word = 2'(slot_phase + 4'd1);
    end
    schedule.chroma1_offset = line_offset(schedule.chroma1_line, schedule.chroma1_word);
    schedule.chroma0_offset = line_offset(3'd3, slot_phase[1:0]);
    return schedule;
  endfunction

  // The phase only counts up, so the schedule of the next phase is
  // registered now and the decode stays off the macro address paths. The
  // register has no reset. It is one phase ahead only in the first cycle
  // after reset, when no block is valid and every read it steers is off.
  read_schedule_t schedule;

  always_ff @(posedge clk) begin
    schedule <= read_schedule(phase + 4'd1);
  end

  // --------------------------------------------------------------------------
  // Luma reads
  // --------------------------------------------------------------------------

  logic [2:0] luma0_line;
  logic [1:0] luma0_word;
  logic [2:0] luma1_line;
  logic [1:0] luma1_word;
  logic       luma0_in_field;
  logic       luma1_in_field;

  assign luma0_line     = schedule.luma0_line[est_parity];
  assign luma0_word     = 2'd1;
  assign luma1_line     = schedule.luma1_line[est_parity];
  assign luma1_word     = schedule.luma1_word[est_parity];
  assign luma0_in_field = word_in_field(luma0_word, est_x0, est_width);
  assign luma1_in_field = word_in_field(luma1_word, est_x0, est_width);
  assign luma_p0_en     = est_valid && schedule.early && luma0_in_field;
  assign luma_p1_en     = est_valid && luma1_in_field;
  assign luma_p0_addr   = tile_address(est_half, est_row, est_column, schedule.luma0_offset[est_parity]);
  assign luma_p1_addr   = tile_address(est_half, est_row, est_column, schedule.luma1_offset[est_parity]);

  // --------------------------------------------------------------------------
  // Chroma reads
  // --------------------------------------------------------------------------

  logic       chroma1_late;
  logic       chroma1_valid;
  logic [2:0] chroma1_line;
  logic [1:0] chroma1_word;
  logic       chroma1_in_field;
  logic       chroma1_half;
  logic       chroma1_row;
  logic [3:0] chroma1_column;
  logic       chroma0_valid;
  logic       chroma0_in_field;

  assign chroma1_late     = schedule.chroma1_late;
  assign chroma1_line     = schedule.chroma1_line;
  assign chroma1_word     = schedule.chroma1_word;
  assign chroma1_valid    = chroma1_late ? late_valid : lane_block_valid;
  assign chroma1_half     = chroma1_late ? late_half : lane_tile_half;
  assign chroma1_row      = chroma1_late ? late_row : lane_row;
  assign chroma1_column   = chroma1_late ? late_column : lane_column;
  assign chroma1_in_field = chroma1_late ? word_in_field(chroma1_word, late_x0, late_width)
                                         : word_in_field(chroma1_word, lane_x0, lane_width);
  assign chroma_p1_en     = chroma1_valid && chroma1_in_field;
  assign chroma_p1_addr   = tile_address(chroma1_half, chroma1_row, chroma1_column, schedule.chroma1_offset);

  assign chroma0_valid    = lane_block_valid && schedule.early;
  assign chroma0_in_field = word_in_field(schedule.quarter, lane_x0, lane_width);
  assign chroma_p0_en     = chroma0_valid && chroma0_in_field;
  assign chroma_p0_addr   = tile_address(lane_tile_half, lane_row, lane_column, schedule.chroma0_offset);

  assign tile_p0_busy = schedule.early && (est_valid || lane_block_valid);

  // --------------------------------------------------------------------------
  // Landing, two cycles after each read
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       write;
    logic       in_field;
    logic [1:0] buffer;
    logic [2:0] line;
    logic [1:0] word;
  } landing_t;

  landing_t [3:0] land_issue;
  landing_t [3:0] land_wait;
  landing_t [3:0] land_now;

  assign land_issue[0] = '{write: est_valid && schedule.early, in_field: luma0_in_field, buffer: est_buffer,
                           line: luma0_line, word: luma0_word};
  assign land_issue[1] = '{write: est_valid, in_field: luma1_in_field, buffer: est_buffer,
                           line: luma1_line, word: luma1_word};
  assign land_issue[2] = '{write: chroma0_valid, in_field: chroma0_in_field, buffer: 2'd0,
                           line: 3'd3, word: schedule.quarter};
  assign land_issue[3] = '{write: chroma1_valid, in_field: chroma1_in_field, buffer: 2'd0,
                           line: chroma1_line, word: chroma1_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_wait <= '0;
      land_now  <= '0;
    end else begin
      land_wait <= land_issue;
      land_now  <= land_wait;
    end
  end

  // --------------------------------------------------------------------------
  // Line buffers: three blocks of luma, one of chroma, 5 lines x 4 words
  // --------------------------------------------------------------------------

  // Words outside the field are stored as zero, since their macro words
  // were never filled.
  logic [2:0][4:0][3:0][31:0] buffer_luma;
  logic [4:0][3:0][31:0]      buffer_chroma;

  always_ff @(posedge clk) begin
    if (land_now[0].write) begin
      buffer_luma[land_now[0].buffer][land_now[0].line][land_now[0].word] <= land_now[0].in_field ? tile_p0_luma : '0;
    end
    if (land_now[1].write) begin
      buffer_luma[land_now[1].buffer][land_now[1].line][land_now[1].word] <= land_now[1].in_field ? tile_p1_luma : '0;
    end
    if (land_now[2].write) begin
      buffer_chroma[land_now[2].line][land_now[2].word] <= land_now[2].in_field ? tile_p0_chroma : '0;
    end
    if (land_now[3].write) begin
      buffer_chroma[land_now[3].line][land_now[3].word] <= land_now[3].in_field ? tile_p1_chroma : '0;
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      for (int line = 0; line < 5; line++) begin
        block_lines[b][line] = {buffer_luma[b][line][2], buffer_luma[b][line][1]};
      end
    end
  end

  // ==========================================================================
  // Reference reads for the lanes
  // ==========================================================================

  // Luma: nine samples from column x0 + ((-vx) >> 1) on lines l0 = L + k
  // and l1 = l0 + (vy & 1), L = 8 + 4r + ((-vy) >> 1) in the window.
  // Chroma: eight samples from x0 - 2 (vx >> 2) on the same lines.
  logic signed [7:0] result_vx;
  logic signed [7:0] result_vy;
  logic signed [7:0] luma_offset;
  logic signed [7:0] chroma_offset;
  logic [7:0]        base_ring;
  logic [10:0]       base_x0;
  logic signed [9:0] luma_ring_sum;
  logic signed [9:0] chroma_ring_sum;

  assign result_vx = result_vector[7:0];
  assign result_vy = result_vector[15:8];

  function automatic logic [7:0] ring_wrap(input logic signed [9:0] sum);
    if (sum < 0) begin
      return 8'(sum + 10'sd160);
    end
    if (sum >= 10'sd160) begin
      return 8'(sum - 10'sd160);
    end
    return 8'(sum);
  endfunction

  logic        ref_active;
  logic [7:0]  luma_ring;
  logic [7:0]  chroma_ring;
  logic [9:0]  luma_word;
  logic [9:0]  chroma_word;
  logic [4:0]  first_line;
  logic        frac_x;
  logic        frac_y;
  logic        vector_phase;
  logic [15:0] block_sad;

  logic ref_active_next;

  always_comb begin
    ref_active_next = ref_active;
    if (result_valid) begin
      ref_active_next = late_valid && late_mode != MODE_INTRA;
    end else if (phase == 4'd2) begin
      ref_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_active <= 1'b0;
    end else begin
      ref_active <= ref_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      luma_offset   <= (-result_vx) >>> 1;
      chroma_offset <= -((result_vx >>> 2) <<< 1);
      base_ring     <= late_x0_ring;
      base_x0       <= late_x0;
      first_line    <= 5'(8'sd8 + 8'sd4 * signed'({7'd0, late_row}) + ((-result_vy) >>> 1));
      frac_x        <= result_vx[0];
      frac_y        <= result_vy[0];
      vector_phase  <= result_vy[0];
      block_sad     <= result_sad;
    end
  end

  // First columns in the window ring and absolute word columns, from the
  // cycle after the result
  assign luma_ring_sum   = signed'({2'b0, base_ring}) + 10'(luma_offset);
  assign chroma_ring_sum = signed'({2'b0, base_ring}) + 10'(chroma_offset);

  always_ff @(posedge clk) begin
    luma_ring   <= ring_wrap(luma_ring_sum);
    chroma_ring <= ring_wrap(chroma_ring_sum);
    luma_word   <= 10'((signed'({1'b0, base_x0}) + 12'(luma_offset)) >>> 2);
    chroma_word <= 10'((signed'({1'b0, base_x0}) + 12'(chroma_offset)) >>> 2);
  end

  logic [7:0][7:0]      luma_addr;
  logic [7:0][7:0]      chroma_addr;
  logic [2:0][7:0][7:0] luma_base;
  logic [2:0][7:0][7:0] chroma_base;
  logic [3:0]           luma_used;
  logic [3:0]           chroma_used;
  logic [7:0]           luma_mask;
  logic [7:0]           chroma_mask;

  mcdi_win_addr u_luma_addr (
    .chroma (1'b0),
    .word   (luma_ring[7:2]),
    .line   (first_line),
    .addr   (luma_addr)
  );

  mcdi_win_addr u_chroma_addr (
    .chroma (1'b1),
    .word   (chroma_ring[7:2]),
    .line   (first_line),
    .addr   (chroma_addr)
  );

  assign luma_used   = {1'b0, (luma_ring[1:0] != 2'd0) || frac_x, 2'b11};
  assign chroma_used = {1'b0, chroma_ring[1:0] != 2'd0, 2'b11};

  // The bank addresses of all three steps are summed ahead, so a read only
  // picks a register
  always_ff @(posedge clk) begin
    for (int step = 0; step < 3; step++) begin
      for (int bank = 0; bank < 8; bank++) begin
        luma_base[step][bank]   <= luma_addr[bank] + 8'(20 * step);
        chroma_base[step][bank] <= chroma_addr[bank] + 8'(20 * step);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      luma_mask[bank]   <= luma_used[2'(bank) - luma_ring[3:2]];
      chroma_mask[bank] <= chroma_used[2'(bank) - chroma_ring[3:2]];
    end
  end

  // Luma at phases 12, 14 and 0, chroma at 13, 15 and 1. The slot and step
  // are registered from the next phase, so the bank address selects leave
  // flops.
  logic       ref_slot;
  logic       ref_chroma;
  logic [1:0] ref_step;
  logic       ref_read;
  logic [3:0] phase_next;

  assign phase_next       = phase + 4'd1;
  assign win_p0_busy_next = ref_active_next && (phase_next >= 4'd12 || phase_next <= 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_slot   <= 1'b0;
      ref_chroma <= 1'b0;
      ref_step   <= 2'd2;
    end else begin
      ref_slot   <= win_p0_busy_next;
      ref_chroma <= phase_next[0];
      ref_step   <= (phase_next >= 4'd12) ? 2'(phase_next[1]) : 2'd2;
    end
  end

  assign ref_read = ref_slot && (ref_step != 2'd2 || frac_y);

  assign win_p0_busy = ref_slot;
  assign win_p0_word = ref_chroma ? chroma_word : luma_word;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      win_p0_addr[bank] = ref_chroma ? chroma_base[ref_step][bank] : luma_base[ref_step][bank];
      win_p0_en[bank]   = ref_read && (ref_chroma ? chroma_mask[bank] : luma_mask[bank])
                          && (ref_step != 2'd2 || (bank >> 2) == first_line[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Reference samples, aligned beside the lanes
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       slot;
    logic       chroma;
    logic [1:0] step;
    logic [3:0] align;
    logic       swap;
  } ref_tag_t;

  ref_tag_t         ref_issue;
  ref_tag_t         ref_issued;
  ref_tag_t         ref_capture;
  ref_tag_t         ref_transport;
  logic [7:0][31:0] transport;

  assign ref_issue = '{slot: ref_slot, chroma: ref_chroma, step: ref_step,
                       align: ref_chroma ? chroma_ring[3:0] : luma_ring[3:0], swap: first_line[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_issued    <= '0;
      ref_capture   <= '0;
      ref_transport <= '0;
    end else begin
      ref_issued    <= ref_issue;
      ref_capture   <= ref_issued;
      ref_transport <= ref_capture;
    end
  end

  always_ff @(posedge clk) begin
    transport <= win_p0_data;
  end

  logic [15:0][7:0]          raw_even;
  logic [15:0][7:0]          raw_odd;
  logic                      aligned_valid;
  logic [1:0]                aligned_step;
  logic [1:0][8:0][7:0]      aligned_luma;
  logic [2:0][1:0][7:0][7:0] ref_luma;
  logic [2:0][1:0][7:0][7:0] ref_chroma_samples;

  assign raw_even = {transport[3], transport[2], transport[1], transport[0]};
  assign raw_odd  = {transport[7], transport[6], transport[5], transport[4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= ref_transport.slot && !ref_transport.chroma;
    end
  end

  always_ff @(posedge clk) begin
    aligned_step <= ref_transport.step;
    for (int s = 0; s < 9; s++) begin
      logic [3:0] index;
      index = ref_transport.align + 4'(s);
      aligned_luma[0][s] <= ref_transport.swap ? raw_odd[index] : raw_even[index];
      aligned_luma[1][s] <= ref_transport.swap ? raw_even[index] : raw_odd[index];
      if (ref_transport.slot && ref_transport.chroma && s < 8) begin
        ref_chroma_samples[ref_transport.step][0][s] <= ref_transport.swap ? raw_odd[index] : raw_even[index];
        ref_chroma_samples[ref_transport.step][1][s] <= ref_transport.swap ? raw_even[index] : raw_odd[index];
      end
    end
  end

  // Byte sum with the upper nibble summed for either carry, so the longest
  // carry chain is four bits. Synthesis keeps a split that is written out.
  function automatic logic [8:0] byte_sum(input logic [7:0] a, input logic [7:0] b, input logic carry);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] high_carry;
    low        = 5'(a[3:0]) + 5'(b[3:0]) + 5'(carry);
    high       = 5'(a[7:4]) + 5'(b[7:4]);
    high_carry = 5'(a[7:4]) + 5'(b[7:4]) + 5'd1;
    return {low[4] ? high_carry : high, low[3:0]};
  endfunction

  // Luma is kept as the horizontal half-pel samples, one a pixel. Without
  // a horizontal fraction the rounded mean is the sample itself, so frac_x
  // picks after the adder.
  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      for (int line = 0; line < 2; line++) begin
        for (int s = 0; s < 8; s++) begin
          logic [8:0] sum;
          sum = byte_sum(aligned_luma[line][s], aligned_luma[line][s + 1], 1'b1);
          ref_luma[aligned_step][line][s] <= frac_x ? sum[8:1] : aligned_luma[line][s];
        end
      end
    end
  end

  // ==========================================================================
  // Lane inputs, one pixel pair a cycle
  // ==========================================================================

  // Lines are picked in the first stage and pixels in the second. The
  // second stage takes its block fields a cycle after the first, so that
  // the last pixel pair of a block still sees them when the next block
  // starts.
  logic        lane_busy;
  logic [3:0]  lane_count;
  logic        lane_start_last;
  logic [1:0]  block_buffer;
  logic        block_frac_y;
  logic [10:0] block_x0;
  logic        block_row;
  logic [1:0]  block_mode;
  logic        block_parity;
  logic [10:0] block_width;
  logic [1:0]  block_out_group;
  logic [1:0]  block_group_column;
  logic        block_group_final;
  logic        block_phase;
  logic [15:0] block_sad_held;
  proc_params_t block_params;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy       <= 1'b0;
      lane_count      <= '0;
      lane_start_last <= 1'b0;
    end else begin
      lane_start_last <= lane_start;
      if (lane_start) begin
        lane_busy  <= 1'b1;
        lane_count <= '0;
      end else if (lane_busy) begin
        lane_count <= lane_count + 4'd1;
        if (lane_count == 4'd15) begin
          lane_busy <= 1'b0;
        end
      end
    end
  end

  logic [10:0] start_x0;
  logic        start_row;
  logic [1:0]  start_mode;
  logic        start_parity;
  logic [10:0] start_width;
  logic [1:0]  start_out_group;
  logic [1:0]  start_group_column;
  logic        start_group_final;
  logic        start_phase;
  logic [15:0] start_sad;
  proc_params_t start_params;

  always_ff @(posedge clk) begin
    if (lane_start) begin
      block_buffer       <= lane_buffer;
      block_frac_y       <= frac_y;
      start_x0           <= lane_x0;
      start_row          <= lane_row;
      start_mode         <= lane_mode;
      start_parity       <= lane_parity;
      start_width        <= lane_width;
      start_out_group    <= lane_out_group;
      start_group_column <= lane_group_column;
      start_group_final  <= lane_group_final;
      start_phase        <= vector_phase;
      start_sad          <= block_sad;
      start_params       <= lane_params_in;
    end
    if (lane_start_last) begin
      block_x0           <= start_x0;
      block_row          <= start_row;
      block_mode         <= start_mode;
      block_parity       <= start_parity;
      block_width        <= start_width;
      block_out_group    <= start_out_group;
      block_group_column <= start_group_column;
      block_group_final  <= start_group_final;
      block_phase        <= start_phase;
      block_sad_held     <= start_sad;
      block_params       <= start_params;
    end
  end

  // Intra offsets d and -d are usable at pixel x when d <= x < W - d. The
  // flags of all eight pixels are set up with the block, so the lanes get
  // them registered beside x.
  logic [7:0][3:1] block_usable;

  always_ff @(posedge clk) begin
    if (lane_start_last) begin
      for (int sample = 0; sample < 8; sample++) begin
        logic [10:0]        x;
        logic signed [11:0] right_room;
        x          = start_x0 + 11'(sample);
        right_room = {1'b0, start_width} - {1'b0, x};
        for (int distance = 1; distance <= 3; distance++) begin
          block_usable[sample][distance] <= (x >= 11'(distance)) && (right_room > 12'(distance));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line pick: above is buffer line k, below is line k + 1
  // --------------------------------------------------------------------------

  logic [1:0]        line_k;
  logic [2:0]        l1_index;
  logic              pick_valid;
  logic [1:0]        pick_line;
  logic [1:0]        pick_pixel;
  logic [15:0][7:0]  above_luma;
  logic [15:0][7:0]  below_luma;
  logic [15:0][7:0]  above_chroma;
  logic [15:0][7:0]  below_chroma;
  logic [7:0][7:0]   line0_luma;
  logic [7:0][7:0]   line1_luma;
  logic [7:0][7:0]   line0_chroma;
  logic [7:0][7:0]   line1_chroma;

  assign line_k   = lane_count[3:2];
  assign l1_index = 3'(line_k) + 3'(block_frac_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= lane_busy;
    end
  end

  always_ff @(posedge clk) begin
    pick_line    <= line_k;
    pick_pixel   <= lane_count[1:0];
    above_luma   <= buffer_luma[block_buffer][line_k];
    below_luma   <= buffer_luma[block_buffer][3'(line_k) + 3'd1];
    above_chroma <= buffer_chroma[line_k];
    below_chroma <= buffer_chroma[3'(line_k) + 3'd1];
    line0_luma   <= ref_luma[line_k[1]][line_k[0]];
    line1_luma   <= ref_luma[l1_index[2:1]][l1_index[0]];
    line0_chroma <= ref_chroma_samples[line_k[1]][line_k[0]];
    line1_chroma <= ref_chroma_samples[l1_index[2:1]][l1_index[0]];
  end

  // --------------------------------------------------------------------------
  // Pixel pick
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_tag        <= {5'd0, block_out_group[1], block_parity, block_group_final, block_out_group[0], block_row,
                        block_group_column, pick_line, pick_pixel};
    lane_mode_out   <= block_mode;
    lane_parity_out <= block_parity;
    lane_width_out  <= block_width;
    lane_phase      <= block_phase;
    lane_block_sad  <= block_sad_held;
    lane_params     <= block_params;
    for (int lane = 0; lane < 2; lane++) begin
      int centre;
      int sample;
      centre = 4 + 2 * pick_pixel + lane;
      sample = 2 * pick_pixel + lane;
      lane_x[lane]      <= block_x0 + 11'(sample);
      lane_usable[lane] <= block_usable[sample];
      for (int k = 0; k < 7; k++) begin
        lane_above_luma[lane][8*k +: 8] <= above_luma[centre - 3 + k];
        lane_below_luma[lane][8*k +: 8] <= below_luma[centre - 3 + k];
      end
      for (int k = 0; k < 3; k++) begin
        lane_above_chroma[lane][8*k +: 8] <= above_chroma[centre - 2 + 2 * k];
        lane_below_chroma[lane][8*k +: 8] <= below_chroma[centre - 2 + 2 * k];
      end
      lane_q0_luma[lane]   <= line0_luma[sample];
      lane_q1_luma[lane]   <= line1_luma[sample];
      lane_q0_chroma[lane] <= line0_chroma[sample];
      lane_q1_chroma[lane] <= line1_chroma[sample];
    end
  end

endmodule
