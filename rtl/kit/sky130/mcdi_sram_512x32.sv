// ----------------------------------------------------------------------------
// mcdi_sram_512x32.sv: 512x32 1RW+1R memory, sky130
// ----------------------------------------------------------------------------

module mcdi_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // Chip selects and write enable are active low
  logic p0_csb;
  logic p0_web;
  logic p1_csb;

  assign p0_csb = ~(p0_en & ~scan_en);
  assign p0_web = ~p0_we;
  assign p1_csb = ~(p1_en & ~scan_en);

  // The macro gives read data after the falling edge, so its output has
  // about half a cycle to the capture register.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_csb),
    .web0   (p0_web),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (p1_csb),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

  // Port collision check
  logic collision;

  assign collision = p0_en & p0_we & p1_en & ~scan_en & (p0_addr == p1_addr);

  // An unknown enable at start-up is not a collision
  always @(posedge clk) begin
    assert (collision !== 1'b1);
  end

endmodule
