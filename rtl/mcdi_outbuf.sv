// ----------------------------------------------------------------------------
// mcdi_outbuf.sv: output buffer and lane result packing
// ----------------------------------------------------------------------------

module mcdi_outbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lane results, lane 0 even columns and lane 1 odd columns
  input  logic        lane_valid,
  input  logic [15:0] lane_tag,
  input  logic [7:0]  lane0_missing_luma,
  input  logic [7:0]  lane0_missing_chroma,
  input  logic [7:0]  lane0_field_luma,
  input  logic [7:0]  lane0_field_chroma,
  input  logic [7:0]  lane1_missing_luma,
  input  logic [7:0]  lane1_missing_chroma,
  input  logic [7:0]  lane1_field_luma,
  input  logic [7:0]  lane1_field_chroma,

  // A group is completely written
  output logic        group_done,
  output logic [1:0]  group_done_index,

  // Reads by the fetch engine
  input  logic        outrd_en,
  input  logic [8:0]  outrd_addr,
  output logic [31:0] outrd_luma,
  output logic [31:0] outrd_chroma
);

  // --------------------------------------------------------------------------
  // Tag fields
  // --------------------------------------------------------------------------

  logic [1:0] tag_pixel;
  logic [1:0] tag_line;
  logic [1:0] tag_column;
  logic       tag_row;
  logic [1:0] tag_group;
  logic       tag_final;
  logic       tag_parity;

  assign tag_pixel  = lane_tag[1:0];
  assign tag_line   = lane_tag[3:2];
  assign tag_column = lane_tag[5:4];
  assign tag_row    = lane_tag[6];
  assign tag_group  = {lane_tag[10], lane_tag[7]};
  assign tag_final  = lane_tag[8];
  assign tag_parity = lane_tag[9];

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  logic [15:0] low_missing_luma;
  logic [15:0] low_missing_chroma;
  logic [15:0] low_field_luma;
  logic [15:0] low_field_chroma;
  logic        word_complete;
  logic [3:0]  frame_line_missing;
  logic [3:0]  frame_line_field;
  logic [2:0]  word_column;

  assign word_complete      = lane_valid && tag_pixel[0];
  assign frame_line_missing = {tag_row, tag_line, ~tag_parity};
  assign frame_line_field   = {tag_row, tag_line, tag_parity};
  assign word_column        = {tag_column, tag_pixel[1]};

  always_ff @(posedge clk) begin
    if (lane_valid && !tag_pixel[0]) begin
      low_missing_luma   <= {lane1_missing_luma, lane0_missing_luma};
      low_missing_chroma <= {lane1_missing_chroma, lane0_missing_chroma};
      low_field_luma     <= {lane1_field_luma, lane0_field_luma};
      low_field_chroma   <= {lane1_field_chroma, lane0_field_chroma};
    end
  end

  // The missing-line word is written in the next cycle, the field-line word
  // in the one after, so one write a cycle keeps pace with the lanes.
  logic        first_valid;
  logic [8:0]  first_addr;
  logic [31:0] first_luma;
  logic [31:0] first_chroma;
  logic        second_valid;
  logic        second_last;
  logic [8:0]  second_addr;
  logic [31:0] second_luma;
  logic [31:0] second_chroma;
  logic        pending_last;
  logic [1:0]  pending_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid      <= 1'b0;
      second_valid     <= 1'b0;
      second_last      <= 1'b0;
      group_done       <= 1'b0;
      group_done_index <= '0;
    end else begin
      first_valid      <= word_complete;
      second_valid     <= first_valid;
      second_last      <= first_valid && pending_last;
      group_done       <= second_valid && second_last;
      group_done_index <= pending_group;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      first_addr    <= {tag_group, frame_line_missing, word_column};
      first_luma    <= {lane1_missing_luma, lane0_missing_luma, low_missing_luma};
      first_chroma  <= {lane1_missing_chroma, lane0_missing_chroma, low_missing_chroma};
      second_addr   <= {tag_group, frame_line_field, word_column};
      second_luma   <= {lane1_field_luma, lane0_field_luma, low_field_luma};
      second_chroma <= {lane1_field_chroma, lane0_field_chroma, low_field_chroma};
      pending_last  <= tag_final && tag_line == 2'd3 && tag_pixel == 2'd3;
      pending_group <= tag_group;
    end
  end

  // --------------------------------------------------------------------------
  // Macros: 0 luma, 1 chroma
  // --------------------------------------------------------------------------

  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_luma;
  logic [31:0] write_chroma;
  logic [31:0] luma_p0_rdata;
  logic [31:0] chroma_p0_rdata;

  assign write_en     = first_valid || second_valid;
  assign write_addr   = first_valid ? first_addr : second_addr;
  assign write_luma   = first_valid ? first_luma : second_luma;
  assign write_chroma = first_valid ? first_chroma : second_chroma;

  mcdi_sram_512x32 u_luma (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (write_en),
    .p0_we    (1'b1),
    .p0_addr  (write_addr),
    .p0_wdata (write_luma),
    .p0_rdata (luma_p0_rdata),
    .p1_en    (outrd_en),
    .p1_addr  (outrd_addr),
    .p1_rdata (outrd_luma)
  );

  mcdi_sram_512x32 u_chroma (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (write_en),
    .p0_we    (1'b1),
    .p0_addr  (write_addr),
    .p0_wdata (write_chroma),
    .p0_rdata (chroma_p0_rdata),
    .p1_en    (outrd_en),
    .p1_addr  (outrd_addr),
    .p1_rdata (outrd_chroma)
  );

  // One write a cycle: words complete every second cycle at most
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(first_valid && second_valid));
    end
  end

endmodule
