// ----------------------------------------------------------------------------
// mcdi_gst.sv: generalized-sampling vertical filter
// ----------------------------------------------------------------------------

module mcdi_gst (
  input  logic                   clk,
  input  logic                   film,
  input  logic                   phase,
  input  mcdi_pkg::proc_params_t params,
  input  logic [7:0]             above_luma,
  input  logic [7:0]             below_luma,
  input  logic [7:0]             above_chroma,
  input  logic [7:0]             below_chroma,
  input  logic [7:0]             q0_luma,
  input  logic [7:0]             q1_luma,
  input  logic [7:0]             q0_chroma,
  input  logic [7:0]             q1_chroma,
  output logic signed [11:0]     filtered_luma,
  output logic signed [11:0]     filtered_chroma
);

  // Partial product rows per channel: five positive and one inverted row for
  // each of the three products, and one constant row
  localparam int ROWS = 19;

  // Byte sum with the upper nibble formed for either carry, so the longest
  // carry chain is four bits. Synthesis keeps a split that is written out.
  function automatic logic [8:0] byte_sum(input logic [7:0] a, input logic [7:0] b);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] high_carry;
    low        = 5'(a[3:0]) + 5'(b[3:0]);
    high       = 5'(a[7:4]) + 5'(b[7:4]);
    high_carry = 5'(a[7:4]) + 5'(b[7:4]) + 5'd1;
    return {low[4] ? high_carry : high, low[3:0]};
  endfunction

  // One carry-save level over whole words, one full adder deep
  function automatic logic [1:0][15:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [1:0][15:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: coefficients and pair sums
  // --------------------------------------------------------------------------

  logic signed [5:0] c0;
  logic signed [5:0] c1;
  logic signed [5:0] c2;

  // Film pixels run through the filter as (0, 16, 0), which returns Q0
  // unchanged and so needs no separate weave path.
  always_comb begin
    if (film) begin
      c0 = 6'sd0;
      c1 = 6'sd16;
      c2 = 6'sd0;
    end else if (phase) begin
      c0 = params.gst1_c0;
      c1 = params.gst1_c1;
      c2 = params.gst1_c2;
    end else begin
      c0 = params.gst0_c0;
      c1 = params.gst0_c1;
      c2 = params.gst0_c2;
    end
  end

  logic [5:0]      c0_s1;
  logic [5:0]      c1_s1;
  logic [5:0]      c2_s1;
  logic [1:0][8:0] pair_s1;
  logic [1:0][7:0] q0_s1;
  logic [1:0][7:0] q1_s1;

  // Index 0 is luma, index 1 chroma
  always_ff @(posedge clk) begin
    c0_s1      <= c0;
    c1_s1      <= c1;
    c2_s1      <= c2;
    pair_s1[0] <= byte_sum(above_luma, below_luma);
    pair_s1[1] <= byte_sum(above_chroma, below_chroma);
    q0_s1[0]   <= q0_luma;
    q0_s1[1]   <= q0_chroma;
    q1_s1[0]   <= q1_luma;
    q1_s1[1]   <= q1_chroma;
  end

  // --------------------------------------------------------------------------
  // Per channel multiply-add
  // --------------------------------------------------------------------------

  logic [1:0][11:0] filtered_s4;

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel

    // ------------------------------------------------------------------------
    // Stage 2: partial products and four carry-save levels
    // ------------------------------------------------------------------------

    // A coefficient bit 5 weighs -32, so its row is subtracted as the
    // inverted row plus one. The three plus-ones and the rounding 8 make the
    // constant row 11. Every sum is taken modulo 2^16, which holds the true
    // range of -32632 to 31628.
    logic [ROWS-1:0][15:0] rows;

    always_comb begin
      for (int i = 0; i < 5; i++) begin
        rows[i]      = c0_s1[i] ? (16'(pair_s1[ch]) << i) : 16'd0;
        rows[5 + i]  = c1_s1[i] ? (16'(q0_s1[ch]) << i) : 16'd0;
        rows[10 + i] = c2_s1[i] ? (16'(q1_s1[ch]) << i) : 16'd0;
      end
      rows[15] = ~(c0_s1[5] ? (16'(pair_s1[ch]) << 5) : 16'd0);
      rows[16] = ~(c1_s1[5] ? (16'(q0_s1[ch]) << 5) : 16'd0);
      rows[17] = ~(c2_s1[5] ? (16'(q1_s1[ch]) << 5) : 16'd0);
      rows[18] = 16'd11;
    end

    // Row counts 19, 13, 9, 6, 4
    logic [12:0][15:0] level1;
    logic [8:0][15:0]  level2;
    logic [5:0][15:0]  level3;
    logic [3:0][15:0]  level4;

    always_comb begin
      for (int k = 0; k < 6; k++) begin
        level1[2 * k +: 2] = compress(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
      end
      level1[12] = rows[18];

      for (int k = 0; k < 4; k++) begin
        level2[2 * k +: 2] = compress(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
      end
      level2[8] = level1[12];

      for (int k = 0; k < 3; k++) begin
        level3[2 * k +: 2] = compress(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
      end

      for (int k = 0; k < 2; k++) begin
        level4[2 * k +: 2] = compress(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
      end
    end

    logic [3:0][15:0] level4_s2;

    always_ff @(posedge clk) begin
      level4_s2 <= level4;
    end

    // ------------------------------------------------------------------------
    // Stage 3: last two carry-save levels
    // ------------------------------------------------------------------------

    logic [2:0][15:0] level5;
    logic [1:0][15:0] level6;
    logic [1:0][15:0] level6_s3;

    always_comb begin
      level5[1:0] = compress(level4_s2[0], level4_s2[1], level4_s2[2]);
      level5[2]   = level4_s2[3];
      level6      = compress(level5[0], level5[1], level5[2]);
    end

    always_ff @(posedge clk) begin
      level6_s3 <= level6;
    end

    // ------------------------------------------------------------------------
    // Stage 4: final sum and shift
    // ------------------------------------------------------------------------

    // Carry select over nibbles, so that no carry chain is longer than four
    // bits. Only the carry of bits 3:0 is kept, which is the shift right by 4.
    logic [15:0]     sum_a;
    logic [15:0]     sum_b;
    logic [4:0]      low;
    logic [3:0]      carry;
    logic [3:1][3:0] nibble;

    assign sum_a    = level6_s3[0];
    assign sum_b    = level6_s3[1];
    assign low      = 5'(sum_a[3:0]) + 5'(sum_b[3:0]);
    assign carry[0] = low[4];

    for (genvar n = 1; n < 4; n++) begin : g_nibble
      logic [4:0] plain;
      logic [4:0] plus_one;

      assign plain     = 5'(sum_a[4 * n +: 4]) + 5'(sum_b[4 * n +: 4]);
      assign plus_one  = 5'(sum_a[4 * n +: 4]) + 5'(sum_b[4 * n +: 4]) + 5'd1;
      assign nibble[n] = carry[n - 1] ? plus_one[3:0] : plain[3:0];
      assign carry[n]  = carry[n - 1] ? plus_one[4] : plain[4];
    end

    always_ff @(posedge clk) begin
      filtered_s4[ch] <= {nibble[3], nibble[2], nibble[1]};
    end

  end

  assign filtered_luma   = filtered_s4[0];
  assign filtered_chroma = filtered_s4[1];

endmodule
