// ----------------------------------------------------------------------------
// mcdi_est_sad.sv: candidate SAD over one stream of window reads
// ----------------------------------------------------------------------------

module mcdi_est_sad (
  input  logic                  clk,
  input  logic                  rst_n,

  // Read issued this cycle
  input  logic                  issue_slot,
  input  logic                  issue_read,
  input  logic [2:0]            issue_cand,
  input  logic [1:0]            issue_step,
  input  logic [1:0]            issue_buffer,
  input  logic                  issue_parity,
  input  logic [3:0]            issue_align,
  input  logic                  issue_frac_x,
  input  logic                  issue_frac_y,
  input  logic                  issue_swap,
  input  logic [8:0]            issue_extra,

  // Window data captured at the macros
  input  logic [7:0][31:0]      window_data,

  // Current-field lines 0 to 4 of each line buffer, pixels x0 to x0 + 7
  input  logic [2:0][4:0][63:0] block_lines,

  // Candidate SAD and cost, nine cycles after its last read
  output logic                  sad_valid,
  output logic [2:0]            sad_cand,
  output logic [12:0]           sad_value,
  output logic [13:0]           sad_cost,
  output logic                  sad_video,

  // Read data of a step-0 read is in the transport register
  output logic                  transport_first
);

  // Only the slot and read flags are reset. The rest of the tag is used
  // where they are set.
  typedef struct packed {
    logic slot;
    logic read;
  } read_live_t;

  typedef struct packed {
    logic [2:0] cand;
    logic [1:0] step;
    logic [1:0] buffer;
    logic       parity;
    logic [3:0] align;
    logic       frac_x;
    logic       frac_y;
    logic       swap;
    logic [8:0] extra;
  } read_tag_t;

  read_live_t issue_live;
  read_live_t live_issued;
  read_live_t live_capture;
  read_live_t live_transport;
  read_live_t live_align;
  read_live_t live_pair;
  read_live_t live_sample;
  read_live_t live_diff;
  read_live_t live_sum;
  read_tag_t  issue_tag;
  read_tag_t  tag_issued;
  read_tag_t  tag_capture;
  read_tag_t  tag_transport;
  read_tag_t  tag_align;
  read_tag_t  tag_pair;
  read_tag_t  tag_sample;
  read_tag_t  tag_diff;
  read_tag_t  tag_sum;

  assign issue_live = '{slot: issue_slot, read: issue_read};
  assign issue_tag  = '{cand: issue_cand, step: issue_step, buffer: issue_buffer, parity: issue_parity,
                        align: issue_align, frac_x: issue_frac_x, frac_y: issue_frac_y,
                        swap: issue_swap, extra: issue_extra};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_issued    <= '0;
      live_capture   <= '0;
      live_transport <= '0;
      live_align     <= '0;
      live_pair      <= '0;
      live_sample    <= '0;
      live_diff      <= '0;
      live_sum       <= '0;
    end else begin
      live_issued    <= issue_live;
      live_capture   <= live_issued;
      live_transport <= live_capture;
      live_align     <= live_transport;
      live_pair      <= live_align;
      live_sample    <= live_pair;
      live_diff      <= live_sample;
      live_sum       <= live_diff;
    end
  end

  always_ff @(posedge clk) begin
    tag_issued    <= issue_tag;
    tag_capture   <= tag_issued;
    tag_transport <= tag_capture;
    tag_align     <= tag_transport;
    tag_pair      <= tag_align;
    tag_sample    <= tag_pair;
    tag_diff      <= tag_sample;
    tag_sum       <= tag_diff;
  end

  // --------------------------------------------------------------------------
  // Transport from the macros
  // --------------------------------------------------------------------------

  logic [7:0][31:0] transport;

  always_ff @(posedge clk) begin
    transport <= window_data;
  end

  assign transport_first = live_transport.slot && live_transport.read && tag_transport.step == 2'd0;

  // --------------------------------------------------------------------------
  // Alignment: nine samples of the pair's first and second line
  // --------------------------------------------------------------------------

  // Raw sample i of a bank row is byte i mod 4 of bank column i / 4, and
  // column c of the window sits at raw sample c mod 16.
  logic [15:0][7:0] raw_even;
  logic [15:0][7:0] raw_odd;
  logic [8:0][7:0]  line_first;
  logic [8:0][7:0]  line_second;

  assign raw_even = {transport[3], transport[2], transport[1], transport[0]};
  assign raw_odd  = {transport[7], transport[6], transport[5], transport[4]};

  always_ff @(posedge clk) begin
    for (int s = 0; s < 9; s++) begin
      logic [3:0] index;
      index = tag_transport.align + 4'(s);
      line_first[s]  <= tag_transport.swap ? raw_odd[index]  : raw_even[index];
      line_second[s] <= tag_transport.swap ? raw_even[index] : raw_odd[index];
    end
  end

  // --------------------------------------------------------------------------
  // Horizontal pairs
  // --------------------------------------------------------------------------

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

  logic [7:0][8:0] pair_first;
  logic [7:0][8:0] pair_second;
  logic [7:0][8:0] pair_previous;

  always_ff @(posedge clk) begin
    pair_previous <= pair_second;
    for (int s = 0; s < 8; s++) begin
      pair_first[s]  <= tag_align.frac_x ? byte_sum(line_first[s], line_first[s + 1], 1'b0) : {line_first[s], 1'b0};
      pair_second[s] <= tag_align.frac_x ? byte_sum(line_second[s], line_second[s + 1], 1'b0) : {line_second[s], 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Half-pel samples of two output rows, and their current-field rows
  // --------------------------------------------------------------------------

  // With a vertical fraction read k gives rows 2k - 1 (previous second line
  // and first line) and 2k; without one it gives rows 2k and 2k + 1
  logic [2:0]      row_upper;
  logic [2:0]      row_lower;
  logic            valid_upper;
  logic            valid_lower;
  logic [2:0][4:0] pick_upper;
  logic [2:0][4:0] pick_lower;
  logic [63:0]     current_upper;
  logic [63:0]     current_lower;
  logic [7:0][7:0] sample_upper;
  logic [7:0][7:0] sample_lower;
  logic [63:0]     row_data_upper;
  logic [63:0]     row_data_lower;
  logic            use_upper;
  logic            use_lower;

  always_comb begin
    if (tag_pair.frac_y) begin
      valid_upper = live_pair.read && tag_pair.step != 2'd0;
    end else begin
      valid_upper = live_pair.read && tag_pair.step < 2'd2;
    end
    valid_lower = live_pair.read && tag_pair.step < 2'd2;
  end

  // The current-field lines are picked by one-hot selects registered from
  // the tag a stage early, because the line buffers fan out to both streams.
  always_comb begin
    if (tag_align.frac_y) begin
      row_upper = 3'({tag_align.step, 1'b0} - 3'd1);
      row_lower = 3'({tag_align.step, 1'b0});
    end else begin
      row_upper = 3'({tag_align.step, 1'b0});
      row_lower = 3'({tag_align.step, 1'b0} + 3'd1);
    end
  end

  // Field line y0 + k is buffer line k + parity
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      for (int line = 0; line < 5; line++) begin
        pick_upper[buffer][line] <= tag_align.buffer == 2'(buffer) && 3'(line) == row_upper + 3'(tag_align.parity);
        pick_lower[buffer][line] <= tag_align.buffer == 2'(buffer) && 3'(line) == row_lower + 3'(tag_align.parity);
      end
    end
  end

  always_comb begin
    current_upper = '0;
    current_lower = '0;
    for (int buffer = 0; buffer < 3; buffer++) begin
      for (int line = 0; line < 5; line++) begin
        current_upper = current_upper | ({64{pick_upper[buffer][line]}} & block_lines[buffer][line]);
        current_lower = current_lower | ({64{pick_lower[buffer][line]}} & block_lines[buffer][line]);
      end
    end
  end

  // Both vertical cases are summed and frac_y picks the result
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      logic [10:0] upper;
      logic [10:0] lower;
      logic [9:0]  upper_rounded;
      logic [9:0]  lower_rounded;
      upper         = 11'(pair_previous[s]) + 11'(pair_first[s]) + 11'd2;
      lower         = 11'(pair_first[s]) + 11'(pair_second[s]) + 11'd2;
      upper_rounded = 10'(pair_first[s]) + 10'd1;
      lower_rounded = 10'(pair_second[s]) + 10'd1;
      sample_upper[s] <= tag_pair.frac_y ? upper[9:2] : upper_rounded[8:1];
      sample_lower[s] <= tag_pair.frac_y ? lower[9:2] : lower_rounded[8:1];
    end
    row_data_upper <= current_upper;
    row_data_lower <= current_lower;
    use_upper      <= valid_upper;
    use_lower      <= valid_lower;
  end

  // --------------------------------------------------------------------------
  // Absolute differences
  // --------------------------------------------------------------------------

  logic [15:0][7:0] difference;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      logic [7:0] current;
      current = row_data_upper[8*s +: 8];
      if (!use_upper) begin
        difference[s] <= '0;
      end else if (current > sample_upper[s]) begin
        difference[s] <= current - sample_upper[s];
      end else begin
        difference[s] <= sample_upper[s] - current;
      end
      current = row_data_lower[8*s +: 8];
      if (!use_lower) begin
        difference[8 + s] <= '0;
      end else if (current > sample_lower[s]) begin
        difference[8 + s] <= current - sample_lower[s];
      end else begin
        difference[8 + s] <= sample_lower[s] - current;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum and accumulation
  // --------------------------------------------------------------------------

  logic [7:0][8:0]  sum_level1;
  logic [3:0][9:0]  sum_level2;
  logic [1:0][10:0] sum_level3;
  logic [1:0][10:0] read_halves;
  logic [12:0]      accumulated;
  logic [13:0]      accumulated_cost;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sum_level1[i] = 9'(difference[2*i]) + 9'(difference[2*i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      sum_level2[i] = 10'(sum_level1[2*i]) + 10'(sum_level1[2*i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      sum_level3[i] = 11'(sum_level2[2*i]) + 11'(sum_level2[2*i + 1]);
    end
  end

  // The last level of the tree is left to the accumulators, which add both
  // halves at once
  always_ff @(posedge clk) begin
    read_halves <= sum_level3;
  end

  // The cost (SAD plus penalty) is carried beside the SAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sad_valid <= 1'b0;
    end else begin
      sad_valid <= live_sum.slot && tag_sum.step == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_sum.step == 2'd0) begin
      accumulated      <= 13'(read_halves[0]) + 13'(read_halves[1]);
      accumulated_cost <= 14'(read_halves[0]) + 14'(read_halves[1]) + 14'(tag_sum.extra[7:0]);
    end else begin
      accumulated      <= accumulated + 13'(read_halves[0]) + 13'(read_halves[1]);
      accumulated_cost <= accumulated_cost + 14'(read_halves[0]) + 14'(read_halves[1]);
    end
    sad_cand  <= tag_sum.cand;
    sad_video <= tag_sum.extra[8];
  end

  assign sad_value = accumulated;
  assign sad_cost  = accumulated_cost;

endmodule
