// ----------------------------------------------------------------------------
// mcdi_tb_ahb_master.sv: AHB-Lite master for register access
// ----------------------------------------------------------------------------

module mcdi_tb_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = SIZE_WORD;
    hwdata = '0;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // Signals change and are read on the falling edge of clk, half a cycle
  // away from the design's own edge, so that every simulator sees the same
  // cycle. The task starts on a falling edge and returns on the falling edge
  // after the transfer has ended.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output logic error,
                          output int wait_states);
    logic error_started;

    // Address phase
    hsel   = 1'b1;
    haddr  = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize  = size;
    while (hready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);

    // Data phase
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = SIZE_WORD;
    hwdata = write ? data : 32'd0;
    error_started = 1'b0;
    wait_states   = 0;
    while (hready !== 1'b1) begin
      if (hresp === 1'b1) begin
        error_started = 1'b1;
      end
      else if (!error_started) begin
        wait_states++;
      end
      else begin
        fail($sformatf("HRESP fell during the ERROR response to 0x%03x", address));
      end
      @(negedge clk);
    end

    // Response, taken before the edge that ends the transfer
    if ($isunknown(hresp)) begin
      fail($sformatf("HRESP is unknown at the end of the transfer to 0x%03x", address));
    end
    if (hresp === 1'b1 && !error_started) begin
      fail($sformatf("one-cycle ERROR response to 0x%03x", address));
    end
    error     = hresp;
    read_data = hrdata;
    @(negedge clk);
  endtask

  // Two writes as a pipelined master issues them: the second address phase
  // lies in the first transfer's data phase and is taken in its last cycle.
  // Both must be answered OKAY.
  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                            input logic [11:0] second_address, input logic [31:0] second_data,
                            output logic first_error, output logic second_error);
    // Address phase of the first
    hsel   = 1'b1;
    haddr  = first_address;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b1;
    hsize  = SIZE_WORD;
    while (hready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);

    // Data phase of the first and address phase of the second
    haddr  = second_address;
    hwdata = first_data;
    while (hready !== 1'b1) begin
      if (hresp !== 1'b0) begin
        fail($sformatf("HRESP is %b while the write to 0x%03x waits", hresp, first_address));
      end
      @(negedge clk);
    end
    first_error = hresp;
    @(negedge clk);

    // Data phase of the second
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hwdata = second_data;
    while (hready !== 1'b1) begin
      if (hresp !== 1'b0) begin
        fail($sformatf("HRESP is %b while the write to 0x%03x waits", hresp, second_address));
      end
      @(negedge clk);
    end
    second_error = hresp;
    @(negedge clk);
  endtask

endmodule
