// ----------------------------------------------------------------------------
// mcdi_fallback.sv: choice between intra and filtered pixels
// ----------------------------------------------------------------------------

module mcdi_fallback (
  input  logic               clk,
  input  logic [1:0]         mode,
  input  logic [15:0]        block_sad,
  input  logic [15:0]        sad_thresh,
  input  logic [7:0]         vc_thresh,
  input  logic [7:0]         above_luma,
  input  logic [7:0]         below_luma,
  input  logic signed [11:0] filtered_luma,
  input  logic signed [11:0] filtered_chroma,
  input  logic [7:0]         intra_luma,
  input  logic [7:0]         intra_chroma,
  output logic [7:0]         missing_luma,
  output logic [7:0]         missing_chroma,
  output logic               intra
);

  import mcdi_pkg::*;

  // --------------------------------------------------------------------------
  // Stage 1: forced intra and neighbour range
  // --------------------------------------------------------------------------

  // The reserved mode value is treated as intra
  logic force_intra;

  always_comb begin
    case (mode)
      MODE_VIDEO: force_intra = block_sad > sad_thresh;
      MODE_FILM:  force_intra = 1'b0;
      default:    force_intra = 1'b1;
    endcase
  end

  logic       force_intra_s1;
  logic [7:0] low_s1;
  logic [7:0] high_s1;
  logic [7:0] vc_thresh_s1;

  always_ff @(posedge clk) begin
    force_intra_s1 <= force_intra;
    low_s1         <= (above_luma < below_luma) ? above_luma : below_luma;
    high_s1        <= (above_luma < below_luma) ? below_luma : above_luma;
    vc_thresh_s1   <= vc_thresh;
  end

  // --------------------------------------------------------------------------
  // Stages 2 to 4: range bounds
  // --------------------------------------------------------------------------

  // The floor lies from -255 to 255 and the ceiling from 0 to 510
  logic              force_intra_s2;
  logic signed [8:0] floor_s2;
  logic [8:0]        ceiling_s2;
  logic              force_intra_s3;
  logic signed [8:0] floor_s3;
  logic [8:0]        ceiling_s3;
  logic              force_intra_s4;
  logic signed [8:0] floor_s4;
  logic [8:0]        ceiling_s4;

  always_ff @(posedge clk) begin
    force_intra_s2 <= force_intra_s1;
    floor_s2       <= {1'b0, low_s1} - {1'b0, vc_thresh_s1};
    ceiling_s2     <= {1'b0, high_s1} + {1'b0, vc_thresh_s1};
    force_intra_s3 <= force_intra_s2;
    floor_s3       <= floor_s2;
    ceiling_s3     <= ceiling_s2;
    force_intra_s4 <= force_intra_s3;
    floor_s4       <= floor_s3;
    ceiling_s4     <= ceiling_s3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: clip, range check and choice
  // --------------------------------------------------------------------------

  logic [7:0] clipped_luma;
  logic [7:0] clipped_chroma;

  always_comb begin
    if (filtered_luma < 0) begin
      clipped_luma = 8'd0;
    end else if (filtered_luma > 255) begin
      clipped_luma = 8'd255;
    end else begin
      clipped_luma = filtered_luma[7:0];
    end
  end

  always_comb begin
    if (filtered_chroma < 0) begin
      clipped_chroma = 8'd0;
    end else if (filtered_chroma > 255) begin
      clipped_chroma = 8'd255;
    end else begin
      clipped_chroma = filtered_chroma[7:0];
    end
  end

  // Compare the unclipped value so that the compare runs beside the clip.
  // Below a floor of 1 or above a ceiling of 254 the clipped value can never
  // leave the range, which the two bound flags account for.
  logic signed [11:0] ceiling_wide;
  logic               below_floor;
  logic               above_ceiling;
  logic               use_intra;

  assign ceiling_wide  = {3'b000, ceiling_s4};
  assign below_floor   = (floor_s4 > 0) && (filtered_luma < 12'(floor_s4));
  assign above_ceiling = (ceiling_s4 < 9'd255) && (filtered_luma > ceiling_wide);
  assign use_intra     = force_intra_s4 || below_floor || above_ceiling;

  always_ff @(posedge clk) begin
    missing_luma   <= use_intra ? intra_luma : clipped_luma;
    missing_chroma <= use_intra ? intra_chroma : clipped_chroma;
    intra          <= use_intra;
  end

endmodule
