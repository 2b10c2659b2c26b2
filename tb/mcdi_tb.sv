// ----------------------------------------------------------------------------
// mcdi_tb.sv: self-checking top-level testbench
// ----------------------------------------------------------------------------

module mcdi_tb;

  localparam logic [11:0] IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] COMMAND        = 12'h014;
  localparam logic [11:0] MAIN_REGISTERS = 12'h100;
  localparam logic [11:0] PIP_REGISTERS  = 12'h200;
  localparam logic [11:0] WIDTH          = 12'h00;
  localparam logic [11:0] HEIGHT         = 12'h04;
  localparam logic [11:0] FRAME_BASE     = 12'h14;
  localparam logic [11:0] FRAME_BUF      = 12'h18;
  localparam logic [11:0] OUT_STRIDE     = 12'h1C;
  localparam logic [2:0]  SIZE_WORD      = 3'd2;
  localparam int          MAIN_DONE      = 0;
  localparam int          PIP_DONE       = 1;

  // Fabric edges are placed this far off twice the core period, so the two
  // clocks slide through every phase instead of staying locked.
  localparam real FABRIC_SKEW_NS  = 0.013;
  localparam real FABRIC_PHASE_NS = 3.1;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  core_period_ns = 10.0;
  logic core_clk       = 1'b0;
  logic fabric_clk     = 1'b0;
  logic core_rst_n     = 1'b1;
  logic fabric_rst_n   = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    fork
      forever begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(FABRIC_PHASE_NS);
        forever begin
          #(core_period_ns + FABRIC_SKEW_NS);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none
  end

  logic [63:0] core_cycle = '0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Design and bench parts
  // --------------------------------------------------------------------------

  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         fs_main        = 1'b0;
  logic         fs_main_bottom = 1'b0;
  logic         fs_pip         = 1'b0;
  logic         fs_pip_bottom  = 1'b0;
  logic         irq;

  logic [31:0]  beats_written;
  logic [63:0]  frame_bytes;

  mcdi dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .fs_main        (fs_main),
    .fs_main_bottom (fs_main_bottom),
    .fs_pip         (fs_pip),
    .fs_pip_bottom  (fs_pip_bottom),
    .irq            (irq)
  );

  mcdi_tb_axi_memory u_memory (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .arid          (axi_arid),
    .araddr        (axi_araddr),
    .arlen         (axi_arlen),
    .arvalid       (axi_arvalid),
    .arready       (axi_arready),
    .rid           (axi_rid),
    .rdata         (axi_rdata),
    .rresp         (axi_rresp),
    .rlast         (axi_rlast),
    .rvalid        (axi_rvalid),
    .rready        (axi_rready),
    .awid          (axi_awid),
    .awaddr        (axi_awaddr),
    .awlen         (axi_awlen),
    .awvalid       (axi_awvalid),
    .awready       (axi_awready),
    .wdata         (axi_wdata),
    .wstrb         (axi_wstrb),
    .wlast         (axi_wlast),
    .wvalid        (axi_wvalid),
    .wready        (axi_wready),
    .bid           (axi_bid),
    .bresp         (axi_bresp),
    .bvalid        (axi_bvalid),
    .bready        (axi_bready),
    .beats_written (beats_written),
    .frame_bytes   (frame_bytes)
  );

  // The design is the only slave, so its HREADYOUT is the bus HREADY
  mcdi_tb_ahb_master u_ahb (
    .clk    (fabric_clk),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hrdata (ahb_hrdata),
    .hresp  (ahb_hresp)
  );

