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

  logic signed [5:0] c0_s1;
  logic signed [5:0] c1_s1;
  logic signed [5:0] c2_s1;
  logic [8:0]        luma_pair_s1;
  logic [8:0]        chroma_pair_s1;
  logic [7:0]        q0_luma_s1;
  logic [7:0]        q1_luma_s1;
  logic [7:0]        q0_chroma_s1;
  logic [7:0]        q1_chroma_s1;

  always_ff @(posedge clk) begin
    c0_s1          <= c0;
    c1_s1          <= c1;
    c2_s1          <= c2;
    luma_pair_s1   <= {1'b0, above_luma} + {1'b0, below_luma};
    chroma_pair_s1 <= {1'b0, above_chroma} + {1'b0, below_chroma};
    q0_luma_s1     <= q0_luma;
    q1_luma_s1     <= q1_luma;
    q0_chroma_s1   <= q0_chroma;
    q1_chroma_s1   <= q1_chroma;
  end

  // --------------------------------------------------------------------------
  // Stage 2: products
  // --------------------------------------------------------------------------

  logic signed [9:0] luma_pair;
  logic signed [9:0] chroma_pair;
  logic signed [8:0] q0_luma_wide;
  logic signed [8:0] q1_luma_wide;
  logic signed [8:0] q0_chroma_wide;
  logic signed [8:0] q1_chroma_wide;

  assign luma_pair      = {1'b0, luma_pair_s1};
  assign chroma_pair    = {1'b0, chroma_pair_s1};
  assign q0_luma_wide   = {1'b0, q0_luma_s1};
  assign q1_luma_wide   = {1'b0, q1_luma_s1};
  assign q0_chroma_wide = {1'b0, q0_chroma_s1};
  assign q1_chroma_wide = {1'b0, q1_chroma_s1};

  logic signed [14:0] luma_centre_s2;
  logic signed [13:0] luma_q0_s2;
  logic signed [13:0] luma_q1_s2;
  logic signed [14:0] chroma_centre_s2;
  logic signed [13:0] chroma_q0_s2;
  logic signed [13:0] chroma_q1_s2;

  always_ff @(posedge clk) begin
    luma_centre_s2   <= c0_s1 * luma_pair;
    luma_q0_s2       <= c1_s1 * q0_luma_wide;
    luma_q1_s2       <= c2_s1 * q1_luma_wide;
    chroma_centre_s2 <= c0_s1 * chroma_pair;
    chroma_q0_s2     <= c1_s1 * q0_chroma_wide;
    chroma_q1_s2     <= c2_s1 * q1_chroma_wide;
  end

  // --------------------------------------------------------------------------
  // Stage 3: sum, round and scale
  // --------------------------------------------------------------------------

  // The sum stays within -32632 to 31628, so 16 bits hold it, and bits 15:4
  // are the arithmetic shift right by 4.
  logic signed [15:0] luma_sum;
  logic signed [15:0] chroma_sum;

  assign luma_sum   = 16'(luma_centre_s2) + 16'(luma_q0_s2) + 16'(luma_q1_s2) + 16'sd8;
  assign chroma_sum = 16'(chroma_centre_s2) + 16'(chroma_q0_s2) + 16'(chroma_q1_s2) + 16'sd8;

  always_ff @(posedge clk) begin
    filtered_luma   <= luma_sum[15:4];
    filtered_chroma <= chroma_sum[15:4];
  end

endmodule
