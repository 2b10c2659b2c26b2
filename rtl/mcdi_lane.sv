// ----------------------------------------------------------------------------
// mcdi_lane.sv: interpolation lane, one missing pixel a cycle
// ----------------------------------------------------------------------------

module mcdi_lane (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [15:0]            in_tag,
  input  logic [1:0]             in_mode,
  input  logic                   in_parity,
  input  logic [10:0]            in_x,
  input  logic [10:0]            in_width,
  input  logic [3:1]             in_usable,
  input  logic [55:0]            in_above_luma,
  input  logic [55:0]            in_below_luma,
  input  logic [23:0]            in_above_chroma,
  input  logic [23:0]            in_below_chroma,
  input  logic [7:0]             in_q0_luma,
  input  logic [7:0]             in_q1_luma,
  input  logic [7:0]             in_q0_chroma,
  input  logic [7:0]             in_q1_chroma,
  input  logic                   in_phase,
  input  logic [15:0]            in_block_sad,
  input  mcdi_pkg::proc_params_t in_params,
  output logic                   out_valid,
  output logic [15:0]            out_tag,
  output logic [7:0]             out_missing_luma,
  output logic [7:0]             out_missing_chroma,
  output logic [7:0]             out_field_luma,
  output logic [7:0]             out_field_chroma,
  output logic                   out_intra
);

  import mcdi_pkg::*;

  // Cycles from in_valid to out_valid. Stage 1 forms costs, sums and
  // coefficients, stage 2 compares costs and forms the partial products,
  // stage 3 picks the offset and reduces the products to two rows, stage 4
  // adds them, and stage 5 clips and chooses.
  localparam int LATENCY = 5;

  // --------------------------------------------------------------------------
  // Lane clock gate
  // --------------------------------------------------------------------------

  logic [LATENCY-1:0] valid_pipe;
  logic               lane_active;
  logic               lane_clk;

  // in_valid feeds the gate enable, which must be stable before the rising
  // edge, so the core should drive it from a register.
  assign lane_active = in_valid || (|valid_pipe);

  mcdi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Centre samples
  // --------------------------------------------------------------------------

  logic [7:0] above_luma;
  logic [7:0] below_luma;
  logic [7:0] above_chroma;
  logic [7:0] below_chroma;

  assign above_luma   = in_above_luma[31:24];
  assign below_luma   = in_below_luma[31:24];
  assign above_chroma = in_above_chroma[15:8];
  assign below_chroma = in_below_chroma[15:8];

  // --------------------------------------------------------------------------
  // Valid, tag and field pixel pipeline
  // --------------------------------------------------------------------------

  logic [LATENCY-1:0][15:0] tag_pipe;
  logic [LATENCY-1:0][7:0]  field_luma_pipe;
  logic [LATENCY-1:0][7:0]  field_chroma_pipe;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    tag_pipe          <= {tag_pipe[LATENCY-2:0], in_tag};
    field_luma_pipe   <= {field_luma_pipe[LATENCY-2:0], in_parity ? below_luma : above_luma};
    field_chroma_pipe <= {field_chroma_pipe[LATENCY-2:0], in_parity ? below_chroma : above_chroma};
  end

  assign out_valid        = valid_pipe[LATENCY-1];
  assign out_tag          = tag_pipe[LATENCY-1];
  assign out_field_luma   = field_luma_pipe[LATENCY-1];
  assign out_field_chroma = field_chroma_pipe[LATENCY-1];

  // --------------------------------------------------------------------------
  // Intra interpolation
  // --------------------------------------------------------------------------

  logic [7:0] intra_luma;
  logic [7:0] intra_chroma;

  mcdi_intra u_intra (
    .clk          (lane_clk),
    .usable       (in_usable),
    .above_luma   (in_above_luma),
    .below_luma   (in_below_luma),
    .above_chroma (in_above_chroma),
    .below_chroma (in_below_chroma),
    .intra_luma   (intra_luma),
    .intra_chroma (intra_chroma)
  );

  // --------------------------------------------------------------------------
  // Filter, also carrying the film partner pixel
  // --------------------------------------------------------------------------

  logic signed [11:0] filtered_luma;
  logic signed [11:0] filtered_chroma;

  mcdi_gst u_gst (
    .clk             (lane_clk),
    .film            (in_mode == MODE_FILM),
    .phase           (in_phase),
    .params          (in_params),
    .above_luma      (above_luma),
    .below_luma      (below_luma),
    .above_chroma    (above_chroma),
    .below_chroma    (below_chroma),
    .q0_luma         (in_q0_luma),
    .q1_luma         (in_q1_luma),
    .q0_chroma       (in_q0_chroma),
    .q1_chroma       (in_q1_chroma),
    .filtered_luma   (filtered_luma),
    .filtered_chroma (filtered_chroma)
  );

  // --------------------------------------------------------------------------
  // Choice and output registers
  // --------------------------------------------------------------------------

  mcdi_fallback u_fallback (
    .clk             (lane_clk),
    .mode            (in_mode),
    .block_sad       (in_block_sad),
    .sad_thresh      (in_params.sad_thresh),
    .vc_thresh       (in_params.vc_thresh),
    .above_luma      (above_luma),
    .below_luma      (below_luma),
    .filtered_luma   (filtered_luma),
    .filtered_chroma (filtered_chroma),
    .intra_luma      (intra_luma),
    .intra_chroma    (intra_chroma),
    .missing_luma    (out_missing_luma),
    .missing_chroma  (out_missing_chroma),
    .intra           (out_intra)
  );

  // --------------------------------------------------------------------------
  // Input checks
  // --------------------------------------------------------------------------

  mode_known : assert property (
    @(posedge clk) disable iff (!rst_n) in_valid |-> in_mode != 2'd3
  );

  column_inside : assert property (
    @(posedge clk) disable iff (!rst_n) in_valid |-> in_x < in_width
  );

endmodule
