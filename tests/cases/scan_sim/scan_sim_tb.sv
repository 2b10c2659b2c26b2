// ----------------------------------------------------------------------------
// scan_sim_tb.sv: scan shift through the stitched netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_sim_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  MAX_CYCLES      = 65536;
  localparam int  FUNCTION_CYCLES = 4;

  // --------------------------------------------------------------------------
  // Shift clock on both clock ports, resets inactive
  // --------------------------------------------------------------------------

  logic shift_clk    = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic core_clk;
  logic fabric_clk;

  assign core_clk   = shift_clk;
  assign fabric_clk = shift_clk;

  always #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // --------------------------------------------------------------------------
  // Design, other inputs idle
  // --------------------------------------------------------------------------

  // scan_in stays unknown until the first pattern word, so the rising edge
  // ahead of it shifts in nothing that could pass for pattern data
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = 'x;
  logic [7:0]   scan_out;

  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready    = 1'b0;
  logic [3:0]   axi_rid        = '0;
  logic [127:0] axi_rdata      = '0;
  logic [1:0]   axi_rresp      = '0;
  logic         axi_rlast      = 1'b0;
  logic         axi_rvalid     = 1'b0;
  logic         axi_rready;

  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready    = 1'b0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready     = 1'b0;
  logic [3:0]   axi_bid        = '0;
  logic [1:0]   axi_bresp      = '0;
  logic         axi_bvalid     = 1'b0;
  logic         axi_bready;

  logic         ahb_hsel       = 1'b0;
  logic [11:0]  ahb_haddr      = '0;
  logic [1:0]   ahb_htrans     = '0;
  logic         ahb_hwrite     = 1'b0;
  logic [2:0]   ahb_hsize      = 3'd2;
  logic [31:0]  ahb_hwdata     = '0;
  logic         ahb_hready     = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         fs_main        = 1'b0;
  logic         fs_main_bottom = 1'b0;
  logic         fs_pip         = 1'b0;
  logic         fs_pip_bottom  = 1'b0;
  logic         irq;

  mcdi dut (.*);

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  int         cycles;
  int         snapshot_cycle;
  event       snapshot;

  function automatic string bits(logic [7:0] value);
    string text = "";
    for (int i = 7; i >= 0; i--) begin
      case (value[i])
        1'b0:    text = {text, "0"};
        1'b1:    text = {text, "1"};
        1'bz:    text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Inputs change and scan_out is sampled on falling edges, so the sample of
  // shift cycle c shows what the rising edge of cycle c - 1 left in the last
  // flop. A chain of L flops then gives back pattern word c - L at cycle c.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("snapshot=%d", snapshot_cycle)) begin
      $fatal(1, "SCAN_SIM needs +pattern=FILE, +cycles=N and +snapshot=C");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN_SIM cycles=%0d is out of range", cycles);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    // scan_en rises before the first clock edge, so no flop captures
    // functional data and every chain starts unknown
    #(SHIFT_PERIOD_NS / 8.0);
    $display("SCAN_SIM FUNCTION start %s", bits(scan_out));
    #(SHIFT_PERIOD_NS / 8.0);
    scan_en = 1'b1;

    // Shift, with the flop states read once between two edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      $display("SCAN_SIM SHIFT %0d %s", cycle, bits(scan_out));
      if (cycle == snapshot_cycle) begin
        -> snapshot;
      end
      scan_in = pattern[cycle];
    end
    @(negedge shift_clk);
    $display("SCAN_SIM SHIFT %0d %s", cycles, bits(scan_out));

    // Function mode with the chains full, sampled once before the next
    // rising edge and then on the falling edges after it
    scan_en = 1'b0;
    scan_in = '0;
    #1;
    $display("SCAN_SIM FUNCTION held %s", bits(scan_out));
    repeat (FUNCTION_CYCLES) begin
      @(negedge shift_clk);
      $display("SCAN_SIM FUNCTION clocked %s", bits(scan_out));
    end

    $display("SCAN_SIM DONE %0d", cycles);
    $finish;
  end

endmodule
