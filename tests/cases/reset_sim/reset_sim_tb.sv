// ----------------------------------------------------------------------------
// reset_sim_tb.sv: four-state reset check of the control outputs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_sim_tb;

  localparam real CORE_PERIOD_NS      = 10.0;
  localparam real FABRIC_PERIOD_NS    = 20.026;
  localparam int  CORE_RESET_CYCLES   = 8;
  localparam int  FABRIC_RESET_CYCLES = 6;
  localparam int  IDLE_CYCLES         = 400;
  localparam int  FAULT_LINES         = 3;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;

  // --------------------------------------------------------------------------
  // Design, inputs held at known idle values
  // --------------------------------------------------------------------------

  // The slave holds every READY low, so a VALID that comes up unknown is
  // never cleared by a handshake and stays visible.

  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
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
  // Checked outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 10;

  typedef enum int {KNOWN, ZERO} rule_t;

  localparam string NAMES [OUTPUTS] = '{
    "axi_arvalid", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_rready",
    "axi_bready", "ahb_hreadyout", "ahb_hresp", "irq", "scan_out"
  };
  localparam int    WIDTHS [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 8};
  localparam bit    FABRIC_SIDE [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 0};

  // VALIDs fall with the core reset, irq is low in the fabric reset, and
  // scan_out is 0 whenever scan_en is low.
  localparam rule_t IN_RESET [OUTPUTS] = '{
    ZERO, ZERO, ZERO, KNOWN, KNOWN, KNOWN, KNOWN, KNOWN, ZERO, ZERO
  };
  localparam rule_t AFTER_RESET [OUTPUTS] = '{
    KNOWN, KNOWN, KNOWN, KNOWN, KNOWN, KNOWN, KNOWN, KNOWN, KNOWN, ZERO
  };

  function automatic logic [7:0] port_value(int index);
    case (index)
      0:       return {7'd0, axi_arvalid};
      1:       return {7'd0, axi_awvalid};
      2:       return {7'd0, axi_wvalid};
      3:       return {7'd0, axi_wlast};
      4:       return {7'd0, axi_rready};
      5:       return {7'd0, axi_bready};
      6:       return {7'd0, ahb_hreadyout};
      7:       return {7'd0, ahb_hresp};
      8:       return {7'd0, irq};
      default: return scan_out;
    endcase
  endfunction

  function automatic string bits(logic [7:0] value, int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--) begin
      case (value[i])
        1'b0:    text = {text, "0"};
        1'b1:    text = {text, "1"};
        1'bz:    text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  function automatic bit obeys(logic [7:0] value, rule_t rule);
    if (rule == ZERO) begin
      return value === 8'd0;
    end
    return !$isunknown(value);
  endfunction

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  // Phase of each domain: 0 before its reset, 1 in reset, 2 released
  int phase [2] = '{0, 0};

  int         samples [OUTPUTS][2] = '{default: 0};
  int         faults  [OUTPUTS][2] = '{default: 0};
  logic [7:0] last    [OUTPUTS][2] = '{default: 'x};

  task automatic sample(bit fabric_side);
    int         stage;
    logic [7:0] value;
    rule_t      rule;

    if (phase[fabric_side] == 0) begin
      return;
    end
    stage = phase[fabric_side] - 1;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (FABRIC_SIDE[index] != fabric_side) begin
        continue;
      end
      value = port_value(index);
      rule  = stage == 0 ? IN_RESET[index] : AFTER_RESET[index];
      samples[index][stage]++;
      last[index][stage] = value;
      if (!obeys(value, rule)) begin
        faults[index][stage]++;
        if (faults[index][stage] <= FAULT_LINES) begin
          $display("RESET_SIM FAULT %s %s time=%0t value=%s expected=%s", NAMES[index],
                   stage == 0 ? "reset" : "idle", $time, bits(value, WIDTHS[index]),
                   rule == ZERO ? "zero" : "known");
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    sample(1'b0);
  end

  always @(negedge fabric_clk) begin
    sample(1'b1);
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The resets fall 1 ns after time 0, ahead of the first rising edge, so
  // that every reset pin sees a real edge and no assertion in the design
  // samples a state that was never reset. Releases fall on falling edges.
  initial begin
    $timeformat(-9, 1, "ns", 0);
    #1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    phase        = '{1, 1};

    // Sampled once before any clock edge, so a reset that acts only on the
    // clock is caught
    #0.5;
    sample(1'b0);
    sample(1'b1);

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        phase[0]   = 2;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        phase[1]     = 2;
      end
    join

    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(posedge core_clk);
    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  task automatic report();
    int total_faults = 0;
    bit sampled      = 1'b1;

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESET_SIM PORT %s reset=%s idle=%s samples=%0d/%0d faults=%0d/%0d", NAMES[index],
               bits(last[index][0], WIDTHS[index]), bits(last[index][1], WIDTHS[index]),
               samples[index][0], samples[index][1], faults[index][0], faults[index][1]);
      total_faults += faults[index][0] + faults[index][1];
      if (samples[index][0] == 0 || samples[index][1] == 0) begin
        sampled = 1'b0;
      end
    end

    if (total_faults == 0 && sampled) begin
      $display("RESET_SIM PASS");
    end else begin
      $display("RESET_SIM FAIL");
    end
  endtask

endmodule