`ifdef MCDI_TB_PROBES
  // Clock gate and start rule checks, bound into the design's cells and RTL
  mcdi_tb_probe_check u_probes (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .fs_main       (fs_main),
    .fs_pip        (fs_pip),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hreadyout (ahb_hreadyout)
  );
`endif

  // --------------------------------------------------------------------------
  // Failure and watchdog
  // --------------------------------------------------------------------------

  string       command_text   = "";
  int          command_line   = 0;
  logic        command_busy   = 1'b0;
  logic [63:0] command_start  = '0;
  longint      watchdog_limit = 200000;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1, "%s", reason);
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n && scan_out !== 8'd0) begin
      fail($sformatf("scan_out is %02x while scan_en is low", scan_out));
    end
  end

  always @(posedge core_clk) begin
    if (command_busy && core_cycle - command_start > 64'(watchdog_limit)) begin
      fail($sformatf("watchdog: '%s' on line %0d waited more than %0d core cycles",
                     command_text, command_line, watchdog_limit));
    end
  end

  // --------------------------------------------------------------------------
  // Clock alignment
  // --------------------------------------------------------------------------

  // The script drives and reads the design on falling edges, half a cycle
  // away from the design's own edges. In Verilator a process woken by a
  // rising edge writes before that edge's flops sample, in other simulators
  // after, so driving on rising edges would shift the stimulus by a cycle.
  // A command starts on the falling edge where the previous command on the
  // same clock ended, or on the next one if time has moved on since.
  realtime core_edge_time   = -1.0;
  realtime fabric_edge_time = -1.0;

  task automatic next_core_edge();
    @(negedge core_clk);
    core_edge_time = $realtime;
  endtask

  task automatic next_fabric_edge();
    @(negedge fabric_clk);
    fabric_edge_time = $realtime;
  endtask

  task automatic align_core();
    if (core_edge_time != $realtime) begin
      next_core_edge();
    end
  endtask

  task automatic align_fabric();
    if (fabric_edge_time != $realtime) begin
      next_fabric_edge();
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset pulses between clock edges
  // --------------------------------------------------------------------------

  // A reset of COUNT 0 is a pulse that no edge of its own clock sees, as an
  // asynchronous assertion allows. The core pulse waits for a core edge that
  // is followed by a fabric edge before the next core edge, so the fabric
  // side samples the crossings while the core has not yet been clocked.
  realtime fabric_rise_time = 0.0;

  always @(posedge fabric_clk) begin
    fabric_rise_time = $realtime;
  end

  task automatic core_reset_pulse();
    realtime fabric_offset;
    do begin
      @(posedge core_clk);
      fabric_offset = fabric_rise_time + 2.0 * (core_period_ns + FABRIC_SKEW_NS) - $realtime;
    end while (fabric_offset < 0.4 * core_period_ns || fabric_offset > 0.95 * core_period_ns);
    #(0.1 * core_period_ns);
    core_rst_n = 1'b0;
    #(0.2 * core_period_ns);
    core_rst_n = 1'b1;
    next_core_edge();
  endtask

  task automatic fabric_reset_pulse();
    @(posedge fabric_clk);
    #(0.1 * core_period_ns);
    fabric_rst_n = 1'b0;
    #(0.2 * core_period_ns);
    fabric_rst_n = 1'b1;
    next_fabric_edge();
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // Copy of the registers written, used to find the frame buffers
  logic [31:0] shadow [1024];
  logic [4:0]  events_seen = '0;
  int          done_count [2];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = '0;
    end
    done_count[0] = 0;
    done_count[1] = 0;
  end

  function automatic string response_name(input logic error);
    return error ? "ERROR" : "OKAY";
  endfunction

  // Only a COMMAND write may take wait states
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] ignored;
    logic        error;
    int          wait_states;
    align_fabric();
    u_ahb.transfer(1'b1, address, data, SIZE_WORD, ignored, error, wait_states);
    fabric_edge_time = $realtime;
    if (error !== expect_error) begin
      fail($sformatf("write of %08x to 0x%03x answered %s", data, address, response_name(error)));
    end
    if (wait_states != 0 && address != COMMAND) begin
      fail($sformatf("write to 0x%03x took %0d wait states", address, wait_states));
    end
    if (!error) begin
      shadow[address[11:2]] = data;
    end
  endtask

  // Two writes with no idle cycle between them, both to be answered OKAY
  task automatic ahb_write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                                input logic [11:0] second_address, input logic [31:0] second_data);
    logic first_error;
    logic second_error;
    align_fabric();
    u_ahb.write_pair(first_address, first_data, second_address, second_data, first_error, second_error);
    fabric_edge_time = $realtime;
    if (first_error !== 1'b0 || second_error !== 1'b0) begin
      fail($sformatf("writes of %08x to 0x%03x and %08x to 0x%03x back to back answered %s and %s",
                     first_data, first_address, second_data, second_address,
                     response_name(first_error), response_name(second_error)));
    end
    shadow[first_address[11:2]]  = first_data;
    shadow[second_address[11:2]] = second_data;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int   wait_states;
    align_fabric();
    u_ahb.transfer(1'b0, address, 32'd0, SIZE_WORD, data, error, wait_states);
    fabric_edge_time = $realtime;
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03x answered ERROR", address));
    end
    if (wait_states != 0) begin
      fail($sformatf("read of 0x%03x took %0d wait states", address, wait_states));
    end
    if (address == IRQ_STATUS) begin
      events_seen = events_seen | data[4:0];
    end
  endtask

  // A transfer of another size must end in ERROR whatever its address
  task automatic ahb_wrong_size(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input logic [2:0] size);
    logic [31:0] ignored;
    logic        error;
    int          wait_states;
    align_fabric();
    u_ahb.transfer(write, address, data, size, ignored, error, wait_states);
    fabric_edge_time = $realtime;
    if (error !== 1'b1) begin
      fail($sformatf("%s of 0x%03x with HSIZE %0d answered %s", write ? "write" : "read",
                     address, size, response_name(error)));
    end
  endtask

  // Reads IRQ_STATUS, clears what it holds and counts the done events
  task automatic service_events();
    logic [31:0] status;
    ahb_read(IRQ_STATUS, status);
    if (status[4:0] != 5'd0) begin
      ahb_write(IRQ_STATUS, {27'd0, status[4:0]}, 1'b0);
    end
    if (status[MAIN_DONE]) begin
      done_count[0]++;
    end
    if (status[PIP_DONE]) begin
      done_count[1]++;
    end
`ifdef MCDI_TB_PROBES
    if (status[MAIN_DONE] || status[PIP_DONE]) begin
      u_probes.field_done();
    end
`endif
  endtask

  // --------------------------------------------------------------------------
  // Throughput
  // --------------------------------------------------------------------------

  realtime     measure_time  = 0.0;
  logic [63:0] measure_bytes = '0;

  task automatic mark_input_frames(input logic [11:0] registers);
    u_memory.mark_frames(shadow[(registers + FRAME_BASE) >> 2] & 32'hFFFF_FFF0,
                         shadow[(registers + FRAME_BUF) >> 2] & 32'hFFFF_FFF0,
                         shadow[(registers + OUT_STRIDE) >> 2] & 32'h0000_FFF0,
                         shadow[(registers + WIDTH) >> 2] & 32'h0000_07FF,
                         shadow[(registers + HEIGHT) >> 2] & 32'h0000_03FF);
  endtask

  // --------------------------------------------------------------------------
  // Window strips and group writes
  // --------------------------------------------------------------------------

  // Reads and writes are placed in the field and frame buffers from the
  // registers as last written. In a field wider than 32 pixels only the
  // window's reads lie inside one 64-byte strip of a field line, because
  // every tile line spans a strip boundary. A line that crosses a 4 KB page comes as two bursts, and the
  // second continues the first.
  localparam logic [11:0] FIELD_BASE    = 12'h08;
  localparam logic [11:0] FIELD_BUF     = 12'h0C;
  localparam logic [11:0] IN_STRIDE     = 12'h10;
  localparam int          STRIP_BYTES   = 64;
  localparam int          STRIPS        = 64;
  localparam int          WINDOW_LINES  = 24;
  localparam int          GROUP_LINES   = 16;
  localparam int          PAGE_BYTES    = 4096;
  localparam int          SLOT_CYCLES   = 16;
  localparam int          SLOT_AFTER    = 11;
  localparam int          WRITE_AFTER   = 160;
  localparam int          GROUP_GAP     = 160;

  typedef struct {
    logic [31:0] address;
    int          beats;
    int          strip;
    logic        line_end;
  } read_piece_t;

  function automatic logic [31:0] input_register(input int unit, input logic [11:0] offset);
    return shadow[((unit == 0 ? MAIN_REGISTERS : PIP_REGISTERS) + offset) >> 2];
  endfunction

  function automatic read_piece_t place_read(input logic [31:0] address, input int beats,
                                             input read_piece_t previous);
    read_piece_t piece;
    piece = '{address: address, beats: beats, strip: -1, line_end: 1'b0};
    for (int unit = 0; unit < 2; unit++) begin
      longint base;
      longint spacing;
      longint stride;
      longint line_bytes;
      longint column;
      longint strip_end;
      int     strip;
      base       = input_register(unit, FIELD_BASE) & 32'hFFFF_FFF0;
      spacing    = input_register(unit, FIELD_BUF) & 32'hFFFF_FFF0;
      stride     = input_register(unit, IN_STRIDE) & 32'h0000_FFF0;
      line_bytes = 2 * (input_register(unit, WIDTH) & 32'h0000_07FF);
      if (stride == 0 || spacing == 0 || longint'(address) < base
          || longint'(address) >= base + 8 * spacing) begin
        continue;
      end
      column    = ((longint'(address) - base) % spacing) % stride;
      strip     = int'(column / STRIP_BYTES);
      strip_end = (STRIP_BYTES * (strip + 1) < line_bytes) ? STRIP_BYTES * (strip + 1) : line_bytes;
      if (strip >= STRIPS || column + 16 * beats > strip_end) begin
        continue;
      end
      if (column % STRIP_BYTES == 0
          || (previous.strip == strip && !previous.line_end && address % PAGE_BYTES == 0
              && previous.address + 16 * previous.beats == address)) begin
        piece.strip    = strip;
        piece.line_end = column + 16 * beats == strip_end;
        return piece;
      end
    end
    return piece;
  endfunction

  // Slot ends are the 16th, 32nd and every further 16th rising edge after
  // the release of core_rst_n
  logic [3:0] slot_phase = '0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 4'd1;
    end
  end

  // Strip completion: the last beat of the strip's 24th window line, and
  // the first slot end at least SLOT_AFTER edges after it
  read_piece_t read_pieces [$];
  read_piece_t last_piece;
  int          piece_beat = 0;
  int          strip_lines [STRIPS];
  logic [63:0] strip_slot  [STRIPS];
  logic [63:0] strip_beat  [STRIPS];
  logic        strip_seen  [STRIPS];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pieces.delete();
      piece_beat = 0;
      last_piece = '{address: '0, beats: 0, strip: -1, line_end: 1'b0};
      for (int strip = 0; strip < STRIPS; strip++) begin
        strip_lines[strip] = 0;
        strip_seen[strip]  = 1'b0;
      end
    end else begin
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && read_pieces.size() != 0) begin
        if (piece_beat + 1 == read_pieces[0].beats) begin
          if (read_pieces[0].line_end) begin
            int strip;
            strip = read_pieces[0].strip;
            strip_lines[strip]++;
            if (strip_lines[strip] == WINDOW_LINES) begin
              strip_lines[strip] = 0;
              strip_beat[strip]  = core_cycle;
              strip_slot[strip]  = core_cycle + 64'(SLOT_AFTER)
                                   + 64'((2 * SLOT_CYCLES - 1 - SLOT_AFTER - int'(slot_phase)) % SLOT_CYCLES);
              strip_seen[strip]  = 1'b1;
            end
          end
          void'(read_pieces.pop_front());
          piece_beat = 0;
        end else begin
          piece_beat++;
        end
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        last_piece = place_read(axi_araddr, int'(axi_arlen) + 1, last_piece);
        read_pieces.push_back(last_piece);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block start latency
  // --------------------------------------------------------------------------

  // The first write of group k (frame line 16 t, column 32 k) is timed from
  // the edge at which AWVALID first shows its address, so that throttled
  // AWREADY does not move it. Groups that open a tile are left out, because
  // the tile command may hold their first pair. A group is timed only when
  // its write is due GROUP_GAP cycles or more after the previous group's,
  // so that neither the pairs before it nor the write-back can hold it.
  logic        aw_waiting    = 1'b0;
  logic [63:0] group_time [STRIPS];
  longint      group_line [STRIPS];
  int          group_unit [STRIPS];
  logic        group_seen [STRIPS];
  int          groups_timed  = 0;

  task automatic time_group(input int unit, input longint line, input int group, input int width,
                            input int height);
    logic [63:0] expected;
    if (group % 3 == 0 || !group_seen[group - 1] || group_line[group - 1] != line
        || group_unit[group - 1] != unit || 32 * group + 32 >= width || line / 2 + 8 > height
        || !strip_seen[group + 1]) begin
      return;
    end
    expected = strip_slot[group + 1] + 64'(WRITE_AFTER);
    if (expected < group_time[group - 1] + 64'(GROUP_GAP)) begin
      return;
    end
    groups_timed++;
    if (core_cycle > expected) begin
      fail($sformatf("first write of frame line %0d at column %0d in core cycle %0d, %0d cycles late: window strip %0d ended in cycle %0d, which sets cycle %0d",
                     line, 32 * group, core_cycle, core_cycle - expected, group + 1, strip_beat[group + 1], expected));
    end else if (core_cycle < expected) begin
      fail($sformatf("first write of frame line %0d at column %0d in core cycle %0d, %0d cycles early: window strip %0d ended in cycle %0d, which sets cycle %0d",
                     line, 32 * group, core_cycle, expected - core_cycle, group + 1, strip_beat[group + 1], expected));
    end
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aw_waiting = 1'b0;
      for (int group = 0; group < STRIPS; group++) begin
        group_seen[group] = 1'b0;
      end
    end else if (axi_awvalid === 1'b1 && !aw_waiting) begin
      aw_waiting = axi_awready !== 1'b1;
      for (int unit = 0; unit < 2; unit++) begin
        longint base;
        longint spacing;
        longint stride;
        longint offset;
        longint line;
        longint column;
        int     group;
        int     width;
        base    = input_register(unit, FRAME_BASE) & 32'hFFFF_FFF0;
        spacing = input_register(unit, FRAME_BUF) & 32'hFFFF_FFF0;
        stride  = input_register(unit, OUT_STRIDE) & 32'h0000_FFF0;
        width   = int'(input_register(unit, WIDTH) & 32'h0000_07FF);
        if (stride == 0 || spacing == 0 || longint'(axi_awaddr) < base
            || longint'(axi_awaddr) >= base + 4 * spacing) begin
          continue;
        end
        offset = (longint'(axi_awaddr) - base) % spacing;
        line   = offset / stride;
        column = offset % stride;
        if (line % GROUP_LINES != 0 || column % STRIP_BYTES != 0 || column >= 2 * width) begin
          continue;
        end
        group = int'(column / STRIP_BYTES);
        if (group + 1 >= STRIPS) begin
          continue;
        end
        time_group(unit, line, group, width, int'(input_register(unit, HEIGHT) & 32'h0000_03FF));
        group_time[group] = core_cycle;
        group_line[group] = line;
        group_unit[group] = unit;
        group_seen[group] = 1'b1;
        break;
      end
    end else begin
      aw_waiting = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Script
  // --------------------------------------------------------------------------

  string case_folder = "tests/cases";
  logic  script_done = 1'b0;
  string test_name   = "";

  function automatic string trimmed(input string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line.getc(last) == 8'h0A || line.getc(last) == 8'h0D || line.getc(last) == 8'h20)) begin
      last--;
    end
    return line.substr(0, last);
  endfunction

  task automatic bad_line(input string line);
    fail($sformatf("cannot read line %0d of the script: %s", command_line, trimmed(line)));
  endtask

  task automatic run_command(input string line);
    string       command;
    string       word;
    string       input_name;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    int          count;
    int          bytes;
    int          lines;
    int          index;
    logic [31:0] stride;

    void'($sscanf(line, "%s", command));
    case (command)

      "write": begin
        if ($sscanf(line, "%s %h %h", word, address, data) != 3) bad_line(line);
        ahb_write(address[11:0], data, 1'b0);
      end

      "write_error": begin
        if ($sscanf(line, "%s %h %h", word, address, data) != 3) bad_line(line);
        ahb_write(address[11:0], data, 1'b1);
      end

      "write_size": begin
        if ($sscanf(line, "%s %h %h %h", word, address, data, value) != 4 || value == 2 || value > 7) bad_line(line);
        ahb_wrong_size(1'b1, address[11:0], data, value[2:0]);
      end

      "read_size": begin
        if ($sscanf(line, "%s %h %h", word, address, value) != 3 || value == 2 || value > 7) bad_line(line);
        ahb_wrong_size(1'b0, address[11:0], 32'd0, value[2:0]);
      end

      "read": begin
        if ($sscanf(line, "%s %h %h %h", word, address, data, mask) != 4) bad_line(line);
        ahb_read(address[11:0], value);
        if ((value & mask) !== data) begin
          fail($sformatf("read of 0x%03x on line %0d gave %08x, expected %08x under mask %08x",
                         address, command_line, value, data, mask));
        end
      end

      "poll": begin
        if ($sscanf(line, "%s %h %h %h", word, address, data, mask) != 4) bad_line(line);
        do begin
          ahb_read(address[11:0], value);
        end while ((value & mask) !== data);
      end

      "load": begin
        if ($sscanf(line, "%s %h %h %d %d %d", word, address, stride, bytes, lines, index) != 6) bad_line(line);
        u_memory.load(address, stride, bytes, lines, index);
      end

      "check": begin
        if ($sscanf(line, "%s %h %h %d %d %d", word, address, stride, bytes, lines, index) != 6) bad_line(line);
        u_memory.check(address, stride, bytes, lines, index, command_line);
      end

      "region": begin
        if ($sscanf(line, "%s %h %d", word, address, bytes) != 3) bad_line(line);
        u_memory.allow(address, bytes);
      end

      "strobe": begin
        if ($sscanf(line, "%s %s %d", word, input_name, value) != 3 || value > 1) bad_line(line);
        align_core();
        if (input_name == "main") begin
          fs_main        = 1'b1;
          fs_main_bottom = value[0];
        end
        else if (input_name == "pip") begin
          fs_pip         = 1'b1;
          fs_pip_bottom  = value[0];
        end
        else begin
          bad_line(line);
        end
        next_core_edge();
        fs_main        = 1'b0;
        fs_main_bottom = 1'b0;
        fs_pip         = 1'b0;
        fs_pip_bottom  = 1'b0;
      end

      "wait_done": begin
        if ($sscanf(line, "%s %s %d", word, input_name, count) != 3) bad_line(line);
        if (input_name == "main") index = 0;
        else if (input_name == "pip") index = 1;
        else bad_line(line);
        align_fabric();
        while (done_count[index] < count) begin
          if (irq === 1'b1) begin
            service_events();
          end
          else begin
            next_fabric_edge();
          end
        end
      end

      "cycles": begin
        if ($sscanf(line, "%s %d", word, count) != 2) bad_line(line);
        align_core();
        repeat (count) next_core_edge();
      end

      "wait_beats": begin
        if ($sscanf(line, "%s %d", word, count) != 2) bad_line(line);
        align_core();
        value = beats_written + count;
        while (beats_written < value) begin
          next_core_edge();
        end
      end

      "core_reset": begin
        if ($sscanf(line, "%s %d", word, count) != 2) bad_line(line);
        if (count == 0) begin
          core_reset_pulse();
        end
        else begin
          align_core();
          core_rst_n = 1'b0;
          repeat (count) next_core_edge();
          core_rst_n = 1'b1;
        end
      end

      "fabric_reset": begin
        if ($sscanf(line, "%s %d", word, count) != 2) bad_line(line);
        if (count == 0) begin
          fabric_reset_pulse();
        end
        else begin
          align_fabric();
          fabric_rst_n = 1'b0;
          repeat (count) next_fabric_edge();
          fabric_rst_n = 1'b1;
        end
        for (int i = 0; i < 1024; i++) begin
          shadow[i] = '0;
        end
      end

      "core_reset_assert": begin
        align_core();
        core_rst_n = 1'b0;
      end

      "core_reset_release": begin
        align_core();
        core_rst_n = 1'b1;
      end

      "core_reset_write": begin
        if ($sscanf(line, "%s %h %h %d", word, address, data, count) != 4) bad_line(line);
        align_fabric();
        core_rst_n = 1'b0;
        fork
          begin
            repeat (count) @(negedge core_clk);
            core_rst_n = 1'b1;
            core_edge_time = $realtime;
          end
          ahb_write(address[11:0], data, 1'b1);
        join
      end

      "read_error_next": begin
        u_memory.fail_next_read();
      end

      "aw_throttle": begin
        if ($sscanf(line, "%s %d", word, count) != 2 || count < 1) bad_line(line);
        u_memory.throttle_addresses(count);
      end

      "aw_after_data": begin
        if ($sscanf(line, "%s %d", word, count) != 2 || count < 0 || count > 1) bad_line(line);
        u_memory.address_after_data(count == 1);
      end

      "write_response": begin
        if ($sscanf(line, "%s %d", word, count) != 2 || count < 1) bad_line(line);
        u_memory.set_write_response(count);
      end

      "write_pair": begin
        if ($sscanf(line, "%s %h %h %h %h", word, address, data, mask, value) != 5) bad_line(line);
        ahb_write_pair(address[11:0], data, mask[11:0], value);
      end

      "irq": begin
        if ($sscanf(line, "%s %h", word, value) != 2 || value > 1) bad_line(line);
        align_fabric();
        if (irq !== value[0]) begin
          fail($sformatf("irq on line %0d is %b, expected %0d", command_line, irq, value));
        end
      end

      "measure_start": begin
        align_core();
        u_memory.clear_frames();
        mark_input_frames(MAIN_REGISTERS);
        mark_input_frames(PIP_REGISTERS);
        measure_time  = $realtime;
        measure_bytes = frame_bytes;
      end

      "measure_stop": begin
        align_core();
        $display("FIGURE mpixels_per_s %0.1f",
                 real'(frame_bytes - measure_bytes) / 2.0 * 1000.0 / ($realtime - measure_time));
      end

      "events": begin
        if ($sscanf(line, "%s %h", word, mask) != 2) bad_line(line);
        service_events();
        if (events_seen !== mask[4:0]) begin
          fail($sformatf("events on line %0d: IRQ_STATUS bits %05b seen, expected %05b",
                         command_line, events_seen, mask[4:0]));
        end
        events_seen = '0;
      end

      "end": begin
        script_done = 1'b1;
      end

      default: begin
        fail($sformatf("unknown command on line %0d: %s", command_line, trimmed(line)));
      end

    endcase
  endtask

  initial begin
    int    script;
    string line;
    string first;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    script = $fopen({case_folder, "/", test_name, "/script.txt"}, "r");
    if (script == 0) begin
      fail($sformatf("cannot open %s/%s/script.txt", case_folder, test_name));
    end

    // Both resets fall after time 0, so asynchronous resets see an edge,
    // and the memory model has filled its DRAM before the case is read
    #1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    u_memory.open_case({case_folder, "/", test_name});
    repeat (4) next_fabric_edge();
    fabric_rst_n = 1'b1;
    next_core_edge();
    core_rst_n = 1'b1;
    repeat (4) next_fabric_edge();

    while (!script_done && $fgets(line, script) != 0) begin
      command_line++;
      if ($sscanf(line, "%s", first) != 1 || first.getc(0) == "#") begin
        continue;
      end
      command_text  = trimmed(line);
      command_start = core_cycle;
      command_busy  = 1'b1;
      run_command(line);
      command_busy  = 1'b0;
    end
    if (!script_done) begin
      fail("the script ends without 'end'");
    end
`ifdef MCDI_TB_PROBES
    u_probes.finish();
`endif
    $display("NOTE block start latency: %0d groups timed", groups_timed);
    $display("BENCH PASS");
    $finish;
  end

endmodule
