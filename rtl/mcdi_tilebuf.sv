// ----------------------------------------------------------------------------
// mcdi_tilebuf.sv: current-field tile buffer, two halves
// ----------------------------------------------------------------------------

module mcdi_tilebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Fill
  input  logic        tilefill_valid,
  output logic        tilefill_ready,
  input  logic        tilefill_half,
  input  logic [3:0]  tilefill_line,
  input  logic [4:0]  tilefill_wcol,
  input  logic [63:0] tilefill_luma,
  input  logic [63:0] tilefill_chroma,

  // Reads; port 0 is free for the fill while p0_busy is low
  input  logic        p0_busy,
  input  logic        luma_p0_en,
  input  logic [8:0]  luma_p0_addr,
  input  logic        luma_p1_en,
  input  logic [8:0]  luma_p1_addr,
  input  logic        chroma_p0_en,
  input  logic [8:0]  chroma_p0_addr,
  input  logic        chroma_p1_en,
  input  logic [8:0]  chroma_p1_addr,
  output logic [31:0] p0_luma,
  output logic [31:0] p0_chroma,
  output logic [31:0] p1_luma,
  output logic [31:0] p1_chroma
);

  // --------------------------------------------------------------------------
  // Fill beats, written as two words in free port-0 cycles
  // --------------------------------------------------------------------------

  // A spare beat register lets a beat wait here rather than in the read
  // engine, whose window beats behind it would otherwise stall.
  logic        beat_valid;
  logic        beat_second;
  logic [8:0]  beat_addr;
  logic [63:0] beat_luma;
  logic [63:0] beat_chroma;
  logic        beat_write;
  logic        beat_free;
  logic        spare_valid;
  logic [8:0]  spare_addr;
  logic [63:0] spare_luma;
  logic [63:0] spare_chroma;
  logic [8:0]  take_addr;
  logic        fill_take;

  assign beat_write     = beat_valid && !p0_busy;
  assign beat_free      = !beat_valid || (beat_write && beat_second);
  assign tilefill_ready = !spare_valid;
  assign fill_take      = tilefill_valid && tilefill_ready;

  // Half h, line i, word column w at 256 h + 28 i + w
  assign take_addr = {tilefill_half, 8'(28 * tilefill_line) + 8'(tilefill_wcol)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_second <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (beat_free && (spare_valid || fill_take)) begin
        beat_valid  <= 1'b1;
        beat_second <= 1'b0;
      end else if (beat_write) begin
        beat_second <= 1'b1;
        if (beat_second) begin
          beat_valid <= 1'b0;
        end
      end

      if (fill_take && !beat_free) begin
        spare_valid <= 1'b1;
      end else if (beat_free) begin
        spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free && spare_valid) begin
      beat_addr   <= spare_addr;
      beat_luma   <= spare_luma;
      beat_chroma <= spare_chroma;
    end else if (beat_free && fill_take) begin
      beat_addr   <= take_addr;
      beat_luma   <= tilefill_luma;
      beat_chroma <= tilefill_chroma;
    end
    if (fill_take && !beat_free) begin
      spare_addr   <= take_addr;
      spare_luma   <= tilefill_luma;
      spare_chroma <= tilefill_chroma;
    end
  end

  // --------------------------------------------------------------------------
  // Macros: 0 luma, 1 chroma
  // --------------------------------------------------------------------------

  logic [8:0]  fill_addr;
  logic [31:0] luma_p0_rdata;
  logic [31:0] luma_p1_rdata;
  logic [31:0] chroma_p0_rdata;
  logic [31:0] chroma_p1_rdata;

  assign fill_addr = beat_addr + 9'(beat_second);

  mcdi_sram_512x32 u_luma (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (luma_p0_en || beat_write),
    .p0_we    (beat_write),
    .p0_addr  (p0_busy ? luma_p0_addr : fill_addr),
    .p0_wdata (beat_second ? beat_luma[63:32] : beat_luma[31:0]),
    .p0_rdata (luma_p0_rdata),
    .p1_en    (luma_p1_en),
    .p1_addr  (luma_p1_addr),
    .p1_rdata (luma_p1_rdata)
  );

  mcdi_sram_512x32 u_chroma (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (chroma_p0_en || beat_write),
    .p0_we    (beat_write),
    .p0_addr  (p0_busy ? chroma_p0_addr : fill_addr),
    .p0_wdata (beat_second ? beat_chroma[63:32] : beat_chroma[31:0]),
    .p0_rdata (chroma_p0_rdata),
    .p1_en    (chroma_p1_en),
    .p1_addr  (chroma_p1_addr),
    .p1_rdata (chroma_p1_rdata)
  );

  always_ff @(posedge clk) begin
    p0_luma   <= luma_p0_rdata;
    p0_chroma <= chroma_p0_rdata;
    p1_luma   <= luma_p1_rdata;
    p1_chroma <= chroma_p1_rdata;
  end

endmodule
