// ----------------------------------------------------------------------------
// mcdi_tb_axi_memory.sv: AXI4 DRAM model with protocol checks
// ----------------------------------------------------------------------------

module mcdi_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  output logic [31:0]  beats_written,
  output logic [63:0]  frame_bytes
);

  localparam int unsigned DRAM_BYTES     = 4 * 1024 * 1024;
  localparam int unsigned WORDS          = DRAM_BYTES / 16;
  localparam int unsigned CASE_WORDS     = WORDS;
  localparam int unsigned READ_LATENCY   = 20;
  localparam int unsigned WRITE_RESPONSE = 4;
  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [127:0] dram         [WORDS];
  logic [15:0]  writable     [WORDS];
  logic         frame_word   [WORDS];
  logic [127:0] input_words  [CASE_WORDS];
  logic [127:0] expect_words [CASE_WORDS];

  initial begin
    for (int unsigned i = 0; i < WORDS; i++) begin
      dram[i]       = {16{8'hA5}};
      writable[i]   = '0;
      frame_word[i] = 1'b0;
    end
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1, "%s", reason);
  endtask

  function automatic logic [7:0] dram_byte(input logic [31:0] address);
    return dram[address[21:4]][8 * address[3:0] +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Script access
  // --------------------------------------------------------------------------

  task automatic open_case(input string folder);
    for (int unsigned i = 0; i < CASE_WORDS; i++) begin
      input_words[i]  = '0;
      expect_words[i] = '0;
    end
    $readmemh({folder, "/input.hex"}, input_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
  endtask

  // The lines of a load or check follow each other in the .hex file with no
  // padding, and only the first starts on a word boundary.
  task automatic load(input int unsigned address, input int unsigned stride,
                      input int unsigned bytes, input int unsigned lines, input int unsigned index);
    for (int unsigned line = 0; line < lines; line++) begin
      for (int unsigned offset = 0; offset < bytes; offset++) begin
        int unsigned source;
        int unsigned target;
        source = index * 16 + line * bytes + offset;
        target = address + line * stride + offset;
        if (target >= DRAM_BYTES || source >= CASE_WORDS * 16) begin
          fail($sformatf("load reaches 0x%08x in DRAM or byte %0d of input.hex", target, source));
        end
        dram[target / 16][8 * (target % 16) +: 8] = input_words[source / 16][8 * (source % 16) +: 8];
      end
    end
  endtask

  task automatic check(input int unsigned address, input int unsigned stride,
                       input int unsigned bytes, input int unsigned lines, input int unsigned index,
                       input int unsigned script_line);
    for (int unsigned line = 0; line < lines; line++) begin
      for (int unsigned offset = 0; offset < bytes; offset++) begin
        int unsigned source;
        int unsigned target;
        logic [7:0]  expected;
        logic [7:0]  actual;
        source = index * 16 + line * bytes + offset;
        target = address + line * stride + offset;
        if (target >= DRAM_BYTES || source >= CASE_WORDS * 16) begin
          fail($sformatf("check on line %0d reaches 0x%08x in DRAM or byte %0d of expect.hex",
                         script_line, target, source));
        end
        expected = expect_words[source / 16][8 * (source % 16) +: 8];
        actual   = dram_byte(target);
        if (actual !== expected) begin
          fail($sformatf("check on line %0d: 0x%08x (line %0d, byte %0d) holds %02x, expected %02x",
                         script_line, target, line, offset, actual, expected));
        end
      end
    end
  endtask

  task automatic allow(input int unsigned address, input int unsigned bytes);
    for (int unsigned offset = 0; offset < bytes; offset++) begin
      int unsigned target;
      target = address + offset;
      if (target < DRAM_BYTES) begin
        writable[target / 16][target % 16] = 1'b1;
      end
    end
  endtask

  task automatic clear_frames();
    for (int unsigned i = 0; i < WORDS; i++) begin
      frame_word[i] = 1'b0;
    end
  endtask

  // Marks the words of the 4 frame buffers of one input for the pixel count
  task automatic mark_frames(input int unsigned base, input int unsigned spacing, input int unsigned stride,
                             input int unsigned width, input int unsigned height);
    for (int unsigned buffer = 0; buffer < 4; buffer++) begin
      for (int unsigned line = 0; line < 2 * height; line++) begin
        for (int unsigned offset = 0; offset < 2 * width; offset += 16) begin
          int unsigned target;
          target = base + buffer * spacing + line * stride + offset;
          if (target < DRAM_BYTES) begin
            frame_word[target / 16] = 1'b1;
          end
        end
      end
    end
  endtask

  bit error_next_read = 1'b0;

  task automatic fail_next_read();
    error_next_read = 1'b1;
  endtask

  // AWREADY is high in one core cycle of every aw_period
  int unsigned aw_period = 1;
  int unsigned aw_phase  = 0;

  task automatic throttle_addresses(input int unsigned period);
    aw_period = (period == 0) ? 1 : period;
    aw_phase  = 0;
  endtask

  // A slave may wait for write data before it takes the address (AXI4
  // write transaction dependencies), so AWREADY can be held back until a
  // beat waits for its address
  bit aw_after_data = 1'b0;

  task automatic address_after_data(input bit on);
    aw_after_data = on;
  endtask

  // Cycles from the last beat of a write to its response
  int unsigned write_response = WRITE_RESPONSE;

  task automatic set_write_response(input int unsigned cycles);
    write_response = (cycles == 0) ? 1 : cycles;
  endtask

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] address;
    logic [7:0]  length;
    logic [63:0] due;
    logic        error_first;
  } read_burst_t;

  typedef struct packed {
    logic [31:0] address;
    logic [7:0]  length;
    logic [7:0]  beat;
  } write_burst_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobes;
    logic         last;
  } write_beat_t;

  typedef struct packed {
    logic [63:0] due;
    logic [31:0] first_word;
    logic [7:0]  length;
  } response_t;

  read_burst_t  read_queue[$];
  write_burst_t write_queue[$];
  write_beat_t  beat_queue[$];
  response_t    response_queue[$];
  int unsigned  unanswered[int unsigned];
  logic [7:0]   read_beat        = '0;
  logic [63:0]  cycle            = '0;
  logic [63:0]  frame_byte_count = '0;
  logic         aw_open          = 1'b1;

  assign arready = 1'b1;
  assign awready = aw_open;
  assign wready  = 1'b1;
  assign rid     = '0;
  assign bid     = '0;
  assign bresp   = RESP_OKAY;

  initial begin
    rdata         = '0;
    rresp         = RESP_OKAY;
    rlast         = 1'b0;
    rvalid        = 1'b0;
    bvalid        = 1'b0;
    beats_written = '0;
    frame_bytes   = '0;
  end

  task automatic check_burst(input string channel, input logic [3:0] id,
                             input logic [31:0] address, input logic [7:0] length);
    if (id !== 4'd0) begin
      fail($sformatf("%s burst at 0x%08x has ID %0d", channel, address, id));
    end
    if (address[3:0] !== 4'd0) begin
      fail($sformatf("%s burst at 0x%08x is not 16-byte aligned", channel, address));
    end
    if (length > 8'd15) begin
      fail($sformatf("%s burst at 0x%08x has %0d beats", channel, address, length + 1));
    end
    if ({20'd0, address[11:0]} + 16 * (length + 1) > 4096) begin
      fail($sformatf("%s burst at 0x%08x of %0d beats crosses a 4 KB boundary", channel, address, length + 1));
    end
    if (address + 16 * (length + 1) > DRAM_BYTES) begin
      fail($sformatf("%s burst at 0x%08x lies outside the DRAM", channel, address));
    end
  endtask

  task automatic store_beat(input write_burst_t burst, input write_beat_t beat);
    logic [31:0] address;
    address = burst.address + 16 * burst.beat;
    if (beat.last !== (burst.beat == burst.length)) begin
      fail($sformatf("WLAST is %b on beat %0d of the %0d-beat burst at 0x%08x",
                     beat.last, burst.beat, burst.length + 1, burst.address));
    end
    for (int i = 0; i < 16; i++) begin
      if (beat.strobes[i] === 1'b1) begin
        if (writable[address[21:4]][i] !== 1'b1) begin
          fail($sformatf("write of %02x to 0x%08x lies outside every region",
                         beat.data[8 * i +: 8], address + i));
        end
        dram[address[21:4]][8 * i +: 8] = beat.data[8 * i +: 8];
      end
      else if (beat.strobes[i] !== 1'b0) begin
        fail($sformatf("WSTRB is unknown on the beat to 0x%08x", address));
      end
    end
    if (frame_word[address[21:4]]) begin
      frame_byte_count = frame_byte_count + 64'($countones(beat.strobes));
    end
    if (unanswered.exists(int'(address[21:4]))) begin
      unanswered[int'(address[21:4])]++;
    end
    else begin
      unanswered[int'(address[21:4])] = 1;
    end
  endtask

  // AXI orders no read after an unanswered write, so data that the design
  // wrote may be read back only once its write response has been given
  task automatic check_read_after_write(input logic [31:0] address, input logic [7:0] length);
    for (int unsigned beat = 0; beat <= length; beat++) begin
      int unsigned word;
      word = int'(address[21:4]) + beat;
      if (unanswered.exists(word)) begin
        fail($sformatf("read burst at 0x%08x reads 0x%08x before the response to its write",
                       address, 16 * word));
      end
    end
  endtask

  task automatic answer(input response_t response);
    for (int unsigned beat = 0; beat <= response.length; beat++) begin
      int unsigned word;
      word = response.first_word + beat;
      if (unanswered.exists(word)) begin
        if (unanswered[word] <= 1) begin
          unanswered.delete(word);
        end
        else begin
          unanswered[word]--;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  // A core reset is the AXI reset, so everything outstanding is dropped
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue.delete();
      write_queue.delete();
      beat_queue.delete();
      response_queue.delete();
      unanswered.delete();
      read_beat = '0;
      rvalid   <= 1'b0;
      rlast    <= 1'b0;
      rresp    <= RESP_OKAY;
      bvalid   <= 1'b0;
    end
    else begin
      cycle = cycle + 1;

      // Read data
      if (rvalid && rready) begin
        if (read_beat == read_queue[0].length) begin
          void'(read_queue.pop_front());
          read_beat = '0;
        end
        else begin
          read_beat = read_beat + 1;
        end
      end

      // Read addresses
      if (arvalid === 1'b1) begin
        check_burst("read", arid, araddr, arlen);
        check_read_after_write(araddr, arlen);
        read_queue.push_back('{address: araddr, length: arlen, due: cycle + READ_LATENCY, error_first: error_next_read});
        error_next_read = 1'b0;
      end

      if (!(rvalid && !rready)) begin
        if (read_queue.size() != 0 && read_queue[0].due <= cycle + 1) begin
          rvalid <= 1'b1;
          rdata  <= dram[read_queue[0].address[21:4] + 18'(read_beat)];
          rlast  <= read_beat == read_queue[0].length;
          rresp  <= (read_queue[0].error_first && read_beat == 0) ? RESP_SLVERR : RESP_OKAY;
        end
        else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
          rresp  <= RESP_OKAY;
        end
      end

      // Write responses
      if (bvalid && bready) begin
        answer(response_queue.pop_front());
      end

      // Write addresses and data
      if (awvalid === 1'b1 && aw_open) begin
        check_burst("write", awid, awaddr, awlen);
        write_queue.push_back('{address: awaddr, length: awlen, beat: 8'd0});
      end
      aw_phase = (aw_phase + 1 >= aw_period) ? 0 : aw_phase + 1;

      if (wvalid === 1'b1) begin
        beat_queue.push_back('{data: wdata, strobes: wstrb, last: wlast});
        beats_written <= beats_written + 1;
      end

      // Write data may arrive ahead of its address, so beats wait here for one
      while (write_queue.size() != 0 && beat_queue.size() != 0) begin
        store_beat(write_queue[0], beat_queue[0]);
        void'(beat_queue.pop_front());
        if (write_queue[0].beat == write_queue[0].length) begin
          response_queue.push_back('{due: cycle + write_response,
                                     first_word: 32'(write_queue[0].address[21:4]),
                                     length: write_queue[0].length});
          void'(write_queue.pop_front());
        end
        else begin
          write_queue[0].beat = write_queue[0].beat + 1;
        end
      end

      aw_open     <= (aw_phase == 0) && (!aw_after_data || beat_queue.size() != 0);
      bvalid      <= response_queue.size() != 0 && response_queue[0].due <= cycle + 1;
      frame_bytes <= frame_byte_count;
    end
  end

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------

  logic         ar_stalled = 1'b0;
  logic         aw_stalled = 1'b0;
  logic         w_stalled  = 1'b0;
  logic [43:0]  ar_held    = '0;
  logic [43:0]  aw_held    = '0;
  logic [144:0] w_held     = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0) begin
        fail($sformatf("VALID during reset (ARVALID %b, AWVALID %b, WVALID %b)", arvalid, awvalid, wvalid));
      end
      ar_stalled <= 1'b0;
      aw_stalled <= 1'b0;
      w_stalled  <= 1'b0;
    end
    else begin
      if ($isunknown({arvalid, awvalid, wvalid, rready, bready})) begin
        fail("unknown VALID or READY on the AXI port");
      end
      if (ar_stalled && (arvalid !== 1'b1 || {arid, araddr, arlen} !== ar_held)) begin
        fail("read address changed or withdrawn before ARREADY");
      end
      if (aw_stalled && (awvalid !== 1'b1 || {awid, awaddr, awlen} !== aw_held)) begin
        fail("write address changed or withdrawn before AWREADY");
      end
      if (w_stalled && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== w_held)) begin
        fail("write data changed or withdrawn before WREADY");
      end
      ar_stalled <= arvalid && !arready;
      aw_stalled <= awvalid && !awready;
      w_stalled  <= wvalid && !wready;
      ar_held    <= {arid, araddr, arlen};
      aw_held    <= {awid, awaddr, awlen};
      w_held     <= {wdata, wstrb, wlast};
    end
  end

endmodule
