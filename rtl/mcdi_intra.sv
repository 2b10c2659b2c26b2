// ----------------------------------------------------------------------------
// mcdi_intra.sv: edge-directed intra interpolation over seven offsets
// ----------------------------------------------------------------------------

module mcdi_intra (
  input  logic        clk,
  input  logic [3:1]  usable,
  input  logic [55:0] above_luma,
  input  logic [55:0] below_luma,
  input  logic [23:0] above_chroma,
  input  logic [23:0] below_chroma,
  output logic [7:0]  intra_luma,
  output logic [7:0]  intra_chroma
);

  // Position p of the try order 0, -1, 1, -2, 2, -3, 3 holds offset
  // d = -(p + 1) / 2 for odd p and p / 2 for even p.
  localparam int OFFSETS = 7;
  localparam int PAIRS   = OFFSETS * (OFFSETS - 1) / 2;

  // --------------------------------------------------------------------------
  // Stage 1: costs and means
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

  logic [3:1]              usable_s1;
  logic [OFFSETS-1:0][7:0] cost_s1;
  logic [OFFSETS-1:0][7:0] luma_mean_s1;
  logic [2:0][7:0]         chroma_mean_s1;

  // Offsets d and -d share one usable flag, and offset 0 is always usable
  always_ff @(posedge clk) begin
    usable_s1 <= usable;
  end

  for (genvar p = 0; p < OFFSETS; p++) begin : g_offset
    localparam int D = (p % 2 == 1) ? -((p + 1) / 2) : p / 2;

    logic [7:0] above;
    logic [7:0] below;
    logic [8:0] forward;
    logic [7:0] backward;
    logic [7:0] magnitude;

    assign above     = above_luma[8 * (3 + D) +: 8];
    assign below     = below_luma[8 * (3 - D) +: 8];
    assign forward   = {1'b0, above} - {1'b0, below};
    assign backward  = below - above;
    assign magnitude = forward[8] ? backward : forward[7:0];

    always_ff @(posedge clk) begin
      cost_s1[p]      <= magnitude;
      luma_mean_s1[p] <= 8'(byte_sum(above, below, 1'b1) >> 1);
    end
  end

  // Chroma offsets -2, 0 and 2 keep the Cb or Cr position
  for (genvar c = 0; c < 3; c++) begin : g_chroma
    logic [7:0] above;
    logic [7:0] below;

    assign above = above_chroma[8 * c +: 8];
    assign below = below_chroma[8 * (2 - c) +: 8];

    always_ff @(posedge clk) begin
      chroma_mean_s1[c] <= 8'(byte_sum(above, below, 1'b1) >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: pairwise cost compare
  // --------------------------------------------------------------------------

  // Bit PAIR(j, k) for j < k is set when the later position k costs strictly
  // less than the earlier position j, so ties stay with the earlier offset.
  logic [PAIRS-1:0]        later_wins;
  logic [PAIRS-1:0]        later_wins_s2;
  logic [OFFSETS-1:0][7:0] luma_mean_s2;
  logic [2:0][7:0]         chroma_mean_s2;

  // An unusable offset costs 256 or more and never wins over offset 0
  logic [OFFSETS-1:0][8:0] cost;

  assign cost[0] = {1'b0, cost_s1[0]};

  for (genvar p = 1; p < OFFSETS; p++) begin : g_cost
    assign cost[p] = {~usable_s1[(p + 1) / 2], cost_s1[p]};
  end

  for (genvar j = 0; j < OFFSETS; j++) begin : g_row
    for (genvar k = j + 1; k < OFFSETS; k++) begin : g_column
      localparam int PAIR = j * (2 * OFFSETS - j - 1) / 2 + k - j - 1;

      assign later_wins[PAIR] = cost[k] < cost[j];
    end
  end

  always_ff @(posedge clk) begin
    later_wins_s2  <= later_wins;
    luma_mean_s2   <= luma_mean_s1;
    chroma_mean_s2 <= chroma_mean_s1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: winner and result
  // --------------------------------------------------------------------------

  logic [OFFSETS-1:0] winner;

  for (genvar k = 0; k < OFFSETS; k++) begin : g_winner
    logic [OFFSETS-1:0] beats;

    for (genvar j = 0; j < OFFSETS; j++) begin : g_rival
      if (j < k) begin : g_earlier
        localparam int PAIR = j * (2 * OFFSETS - j - 1) / 2 + k - j - 1;

        assign beats[j] = later_wins_s2[PAIR];
      end else if (j > k) begin : g_later
        localparam int PAIR = k * (2 * OFFSETS - k - 1) / 2 + j - k - 1;

        assign beats[j] = ~later_wins_s2[PAIR];
      end else begin : g_self
        assign beats[j] = 1'b1;
      end
    end

    assign winner[k] = &beats;
  end

  // Positions 3 and 5 are offsets -2 and -3, positions 4 and 6 are 2 and 3
  logic [2:0] chroma_pick;

  assign chroma_pick[0] = winner[3] | winner[5];
  assign chroma_pick[1] = winner[0] | winner[1] | winner[2];
  assign chroma_pick[2] = winner[4] | winner[6];

  logic [7:0] luma_result;
  logic [7:0] chroma_result;

  always_comb begin
    luma_result = '0;
    for (int k = 0; k < OFFSETS; k++) begin
      luma_result = luma_result | ({8{winner[k]}} & luma_mean_s2[k]);
    end
  end

  always_comb begin
    chroma_result = '0;
    for (int c = 0; c < 3; c++) begin
      chroma_result = chroma_result | ({8{chroma_pick[c]}} & chroma_mean_s2[c]);
    end
  end

  logic [7:0] intra_luma_s3;
  logic [7:0] intra_chroma_s3;

  always_ff @(posedge clk) begin
    intra_luma_s3   <= luma_result;
    intra_chroma_s3 <= chroma_result;
  end

  // --------------------------------------------------------------------------
  // Stage 4: align with the filter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    intra_luma   <= intra_luma_s3;
    intra_chroma <= intra_chroma_s3;
  end

endmodule
