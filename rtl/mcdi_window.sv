// ----------------------------------------------------------------------------
// mcdi_window.sv: search window banks, fill path and scoreboard
// ----------------------------------------------------------------------------

module mcdi_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Fill
  input  logic             winfill_valid,
  output logic             winfill_ready,
  input  logic [4:0]       winfill_line,
  input  logic [10:0]      winfill_col,
  input  logic [63:0]      winfill_luma,
  input  logic [63:0]      winfill_chroma,
  input  logic [11:0]      win_filled,
  output logic [11:0]      filled_safe,

  // Reads
  input  logic             p0_busy,
  input  logic [7:0]       p0_en,
  input  logic             p0_above_next,
  input  logic [7:0][7:0]  p0_above_addr,
  input  logic             p0_ref_next,
  input  logic [7:0][7:0]  p0_ref_addr,
  input  logic [9:0]       p0_word,
  output logic [7:0][31:0] p0_data,
  input  logic [7:0]       p1_en,
  input  logic [7:0][7:0]  p1_addr,
  input  logic [9:0]       p1_word,
  output logic [7:0][31:0] p1_data,

  // Row state for the scoreboard
  input  logic             row_start,
  input  logic [11:0]      win_free
);

  // --------------------------------------------------------------------------
  // Fill staging
  // --------------------------------------------------------------------------

  logic        stage_valid;
  logic [4:0]  stage_line;
  logic [10:0] stage_col;
  logic [7:0]  stage_partial;
  logic [63:0] stage_luma;
  logic [63:0] stage_chroma;
  logic [1:0]  stage_pair;
  logic        stage_move;
  logic        fill_take;

  // Each bank pair queues two beats, so that the fill's line-by-line order,
  // which visits two pairs at a time, keeps all four pairs writing.
  logic [3:0][1:0]       pend_count;
  logic [3:0]            pend_head;
  logic [3:0]            pend_tail;
  logic [3:0]            pend_second;
  logic [3:0][1:0][6:0]  pend_addr;
  logic [3:0][1:0][63:0] pend_luma;
  logic [3:0][1:0][63:0] pend_chroma;
  logic [3:0][1:0][4:0]  pend_slot;
  logic [3:0][1:0][7:0]  pend_beat;
  logic [3:0]            pend_valid;
  logic [3:0]            pend_done;

  // Two banks take a beat: word columns 2k and 2k+1 of one line
  assign stage_pair    = {stage_line[0], stage_col[3]};
  assign stage_move    = stage_valid && pend_count[stage_pair] != 2'd2;
  assign winfill_ready = !stage_valid || stage_move;
  assign fill_take     = winfill_valid && winfill_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (fill_take) begin
      stage_valid <= 1'b1;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  // Beat column modulo 20 by a ladder of subtractions, split over the
  // staging register
  logic [7:0] take_beat;
  logic [7:0] take_step1;
  logic [7:0] take_step2;

  assign take_beat  = winfill_col[10:3];
  assign take_step1 = (take_beat >= 8'd160) ? take_beat - 8'd160 : take_beat;
  assign take_step2 = (take_step1 >= 8'd80) ? take_step1 - 8'd80 : take_step1;

  always_ff @(posedge clk) begin
    if (fill_take) begin
      stage_partial <= take_step2;
      stage_line    <= winfill_line;
      stage_col     <= winfill_col;
      stage_luma    <= winfill_luma;
      stage_chroma  <= winfill_chroma;
    end
  end

  logic [7:0] beat;
  logic [7:0] ring_step3;
  logic [7:0] ring_step4;
  logic [4:0] ring;
  logic [7:0] stage_addr;

  assign beat       = stage_col[10:3];
  assign ring_step3 = (stage_partial >= 8'd40) ? stage_partial - 8'd40 : stage_partial;
  assign ring_step4 = (ring_step3 >= 8'd20) ? ring_step3 - 8'd20 : ring_step3;
  assign ring       = ring_step4[4:0];
  // A beat takes an even address and the one above it, so only bits 7:1
  // are queued and the second word sets bit 0 with no adder
  assign stage_addr = 8'(20 * stage_line[4:1]) + 8'(2 * ring[4:1]);

  // --------------------------------------------------------------------------
  // Pending writes: luma word, then chroma word of the head beat
  // --------------------------------------------------------------------------

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pend_valid[pair] = pend_count[pair] != 2'd0;
      pend_done[pair]  = pend_valid[pair] && pend_second[pair] && !p0_busy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_count  <= '0;
      pend_head   <= '0;
      pend_tail   <= '0;
      pend_second <= '0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        logic push;
        push = stage_move && stage_pair == 2'(pair);
        if (push) begin
          pend_tail[pair] <= !pend_tail[pair];
        end
        if (pend_valid[pair] && !p0_busy) begin
          pend_second[pair] <= !pend_second[pair];
        end
        if (pend_done[pair]) begin
          pend_head[pair] <= !pend_head[pair];
        end
        pend_count[pair] <= pend_count[pair] + 2'(push) - 2'(pend_done[pair]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (stage_move && stage_pair == 2'(pair)) begin
        pend_addr[pair][pend_tail[pair]]   <= stage_addr[7:1];
        pend_luma[pair][pend_tail[pair]]   <= stage_luma;
        pend_chroma[pair][pend_tail[pair]] <= stage_chroma;
        pend_slot[pair][pend_tail[pair]]   <= ring;
        pend_beat[pair][pend_tail[pair]]   <= beat;
      end
    end
  end

  // Head of each queue
  logic [3:0][6:0]  head_addr;
  logic [3:0][63:0] head_luma;
  logic [3:0][63:0] head_chroma;
  logic [3:0][4:0]  head_slot;
  logic [3:0][7:0]  head_beat;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      head_addr[pair]   = pend_addr[pair][pend_head[pair]];
      head_luma[pair]   = pend_luma[pair][pend_head[pair]];
      head_chroma[pair] = pend_chroma[pair][pend_head[pair]];
      head_slot[pair]   = pend_slot[pair][pend_head[pair]];
      head_beat[pair]   = pend_beat[pair][pend_head[pair]];
    end
  end

  // --------------------------------------------------------------------------
  // Filled columns that are really written
  // --------------------------------------------------------------------------

  // A beat taken before win_filled rose may still wait in a queue, so a new
  // win_filled is passed on only once every beat taken up to its arrival
  // has been written. Both counts lag by a cycle, as win_filled does.
  logic [11:0] filled_in;
  logic        take_last;
  logic [2:0]  done_last;
  logic [15:0] beats_in;
  logic [15:0] beats_out;
  logic        snap_valid;
  logic [11:0] snap_filled;
  logic [15:0] snap_count;
  logic [15:0] snap_left;

  assign snap_left = beats_out - snap_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled_in   <= '0;
      filled_safe <= '0;
      take_last   <= 1'b0;
      done_last   <= '0;
      beats_in    <= '0;
      beats_out   <= '0;
      snap_valid  <= 1'b0;
      snap_filled <= '0;
      snap_count  <= '0;
    end else begin
      filled_in <= win_filled;
      take_last <= fill_take;
      done_last <= 3'(pend_done[0]) + 3'(pend_done[1]) + 3'(pend_done[2]) + 3'(pend_done[3]);
      beats_in  <= beats_in + 16'(take_last);
      beats_out <= beats_out + 16'(done_last);
      if (!snap_valid && filled_in != filled_safe) begin
        snap_valid  <= 1'b1;
        snap_filled <= filled_in;
        snap_count  <= beats_in;
      end else if (snap_valid && !snap_left[15]) begin
        snap_valid  <= 1'b0;
        filled_safe <= snap_filled;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [7:0]        bank_p0_en;
  logic [7:0]        bank_p0_we;
  logic [7:0][7:0]   bank_p0_addr;
  logic [7:0][31:0]  bank_p0_wdata;
  logic [7:0][31:0]  bank_p0_rdata;
  logic [7:0][31:0]  bank_p1_rdata;

  // The owner of port 0 is registered at every bank from the flags of the
  // next cycle, so the address selects sit beside the macros and only the
  // addresses cross the die. Each copy equals p0_busy split by owner.
  logic [7:0] bank_above;
  logic [7:0] bank_ref;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_above <= '0;
      bank_ref   <= '0;
    end else begin
      bank_above <= {8{p0_above_next}};
      bank_ref   <= {8{p0_ref_next}};
    end
  end

  // Bank (column c, row r) belongs to pair (c >> 1) + 2 r
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      int pair;
      int half;
      pair = (bank % 4) / 2 + 2 * (bank / 4);
      half = bank % 2;
      bank_p0_en[bank]    = p0_en[bank] || (!p0_busy && pend_valid[pair]);
      bank_p0_we[bank]    = !p0_busy && pend_valid[pair];
      bank_p0_addr[bank]  = bank_above[bank] ? p0_above_addr[bank]
                          : bank_ref[bank]   ? p0_ref_addr[bank]
                                             : {head_addr[pair], pend_second[pair]};
      bank_p0_wdata[bank] = pend_second[pair] ? head_chroma[pair][32*half +: 32]
                                              : head_luma[pair][32*half +: 32];
    end
  end

  mcdi_sram_256x32 u_bank0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (bank_p0_en[0]),
    .p0_we    (bank_p0_we[0]),
    .p0_addr  (bank_p0_addr[0]),
    .p0_wdata (bank_p0_wdata[0]),
    .p0_rdata (bank_p0_rdata[0]),
    .p1_en    (p1_en[0]),
    .p1_addr  (p1_addr[0]),
    .p1_rdata (bank_p1_rdata[0])
  );

  mcdi_sram_256x32 u_bank1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (bank_p0_en[1]),
    .p0_we    (bank_p0_we[1]),
    .p0_addr  (bank_p0_addr[1]),
    .p0_wdata (bank_p0_wdata[1]),
    .p0_rdata (bank_p0_rdata[1]),
    .p1_en    (p1_en[1]),
    .p1_addr  (p1_addr[1]),
    .p1_rdata (bank_p1_rdata[1])
  );

  mcdi_sram_256x32 u_bank2 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (bank_p0_en[2]),
    .p0_we    (bank_p0_we[2]),
    .p0_addr  (bank_p0_addr[2]),
    .p0_wdata (bank_p0_wdata[2]),
    .p0_rdata (bank_p0_rdata[2]),
    .p1_en    (p1_en[2]),
    .p1_addr  (p1_addr[2]),
    .p1_rdata (bank_p1_rdata[2])
  );

  mcdi_sram_256x32 u_bank3 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (bank_p0_en[3]),
    .p0_we    (bank_p0_we[3]),
    .p0_addr  (bank_p0_addr[3]),
    .p0_wdata (bank_p0_wdata[3]),
    .p0_rdata (bank_p0_rdata[3]),
    .p1_en    (p1_en[3]),
    .p1_addr  (p1_addr[3]),
    .p1_rdata (bank_p1_rdata[3])
  );

  mcdi_sram_256x32 u_bank4 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (bank_p0_en[4]),
    .p0_we    (bank_p0_we[4]),
    .p0_addr  (bank_p0_addr[4]),
    .p0_wdata (bank_p0_wdata[4]),
    .p0_rdata (bank_p0_rdata[4]),
    .p1_en    (p1_en[4]),
    .p1_addr  (p1_addr[4]),
    .p1_rdata (bank_p1_rdata[4])
  );

  mcdi_sram_256x32 u_bank5 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (bank_p0_en[5]),
    .p0_we    (bank_p0_we[5]),
    .p0_addr  (bank_p0_addr[5]),
    .p0_wdata (bank_p0_wdata[5]),
    .p0_rdata (bank_p0_rdata[5]),
    .p1_en    (p1_en[5]),
    .p1_addr  (p1_addr[5]),
    .p1_rdata (bank_p1_rdata[5])
  );

  mcdi_sram_256x32 u_bank6 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (bank_p0_en[6]),
    .p0_we    (bank_p0_we[6]),
    .p0_addr  (bank_p0_addr[6]),
    .p0_wdata (bank_p0_wdata[6]),
    .p0_rdata (bank_p0_rdata[6]),
    .p1_en    (p1_en[6]),
    .p1_addr  (p1_addr[6]),
    .p1_rdata (bank_p1_rdata[6])
  );

  mcdi_sram_256x32 u_bank7 (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (bank_p0_en[7]),
    .p0_we    (bank_p0_we[7]),
    .p0_addr  (bank_p0_addr[7]),
    .p0_wdata (bank_p0_wdata[7]),
    .p0_rdata (bank_p0_rdata[7]),
    .p1_en    (p1_en[7]),
    .p1_addr  (p1_addr[7]),
    .p1_rdata (bank_p1_rdata[7])
  );

  // Read data is captured beside the macros
  always_ff @(posedge clk) begin
    p0_data <= bank_p0_rdata;
    p1_data <= bank_p1_rdata;
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  // Every slot of 8 columns records the beat column it holds and how many
  // of its 24 lines are written in this tile row. The state feeds only the
  // assertions below.
  logic [19:0][7:0] score_beat;
  logic [19:0][4:0] score_lines;

  // Two pairs (an even and an odd line) can finish beats of one slot in
  // the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_beat  <= '0;
      score_lines <= '0;
    end else if (row_start) begin
      score_lines <= '0;
    end else begin
      for (int slot = 0; slot < 20; slot++) begin
        logic [4:0] lines;
        logic [7:0] beat_tag;
        lines    = score_lines[slot];
        beat_tag = score_beat[slot];
        for (int pair = 0; pair < 4; pair++) begin
          if (pend_done[pair] && head_slot[pair] == 5'(slot)) begin
            if (beat_tag != head_beat[pair] || lines == 5'd0) begin
              beat_tag = head_beat[pair];
              lines    = 5'd1;
            end else begin
              lines = lines + 5'd1;
            end
          end
        end
        score_beat[slot]  <= beat_tag;
        score_lines[slot] <= lines;
      end
    end
  end

  function automatic logic word_ready(input logic [9:0] first, input int bank_column,
                                      input logic [19:0][7:0] beats, input logic [19:0][4:0] lines);
    logic [9:0] word;
    logic [7:0] tag;
    int         slot;
    word = first + 10'((bank_column - first[1:0]) & 3);
    tag  = word[8:1];
    slot = tag % 20;
    return beats[slot] == tag && lines[slot] == 5'd24;
  endfunction

  // No word is read before its fill, and none is overwritten before its
  // last read (a later beat in the slot changes its tag)
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((bank_above[0] || bank_ref[0]) == p0_busy);
      for (int bank = 0; bank < 8; bank++) begin
        if (p1_en[bank] && !scan_en) begin
          assert (word_ready(p1_word, bank % 4, score_beat, score_lines));
        end
        if (p0_en[bank] && p0_busy && !scan_en) begin
          assert (word_ready(p0_word, bank % 4, score_beat, score_lines));
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (pend_done[pair] && score_beat[head_slot[pair]] != head_beat[pair]
            && score_lines[head_slot[pair]] != 5'd0) begin
          assert ({score_beat[head_slot[pair]], 3'd7} < {1'b0, win_free});
        end
      end
    end
  end

endmodule
