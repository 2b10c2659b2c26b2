// ----------------------------------------------------------------------------
// mcdi_sram_256x32.sv: 256x32 1RW+1R memory, IHP SG13G2
// ----------------------------------------------------------------------------

module mcdi_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // Port A is read-write, port B read only
  logic a_men;
  logic a_wen;
  logic a_ren;
  logic b_men;

  assign a_men = p0_en & ~scan_en;
  assign a_wen = p0_we;
  assign a_ren = ~p0_we;
  assign b_men = p1_en & ~scan_en;

  // The macro datasheet requires A_DLY and B_DLY tied high. BIST inputs are
  // tied off and every bit of both masks is enabled.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (p0_addr),
    .A_DIN       (p0_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (p0_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (p1_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (p1_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Port collision check
  logic collision;

  assign collision = p0_en & p0_we & p1_en & ~scan_en & (p0_addr == p1_addr);

  // An unknown enable at start-up is not a collision
  always @(posedge clk) begin
    assert (collision !== 1'b1);
  end

endmodule
