// ----------------------------------------------------------------------------
// mcdi_est_candidate.sv: candidate clamp and window read geometry
// ----------------------------------------------------------------------------

module mcdi_est_candidate (
  input  logic             clk,

  // Block and raw candidate
  input  logic signed [7:0] raw_vx,
  input  logic signed [7:0] raw_vy,
  input  logic signed [7:0] limit_low,
  input  logic signed [7:0] limit_high,
  input  logic [10:0]       x0,
  input  logic [7:0]        x0_ring,
  input  logic              row,
  input  logic              parity,

  // Clamped vector and its reads, three cycles later
  output logic signed [7:0] vx,
  output logic signed [7:0] vy,
  output logic [7:0][7:0]   addr,
  output logic [7:0]        bank_mask,
  output logic [3:0]        align,
  output logic              frac_x,
  output logic              frac_y,
  output logic              swap,
  output logic [9:0]        word
);

  // --------------------------------------------------------------------------
  // Clamp
  // --------------------------------------------------------------------------

  logic signed [7:0] clamp_vx;
  logic signed [7:0] clamp_vy;

  always_ff @(posedge clk) begin
    if (raw_vx < limit_low) begin
      clamp_vx <= limit_low;
    end else if (raw_vx > limit_high) begin
      clamp_vx <= limit_high;
    end else begin
      clamp_vx <= raw_vx;
    end
    if (raw_vy < -8'sd15) begin
      clamp_vy <= -8'sd15;
    end else if (raw_vy > 8'sd15) begin
      clamp_vy <= 8'sd15;
    end else begin
      clamp_vy <= raw_vy;
    end
  end

  // --------------------------------------------------------------------------
  // Column and line of the first sample
  // --------------------------------------------------------------------------

  logic signed [7:0]  column_offset;
  logic signed [9:0]  ring_sum;
  logic signed [7:0]  line_sum;
  logic [7:0]         ring_column;
  logic [11:0]        abs_column;
  logic [4:0]         first_line;
  logic signed [7:0]  geometry_vx;
  logic signed [7:0]  geometry_vy;

  // Half-pel column 2 x0 - vx starts at sample x0 + ((-vx) >> 1)
  assign column_offset = (-clamp_vx) >>> 1;
  assign ring_sum      = signed'({2'b0, x0_ring}) + 10'(column_offset);
  assign line_sum      = (8'sd8 * signed'({7'd0, row}) + 8'sd2 * signed'({7'd0, parity}) - 8'sd1 - clamp_vy) >>> 1;

  always_ff @(posedge clk) begin
    if (ring_sum < 0) begin
      ring_column <= 8'(ring_sum + 10'sd160);
    end else if (ring_sum >= 10'sd160) begin
      ring_column <= 8'(ring_sum - 10'sd160);
    end else begin
      ring_column <= 8'(ring_sum);
    end
    abs_column  <= 12'(signed'({1'b0, x0}) + 12'(column_offset));
    first_line  <= 5'(8'sd8 + line_sum);
    geometry_vx <= clamp_vx;
    geometry_vy <= clamp_vy;
  end

  // --------------------------------------------------------------------------
  // Bank addresses and enables
  // --------------------------------------------------------------------------

  logic [7:0][7:0] bank_addr;
  logic [3:0]      word_used;
  logic [7:0]      mask;

  mcdi_win_addr u_addr (
    .chroma (1'b0),
    .word   (ring_column[7:2]),
    .line   (first_line),
    .addr   (bank_addr)
  );

  // Nine samples from offset o use a third word unless o and the fraction
  // are both zero; the fourth word is never used
  assign word_used = {1'b0, (ring_column[1:0] != 2'd0) || geometry_vx[0], 2'b11};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mask[bank] = word_used[2'(bank) - ring_column[3:2]];
    end
  end

  always_ff @(posedge clk) begin
    vx        <= geometry_vx;
    vy        <= geometry_vy;
    addr      <= bank_addr;
    bank_mask <= mask;
    align     <= ring_column[3:0];
    frac_x    <= geometry_vx[0];
    frac_y    <= ~geometry_vy[0];
    swap      <= first_line[0];
    word      <= abs_column[11:2];
  end

endmodule
