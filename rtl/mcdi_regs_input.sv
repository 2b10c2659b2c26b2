// ----------------------------------------------------------------------------
// mcdi_regs_input.sv: registers of one video input
// ----------------------------------------------------------------------------

module mcdi_regs_input
  import mcdi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [5:0]  offset,
  input  logic [31:0] wdata,
  output input_cfg_t  cfg
);

  // Word offsets
  localparam logic [5:0] WIDTH      = 6'd0;
  localparam logic [5:0] HEIGHT     = 6'd1;
  localparam logic [5:0] FIELD_BASE = 6'd2;
  localparam logic [5:0] FIELD_BUF  = 6'd3;
  localparam logic [5:0] IN_STRIDE  = 6'd4;
  localparam logic [5:0] FRAME_BASE = 6'd5;
  localparam logic [5:0] FRAME_BUF  = 6'd6;
  localparam logic [5:0] OUT_STRIDE = 6'd7;
  localparam logic [5:0] VEC_BASE   = 6'd8;
  localparam logic [5:0] VEC_BUF    = 6'd9;

  logic [WIDTH_BITS-1:0]  width;
  logic [HEIGHT_BITS-1:0] height;
  logic [31:4]            field_base;
  logic [31:4]            field_buf;
  logic [15:4]            in_stride;
  logic [31:4]            frame_base;
  logic [31:4]            frame_buf;
  logic [15:4]            out_stride;
  logic [31:4]            vec_base;
  logic [31:4]            vec_buf;

  // Write on the bank clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width      <= '0;
      height     <= '0;
      field_base <= '0;
      field_buf  <= '0;
      in_stride  <= '0;
      frame_base <= '0;
      frame_buf  <= '0;
      out_stride <= '0;
      vec_base   <= '0;
      vec_buf    <= '0;
    end else if (write) begin
      case (offset)
        WIDTH:      width      <= wdata[WIDTH_BITS-1:0];
        HEIGHT:     height     <= wdata[HEIGHT_BITS-1:0];
        FIELD_BASE: field_base <= wdata[31:4];
        FIELD_BUF:  field_buf  <= wdata[31:4];
        IN_STRIDE:  in_stride  <= wdata[15:4];
        FRAME_BASE: frame_base <= wdata[31:4];
        FRAME_BUF:  frame_buf  <= wdata[31:4];
        OUT_STRIDE: out_stride <= wdata[15:4];
        VEC_BASE:   vec_base   <= wdata[31:4];
        VEC_BUF:    vec_buf    <= wdata[31:4];
        default:    ;
      endcase
    end
  end

  // Unused low address bits read as 0
  assign cfg.width      = width;
  assign cfg.height     = height;
  assign cfg.field_base = {field_base, 4'd0};
  assign cfg.field_buf  = {field_buf, 4'd0};
  assign cfg.in_stride  = {in_stride, 4'd0};
  assign cfg.frame_base = {frame_base, 4'd0};
  assign cfg.frame_buf  = {frame_buf, 4'd0};
  assign cfg.out_stride = {out_stride, 4'd0};
  assign cfg.vec_base   = {vec_base, 4'd0};
  assign cfg.vec_buf    = {vec_buf, 4'd0};

endmodule
