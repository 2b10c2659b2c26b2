// ----------------------------------------------------------------------------
// mcdi_tb_probes.sv: clock gate and start rule checks
// ----------------------------------------------------------------------------

`ifdef MCDI_TB_PROBES

// ============================================================================
// Checks and counts
// ============================================================================

module mcdi_tb_probe_check (
  input logic        core_clk,
  input logic        fabric_clk,
  input logic        core_rst_n,
  input logic        fabric_rst_n,
  input logic        fs_main,
  input logic        fs_pip,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic        ahb_hreadyout
);

  localparam int          GATES        = 6;
  localparam int          LANE_0       = 0;
  localparam int          LANE_1       = 1;
  localparam int          ESTIMATOR    = 2;
  localparam int          READ         = 3;
  localparam int          WRITE        = 4;
  localparam int          BANK         = 5;
  localparam logic [9:0]  COMMAND_WORD = 10'h005;

  // Instance names as they stand in the RTL and in flattened netlists
  string gate_path [GATES] = '{"g_lane[0].u_lane.u_clock_gate", "g_lane[1].u_lane.u_clock_gate",
                               "u_estimator.u_clock_gate", "u_fetch.u_read_gate",
                               "u_fetch.u_write_gate", "u_regs.u_bank_gate"};
  string gate_name [GATES] = '{"lane 0", "lane 1", "estimator", "fetch read", "write-back",
                               "register bank"};

  // --------------------------------------------------------------------------
  // Probe registration
  // --------------------------------------------------------------------------

  int    gate_cells [GATES] = '{default: 0};
  int    unknown_cells      = 0;
  string unknown_path       = "";
  int    start_probes       = 0;

  function automatic logic has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int add_gate(input string path);
    for (int gate = 0; gate < GATES; gate++) begin
      if (has_text(path, gate_path[gate])) begin
        gate_cells[gate]++;
        return gate;
      end
    end
    unknown_cells++;
    unknown_path = path;
    return -1;
  endfunction

  function automatic void add_start_probe();
    start_probes++;
  endfunction

  // --------------------------------------------------------------------------
  // Gate enables, as each cell samples them
  // --------------------------------------------------------------------------

  logic gate_open [GATES] = '{default: 1'b0};

  function automatic void sample_gate(input int gate, input logic value);
    if (gate >= 0) begin
      gate_open[gate] = value;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core clock gates
  // --------------------------------------------------------------------------

  // The core is idle from a core reset until it takes a strobe
  logic core_quiet = 1'b1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_quiet <= 1'b1;
    end else if (fs_main || fs_pip) begin
      core_quiet <= 1'b0;
    end
  end

  logic        fetch_open  = 1'b0;
  int          fetch_stops = 0;
  logic [63:0] core_cycle  = '0;

  // Enables are sampled at the rising edge and judged at the falling one,
  // once every cell has reported
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_rst_n) begin
      for (int gate = LANE_0; gate <= WRITE; gate++) begin
        if (core_quiet && gate_open[gate] === 1'b1) begin
          mcdi_tb.fail($sformatf("the %s clock ran in core cycle %0d with no strobe taken since reset",
                                 gate_name[gate], core_cycle));
        end
      end
      for (int gate = LANE_0; gate <= ESTIMATOR; gate++) begin
        if (gate_open[gate] === 1'b1 && (gate_open[READ] !== 1'b1 || gate_open[WRITE] !== 1'b1)) begin
          mcdi_tb.fail($sformatf("the %s clock ran in core cycle %0d with the fetch clocks stopped",
                                 gate_name[gate], core_cycle));
        end
      end
    end
    if (gate_open[READ] !== 1'b1 && gate_open[WRITE] !== 1'b1) begin
      if (fetch_open) begin
        fetch_stops++;
      end
      fetch_open = 1'b0;
    end else begin
      fetch_open = 1'b1;
    end
  end

  int fields_done = 0;

  // Called for every IRQ_STATUS read that shows a done event
  task automatic field_done();
    if (fetch_stops == 0) begin
      mcdi_tb.fail("a done event was read with no stop of the fetch clocks before it");
    end
    fetch_stops = 0;
    fields_done++;
  endtask

  // --------------------------------------------------------------------------
  // Register bank clock
  // --------------------------------------------------------------------------

  // One edge for each register write other than COMMAND, at the end of its
  // data phase. Bus values are taken at the rising edge, before the design's
  // flops change.
  logic bank_due    = 1'b0;
  logic bank_expect = 1'b0;
  int   bank_edges  = 0;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      bank_due    <= 1'b0;
      bank_expect <= 1'b0;
    end else begin
      bank_due    <= ahb_hreadyout && ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_hsize == 3'd2
                     && ahb_haddr[11:2] != COMMAND_WORD;
      bank_expect <= bank_due;
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_rst_n && gate_cells[BANK] != 0) begin
      if (gate_open[BANK] !== bank_expect) begin
        mcdi_tb.fail($sformatf("the register bank clock enable is %b where the bus asks %b",
                               gate_open[BANK], bank_expect));
      end
      if (bank_expect) begin
        bank_edges++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start rule counts
  // --------------------------------------------------------------------------

  int pairs_started = 0;
  int window_waits  = 0;
  int tight_starts  = 0;

  // --------------------------------------------------------------------------
  // End of the run
  // --------------------------------------------------------------------------

  // The RTL has exactly the six gate cells. A netlist may have gates that
  // synthesis inferred, which are left alone, or none at all where the cells
  // were turned into logic, and then says that nothing was checked.
  task automatic finish();
    int cells;
    cells = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_cells[gate] > 1) begin
        mcdi_tb.fail($sformatf("%0d cells claim the %s clock gate", gate_cells[gate], gate_name[gate]));
      end
      cells += gate_cells[gate];
    end
    if (unknown_cells != 0 && start_probes != 0) begin
      mcdi_tb.fail($sformatf("clock gate cell %s is none of the six that the specification lists", unknown_path));
    end
    if (cells != GATES && (cells != 0 || start_probes != 0)) begin
      mcdi_tb.fail($sformatf("%0d of the %0d clock gate cells were found", cells, GATES));
    end
    if (cells == 0) begin
      $display("NOTE clock gates: no clock gate cell in this build, not checked");
    end else begin
      $display("NOTE clock gates: %0d cells checked over %0d core cycles, %0d field ends, %0d register writes, %0d other gate cells",
               cells, core_cycle, fields_done, bank_edges, unknown_cells);
    end
    if (start_probes == 0) begin
      $display("NOTE start rule: no RTL core in this build, not checked");
    end else begin
      $display("NOTE start rule: %0d block pairs started, %0d held by the window, %0d of them at x + 32 columns",
               pairs_started, window_waits, tight_starts);
    end
  endtask

endmodule

// ============================================================================
// Clock gate cell probe
// ============================================================================

module mcdi_tb_gate_probe (
  input wire CLK,
  input wire GATE
);

  int gate = -1;

  initial begin
    gate = mcdi_tb.u_probes.add_gate($sformatf("%m"));
  end

  always @(posedge CLK) begin
    mcdi_tb.u_probes.sample_gate(gate, GATE);
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 mcdi_tb_gate_probe u_gate_probe (
  .CLK  (CLK),
  .GATE (GATE)
);

// ============================================================================
// Start rule probe
// ============================================================================

// A block pair at x = X0 + 8 j starts only once the window holds
// min(x + 32, W) columns of the tile row, and at the latest one slot after
// that and every other condition of its start hold.
module mcdi_tb_start_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        admit,
  input logic        pair_row,
  input logic [3:0]  pair_column,
  input logic [10:0] tile_x0,
  input logic [10:0] tile_width,
  input logic [1:0]  tile_mode,
  input logic        context_ready,
  input logic        others_ready,
  input logic        window_valid,
  input logic [11:0] window_filled
);

  localparam logic [1:0] MODE_INTRA   = 2'd0;
  localparam int         WINDOW_AHEAD = 32;
  localparam int         SLOT_CYCLES  = 16;

  initial begin
    mcdi_tb.u_probes.add_start_probe();
  end

  int   x;
  int   needed;
  logic window_ok;
  logic ready;
  int   waited = 0;
  logic held   = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      waited = 0;
      held   = 1'b0;
    end else if (context_ready && !pair_row) begin
      x         = int'(tile_x0) + 8 * int'(pair_column);
      needed    = (x + WINDOW_AHEAD < int'(tile_width)) ? x + WINDOW_AHEAD : int'(tile_width);
      window_ok = tile_mode == MODE_INTRA || (window_valid && int'(window_filled) >= needed);
      ready     = window_ok && others_ready;

      if (admit) begin
        if (!window_ok) begin
          mcdi_tb.fail($sformatf("block pair at x = %0d started with %0d window columns, needs %0d",
                                 x, window_filled, needed));
        end
        mcdi_tb.u_probes.pairs_started++;
        if (held) begin
          mcdi_tb.u_probes.window_waits++;
          if (int'(window_filled) == needed && needed == x + WINDOW_AHEAD) begin
            mcdi_tb.u_probes.tight_starts++;
          end
        end
        held   = 1'b0;
        waited = 0;
      end else if (ready) begin
        waited++;
        if (waited > SLOT_CYCLES) begin
          mcdi_tb.fail($sformatf("block pair at x = %0d waited %0d cycles with %0d window columns and every other condition met",
                                 x, waited, window_filled));
        end
      end else begin
        waited = 0;
        if (others_ready && !window_ok) begin
          held = 1'b1;
        end
      end
    end else begin
      waited = 0;
    end
  end

endmodule

// Only the RTL has this module, so netlists leave the probe out
bind mcdi_core mcdi_tb_start_probe u_start_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .admit         (admit),
  .pair_row      (next_row),
  .pair_column   (next_column),
  .tile_x0       (ctx_admit.x0),
  .tile_width    (ctx_admit.width),
  .tile_mode     (ctx_admit.mode),
  .context_ready (context_loaded[context_read] && context_settled[context_read]
                  && !context_admitted[context_read]),
  .others_ready  (vec_credits >= (ctx_admit.two_rows ? 3'd2 : 3'd1)
                  && (!group_start || !out_busy[next_out_group])
                  && (ctx_admit.two_rows || !rec_prep.valid)),
  .window_valid  (filled_seen),
  .window_filled (filled_safe)
);

`endif
