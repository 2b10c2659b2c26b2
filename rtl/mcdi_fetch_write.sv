// ----------------------------------------------------------------------------
// mcdi_fetch_write.sv: write-back of frame lines and vectors
// ----------------------------------------------------------------------------

module mcdi_fetch_write (
  input  logic         clk,
  input  logic         rst_n,

  // Field, held through the field
  input  logic         field_start,
  input  logic [10:0]  width,
  input  logic [27:0]  frame_addr,
  input  logic [11:0]  out_stride,
  input  logic [27:0]  vector_addr,

  // Output groups
  input  logic         outgrp_valid,
  output logic         outgrp_ready,
  input  logic [1:0]   outgrp_half,
  input  logic [10:0]  outgrp_x,
  input  logic [2:0]   outgrp_blocks,
  input  logic         outgrp_two_rows,
  input  logic [10:0]  outgrp_line,
  output logic         outgrp_free,
  output logic [1:0]   outgrp_free_half,
  output logic         outrd_en,
  output logic [8:0]   outrd_addr,
  input  logic [31:0]  outrd_luma,
  input  logic [31:0]  outrd_chroma,

  // Vectors
  input  logic         vec_out_valid,
  output logic         vec_out_ready,
  input  logic [7:0]   vec_out_bx,
  input  logic [7:0]   vec_out_by,
  input  logic [15:0]  vec_out_vector,

  // AXI write port
  output logic         wr_req_valid,
  input  logic         wr_req_ready,
  output logic [27:0]  wr_req_addr,
  output logic [3:0]   wr_req_len,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [127:0] wr_data,
  output logic [15:0]  wr_strb,
  output logic         wr_last,
  input  logic         wr_resp,

  // Progress of the field
  output logic [14:0]  blocks_written,
  output logic [14:0]  vectors_taken,
  output logic         idle
);

  localparam int WFIFO_DEPTH = 4;
  localparam int MAX_WRITES  = 255;

  logic [7:0] width_beats;

  assign width_beats = width[10:3];

  // --------------------------------------------------------------------------
  // Vector chunks
  // --------------------------------------------------------------------------

  // Each of the two block rows of a tile row collects 32 vectors (four
  // beats), so that vector bursts are four beats long except at row ends.
  logic [15:0] chunk_vector [2][32];
  logic [1:0]  chunk_pending;
  logic [7:0]  chunk_row     [2];
  logic [2:0]  chunk_index   [2];
  logic [5:0]  chunk_count   [2];
  logic        vec_take;
  logic        vec_chunk_end;
  logic        flush_done;
  logic        flush_side;

  assign vec_out_ready = !chunk_pending[vec_out_by[0]];
  assign vec_take      = vec_out_valid && vec_out_ready;
  assign vec_chunk_end = (vec_out_bx[4:0] == 5'd31) || (vec_out_bx == width_beats - 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_pending  <= '0;
      chunk_row[0]   <= '0;
      chunk_row[1]   <= '0;
      chunk_index[0] <= '0;
      chunk_index[1] <= '0;
      chunk_count[0] <= '0;
      chunk_count[1] <= '0;
      vectors_taken  <= '0;
    end else begin
      if (field_start) begin
        vectors_taken <= '0;
      end else if (vec_take) begin
        vectors_taken <= vectors_taken + 15'd1;
      end
      if (flush_done) begin
        chunk_pending[flush_side] <= 1'b0;
      end
      if (vec_take && vec_chunk_end) begin
        chunk_pending[vec_out_by[0]] <= 1'b1;
        chunk_row[vec_out_by[0]]     <= vec_out_by;
        chunk_index[vec_out_by[0]]   <= vec_out_bx[7:5];
        chunk_count[vec_out_by[0]]   <= {1'b0, vec_out_bx[4:0]} + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vec_take) begin
      chunk_vector[vec_out_by[0]][vec_out_bx[4:0]] <= vec_out_vector;
    end
  end

  // --------------------------------------------------------------------------
  // Frame line tracking
  // --------------------------------------------------------------------------

  // Frame line 8n is reached by stepping eight lines at a time from the
  // top, so no multiplier is needed for line times stride.
  logic [10:0] tracked_line;
  logic [27:0] tracked_addr;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    S_IDLE,
    S_STEP,
    S_LINE,
    S_DRAIN,
    S_VECTOR
  } state_t;

  state_t      state;
  logic [1:0]  group_index;
  logic [7:0]  group_x_beat;
  logic [2:0]  group_blocks;
  logic [3:0]  group_last_line;
  logic [10:0] group_line;
  logic [3:0]  line;
  logic [27:0] burst_next;
  logic [2:0]  word;
  logic [2:0]  word_last;
  logic [27:0] burst_addr;
  logic [8:0]  burst_room;
  logic [2:0]  first_beats;
  logic        line_split;
  logic        aw_pending;
  logic        aw_second;
  logic        aw_clear;
  logic        resume_line;
  logic        vector_aw_clear;
  logic        vector_beats_done;
  logic        read_go;
  logic        read_even_ok;
  logic        line_done;
  logic        group_done;
  logic [2:0]  reserved;
  logic        pipe_busy;
  logic        wfifo_pop;
  logic        vector_pending;
  logic        vector_side;
  logic        next_side;
  logic [27:0] vector_burst_addr;
  logic [2:0]  vector_beats;
  logic [2:0]  vector_first;
  logic [2:0]  vector_beat;
  logic        vector_aw_pending;
  logic        vector_aw_second;
  logic [8:0]  vector_room;
  logic        vector_push;
  logic [7:0]  outstanding;
  logic [7:0]  outstanding_next;
  logic        write_slots;
  logic        aw_ready;
  logic        aw_request;
  logic        aw_push;

  assign vector_pending = |chunk_pending;
  assign next_side      = chunk_pending[0] ? 1'b0 : 1'b1;
  assign outgrp_ready   = (state == S_IDLE) && !vector_pending;
  assign aw_ready       = wr_req_ready && write_slots;

  // First burst of a line stops at a 4 KB page. The burst address of a line
  // is kept in place of the line address, and the next line's is summed
  // while the line is written.
  assign burst_room  = 9'd256 - {1'b0, burst_addr[7:0]};
  assign first_beats = (burst_room < {6'd0, group_blocks}) ? burst_room[2:0] : group_blocks;
  assign line_split  = (first_beats != group_blocks);
  assign word_last   = {group_blocks[1:0], 1'b0} - 3'd1;

  // Even words reserve a beat in the write FIFO
  assign read_even_ok = (reserved < 3'(WFIFO_DEPTH));
  assign aw_clear     = aw_pending && aw_ready && !(line_split && !aw_second);
  assign read_go      = (state == S_LINE) && (word[0] || read_even_ok)
                     && (!aw_pending || aw_clear || (word != word_last));
  assign line_done    = read_go && (word == word_last);
  assign group_done   = line_done && (line == group_last_line);

  // Vector chunk address and beats
  assign vector_burst_addr = vector_addr + {15'd0, chunk_row[vector_side], chunk_index[vector_side], 2'd0};
  assign vector_beats      = 3'((chunk_count[vector_side] + 6'd7) >> 3);
  assign vector_room       = 9'd256 - {1'b0, vector_burst_addr[7:0]};
  assign vector_first      = (vector_room < {6'd0, vector_beats}) ? vector_room[2:0] : vector_beats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= S_IDLE;
      group_index       <= '0;
      group_x_beat      <= '0;
      group_blocks      <= '0;
      group_last_line   <= '0;
      group_line        <= '0;
      line              <= '0;
      resume_line       <= 1'b0;
      vector_side       <= 1'b0;
      word              <= '0;
      aw_pending        <= 1'b0;
      aw_second         <= 1'b0;
      tracked_line      <= '0;
      tracked_addr      <= '0;
      vector_beat       <= '0;
      vector_aw_pending <= 1'b0;
      vector_aw_second  <= 1'b0;
      outgrp_free       <= 1'b0;
      outgrp_free_half  <= '0;
      blocks_written    <= '0;
    end else begin
      outgrp_free <= 1'b0;

      if (field_start) begin
        tracked_line   <= '0;
        tracked_addr   <= frame_addr;
        blocks_written <= '0;
      end

      case (state)
        S_IDLE: begin
          if (vector_pending && !pipe_busy) begin
            state             <= S_VECTOR;
            vector_side       <= next_side;
            resume_line       <= 1'b0;
            vector_beat       <= '0;
            vector_aw_pending <= 1'b1;
            vector_aw_second  <= 1'b0;
          end else if (outgrp_valid && outgrp_ready) begin
            state           <= S_STEP;
            group_index     <= outgrp_half;
            group_x_beat    <= outgrp_x[10:3];
            group_blocks    <= outgrp_blocks;
            group_last_line <= outgrp_two_rows ? 4'd15 : 4'd7;
            group_line      <= outgrp_line;
          end
        end

        S_STEP: begin
          if (tracked_line == group_line) begin
            state      <= S_LINE;
            line       <= '0;
            word       <= '0;
            aw_pending <= 1'b1;
            aw_second  <= 1'b0;
          end else begin
            tracked_line <= tracked_line + 11'd8;
            tracked_addr <= tracked_addr + {13'd0, out_stride, 3'd0};
          end
        end

        S_LINE: begin
          if (aw_clear) begin
            aw_pending <= 1'b0;
          end else if (aw_pending && aw_ready) begin
            aw_second <= 1'b1;
          end
          if (read_go) begin
            word <= word + 3'd1;
          end
          if (group_done) begin
            outgrp_free      <= 1'b1;
            outgrp_free_half <= group_index;
            blocks_written   <= blocks_written
                              + ((group_last_line == 4'd15) ? {11'd0, group_blocks, 1'b0}
                                                            : {12'd0, group_blocks});
            state <= S_IDLE;
          end else if (line_done) begin
            line       <= line + 4'd1;
            word       <= '0;
            aw_pending <= 1'b1;
            aw_second  <= 1'b0;
            if (vector_pending) begin
              state       <= S_DRAIN;
              resume_line <= 1'b1;
            end
          end
        end

        // Frame data ahead of a vector burst must leave the read pipe first
        S_DRAIN: begin
          if (!pipe_busy) begin
            state             <= S_VECTOR;
            vector_side       <= next_side;
            vector_beat       <= '0;
            vector_aw_pending <= 1'b1;
            vector_aw_second  <= 1'b0;
          end
        end

        S_VECTOR: begin
          if (vector_aw_clear) begin
            vector_aw_pending <= 1'b0;
          end else if (vector_aw_pending && aw_ready) begin
            vector_aw_second <= 1'b1;
          end
          if (vector_push) begin
            vector_beat <= vector_beat + 3'd1;
          end
          if (vector_beats_done && (!vector_aw_pending || vector_aw_clear)) begin
            state <= resume_line ? S_LINE : S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign vector_aw_clear   = vector_aw_pending && aw_ready
                          && ((vector_first == vector_beats) || vector_aw_second);
  assign vector_beats_done = (vector_beat == vector_beats);
  assign flush_done        = (state == S_VECTOR) && vector_beats_done
                          && (!vector_aw_pending || vector_aw_clear);
  assign flush_side = vector_side;

  // A line lasts two cycles or more, so burst_next has followed burst_addr
  // by the time line_done takes it
  always_ff @(posedge clk) begin
    burst_next <= burst_addr + {16'd0, out_stride};
    if (state == S_STEP && tracked_line == group_line) begin
      burst_addr <= tracked_addr + {20'd0, group_x_beat};
    end else if (state == S_LINE && !group_done && line_done) begin
      burst_addr <= burst_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write addresses
  // --------------------------------------------------------------------------

  always_comb begin
    aw_request  = 1'b0;
    wr_req_addr = burst_addr;
    wr_req_len  = {1'b0, first_beats} - 4'd1;
    // A second burst exists only when the first stopped at a page, so it
    // starts at the next page
    if ((state == S_LINE) && aw_pending) begin
      aw_request = 1'b1;
      if (aw_second) begin
        wr_req_addr = {burst_addr[27:8] + 20'd1, 8'd0};
        wr_req_len  = {1'b0, group_blocks - first_beats} - 4'd1;
      end
    end else if ((state == S_VECTOR) && vector_aw_pending) begin
      aw_request = 1'b1;
      if (vector_aw_second) begin
        wr_req_addr = {vector_burst_addr[27:8] + 20'd1, 8'd0};
        wr_req_len  = {1'b0, vector_beats - vector_first} - 4'd1;
      end else begin
        wr_req_addr = vector_burst_addr;
        wr_req_len  = {1'b0, vector_first} - 4'd1;
      end
    end
  end

  assign wr_req_valid = aw_request && write_slots;
  assign aw_push      = wr_req_valid && wr_req_ready;

  // --------------------------------------------------------------------------
  // Output buffer reads
  // --------------------------------------------------------------------------

  // Tag of each read: its data comes back next cycle and is registered
  // at once, then paired with its neighbour into one beat.
  logic        tag_valid;
  logic        tag_odd;
  logic        tag_last;
  logic        data_valid;
  logic        data_odd;
  logic        data_last;
  logic [31:0] data_luma;
  logic [31:0] data_chroma;
  logic [31:0] low_luma;
  logic [31:0] low_chroma;
  logic        beat_last;
  logic [2:0]  beat_in_line;

  assign outrd_en     = read_go;
  assign outrd_addr   = {group_index, line, word};
  assign beat_in_line = {1'b0, word[2:1]};
  assign beat_last    = (beat_in_line == first_beats - 3'd1) || (word == word_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid  <= 1'b0;
      tag_odd    <= 1'b0;
      tag_last   <= 1'b0;
      data_valid <= 1'b0;
      data_odd   <= 1'b0;
      data_last  <= 1'b0;
    end else begin
      tag_valid  <= read_go;
      tag_odd    <= word[0];
      tag_last   <= beat_last;
      data_valid <= tag_valid;
      data_odd   <= tag_odd;
      data_last  <= tag_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid) begin
      data_luma   <= outrd_luma;
      data_chroma <= outrd_chroma;
    end
    if (data_valid && !data_odd) begin
      low_luma   <= data_luma;
      low_chroma <= data_chroma;
    end
  end

  assign pipe_busy = tag_valid || data_valid;

  // --------------------------------------------------------------------------
  // Write data FIFO
  // --------------------------------------------------------------------------

  logic         frame_push;
  logic         wfifo_push;
  logic [127:0] push_data;
  logic [15:0]  push_strb;
  logic         push_last;
  logic [127:0] frame_beat;
  logic [127:0] vector_data;
  logic [15:0]  vector_strb;
  logic [5:0]   vector_valid_count;
  logic         vector_last;
  logic [144:0] wfifo_mem [WFIFO_DEPTH];
  logic [1:0]   wfifo_head;
  logic [1:0]   wfifo_tail;
  logic [2:0]   wfifo_count;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      frame_beat[16 * j +: 8]          = low_luma[8 * j +: 8];
      frame_beat[16 * j + 8 +: 8]      = low_chroma[8 * j +: 8];
      frame_beat[64 + 16 * j +: 8]     = data_luma[8 * j +: 8];
      frame_beat[64 + 16 * j + 8 +: 8] = data_chroma[8 * j +: 8];
    end
  end

  always_comb begin
    vector_valid_count = chunk_count[vector_side] - {vector_beat, 3'd0};
    for (int j = 0; j < 8; j++) begin
      vector_data[16 * j +: 16] = chunk_vector[vector_side][{vector_beat[1:0], 3'(j)}];
      vector_strb[2 * j +: 2]   = (6'(j) < vector_valid_count) ? 2'b11 : 2'b00;
    end
  end

  assign vector_last = (vector_beat + 3'd1 == vector_first) || (vector_beat + 3'd1 == vector_beats);
  assign frame_push  = data_valid && data_odd;
  assign vector_push = (state == S_VECTOR) && !vector_beats_done && (reserved < 3'(WFIFO_DEPTH))
                    && !frame_push;
  assign wfifo_push  = frame_push || vector_push;
  assign push_data   = frame_push ? frame_beat : vector_data;
  assign push_strb   = frame_push ? 16'hFFFF : vector_strb;
  assign push_last   = frame_push ? data_last : vector_last;
  assign wfifo_pop   = wr_valid && wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wfifo_head  <= '0;
      wfifo_tail  <= '0;
      wfifo_count <= '0;
      reserved    <= '0;
    end else begin
      if (wfifo_push) begin
        wfifo_tail <= wfifo_tail + 2'd1;
      end
      if (wfifo_pop) begin
        wfifo_head <= wfifo_head + 2'd1;
      end
      wfifo_count <= wfifo_count + {2'd0, wfifo_push} - {2'd0, wfifo_pop};
      reserved    <= reserved + {2'd0, read_go && !word[0]} + {2'd0, vector_push}
                   - {2'd0, wfifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (wfifo_push) begin
      wfifo_mem[wfifo_tail] <= {push_last, push_strb, push_data};
    end
  end

  assign wr_valid = (wfifo_count != 3'd0);
  assign wr_data  = wfifo_mem[wfifo_head][127:0];
  assign wr_strb  = wfifo_mem[wfifo_head][143:128];
  assign wr_last  = wfifo_mem[wfifo_head][144];

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  // Bursts between address and response. Addresses stop while the count
  // is full, so it never wraps however late the slave answers.
  assign outstanding_next = outstanding + {7'd0, aw_push} - {7'd0, wr_resp};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      write_slots <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      write_slots <= outstanding_next < 8'(MAX_WRITES);
    end
  end

  assign idle = (state == S_IDLE) && !vector_pending && (outstanding == 8'd0)
             && (wfifo_count == 3'd0) && !pipe_busy;

endmodule
