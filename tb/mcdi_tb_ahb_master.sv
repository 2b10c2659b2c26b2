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

endmodule
