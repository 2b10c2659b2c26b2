// ----------------------------------------------------------------------------
// mcdi_vectors.sv: above and temporal vector rows
// ----------------------------------------------------------------------------

module mcdi_vectors (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Temporal rows from the fetch engine
  input  logic        vecfill_valid,
  output logic        vecfill_ready,
  input  logic [7:0]  vecfill_row,
  input  logic [6:0]  vecfill_index,
  input  logic [31:0] vecfill_data,

  // Above row: one vector a word at its block column
  input  logic        above_rd_en,
  input  logic [7:0]  above_rd_addr,
  input  logic        above_wr_en,
  input  logic [7:0]  above_wr_addr,
  input  logic [15:0] above_wr_data,
  output logic [15:0] above_data,

  // Temporal reads, one a macro
  input  logic [1:0]       temporal_rd_en,
  input  logic [1:0][7:0]  temporal_rd_addr,
  output logic [1:0][31:0] temporal_data
);

  // Port 0 of the temporal macros only ever takes fills
  assign vecfill_ready = 1'b1;

  // --------------------------------------------------------------------------
  // Above row
  // --------------------------------------------------------------------------

  logic [31:0] above_p0_rdata;
  logic [31:0] above_p1_rdata;
  logic [31:0] above_word;

  mcdi_sram_256x32 u_above (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (above_rd_en || above_wr_en),
    .p0_we    (above_wr_en),
    .p0_addr  (above_wr_en ? above_wr_addr : above_rd_addr),
    .p0_wdata ({16'd0, above_wr_data}),
    .p0_rdata (above_p0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata (above_p1_rdata)
  );

  always_ff @(posedge clk) begin
    above_word <= above_p0_rdata;
  end

  assign above_data = above_word[15:0];

  // --------------------------------------------------------------------------
  // Temporal rows: even block rows in macro 0, odd in macro 1
  // --------------------------------------------------------------------------

  // Row r lives at address 128 ((r >> 1) mod 2) + index of macro r mod 2,
  // so the two macros hold a ring of four block rows.
  logic [7:0]       fill_addr;
  logic [1:0]       fill_en;
  logic [1:0][31:0] temporal_rdata;
  logic [31:0]      temporal0_p0_rdata;
  logic [31:0]      temporal1_p0_rdata;

  assign fill_addr  = {vecfill_row[1], vecfill_index};
  assign fill_en[0] = vecfill_valid && !vecfill_row[0];
  assign fill_en[1] = vecfill_valid && vecfill_row[0];

  mcdi_sram_256x32 u_temporal0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (fill_en[0]),
    .p0_we    (1'b1),
    .p0_addr  (fill_addr),
    .p0_wdata (vecfill_data),
    .p0_rdata (temporal0_p0_rdata),
    .p1_en    (temporal_rd_en[0]),
    .p1_addr  (temporal_rd_addr[0]),
    .p1_rdata (temporal_rdata[0])
  );

  mcdi_sram_256x32 u_temporal1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (fill_en[1]),
    .p0_we    (1'b1),
    .p0_addr  (fill_addr),
    .p0_wdata (vecfill_data),
    .p0_rdata (temporal1_p0_rdata),
    .p1_en    (temporal_rd_en[1]),
    .p1_addr  (temporal_rd_addr[1]),
    .p1_rdata (temporal_rdata[1])
  );

  always_ff @(posedge clk) begin
    temporal_data <= temporal_rdata;
  end

endmodule
