// ----------------------------------------------------------------------------
// mcdi_fetch_read.sv: read engine for tile, window and vector fills
// ----------------------------------------------------------------------------

module mcdi_fetch_read (
  input  logic         clk,
  input  logic         rst_n,

  // Field geometry, held through the field
  input  logic [10:0]  width,
  input  logic [9:0]   height,
  input  logic         parity,
  input  logic [27:0]  current_addr,
  input  logic [11:0]  current_stride,
  input  logic [27:0]  reference_addr,
  input  logic [11:0]  reference_stride,
  input  logic [27:0]  vector_addr,

  // Tile fill commands
  input  logic         tile_start,
  output logic         tile_idle,
  input  logic [6:0]   tile_row,
  input  logic [4:0]   tile_col,
  input  logic         tile_half,
  output logic         tile_filled,
  output logic         tile_filled_half,

  // Window rows
  input  logic         window_start,
  output logic         window_idle,
  input  logic [6:0]   window_row,
  input  logic [11:0]  win_free,
  output logic [11:0]  win_filled,

  // Temporal vector rows
  input  logic         vector_start,
  output logic         vector_idle,
  input  logic [7:0]   vector_first,
  input  logic [7:0]   vector_last,
  output logic         vector_filled,

  // AXI read port
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [27:0]  rd_req_addr,
  output logic [3:0]   rd_req_len,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [127:0] rd_data,
  input  logic         rd_last,

  // Fills
  output logic         tilefill_valid,
  input  logic         tilefill_ready,
  output logic         tilefill_half,
  output logic [3:0]   tilefill_line,
  output logic [4:0]   tilefill_wcol,
  output logic [63:0]  tilefill_luma,
  output logic [63:0]  tilefill_chroma,
  output logic         winfill_valid,
  input  logic         winfill_ready,
  output logic [4:0]   winfill_line,
  output logic [10:0]  winfill_col,
  output logic [63:0]  winfill_luma,
  output logic [63:0]  winfill_chroma,
  output logic         vecfill_valid,
  input  logic         vecfill_ready,
  output logic [7:0]   vecfill_row,
  output logic [6:0]   vecfill_index,
  output logic [31:0]  vecfill_data,

  output logic         busy
);

  localparam logic [1:0] DEST_TILE   = 2'd0;
  localparam logic [1:0] DEST_WINDOW = 2'd1;
  localparam logic [1:0] DEST_VECTOR = 2'd2;

  localparam int DESC_DEPTH  = 16;
  localparam int WINDOW_LEAD = 72;
  localparam int TILE_PIECE  = 2;
  localparam int WINDOW_STOP = 128;

  // Field size in beats (8 pixels) and vector words (2 vectors)
  logic [7:0] width_beats;
  logic [7:0] vector_beats;
  logic [6:0] vector_words;

  assign width_beats  = width[10:3];
  assign vector_beats = 8'((width_beats + 8'd7) >> 3);
  assign vector_words = 7'((width_beats + 8'd1) >> 1);

  // Clipped line stepping: the address moves only while the line index
  // stays inside the field.
  function automatic logic [9:0] clip_line(input logic signed [11:0] line, input logic [9:0] lines);
    if (line < 12'sd0) begin
      return 10'd0;
    end else if (line >= $signed({2'b00, lines})) begin
      return lines - 10'd1;
    end else begin
      return line[9:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Segment handoff to the splitter
  // --------------------------------------------------------------------------

  logic        segment_busy;
  logic        tile_offer;
  logic        window_offer;
  logic        vector_offer;
  logic        tile_take;
  logic        window_take;
  logic        vector_take;
  logic        prefer_window;

  // --------------------------------------------------------------------------
  // Tile generator
  // --------------------------------------------------------------------------

  logic               tile_active;
  logic               tile_gen_half;
  logic [3:0]         tile_line;
  logic signed [11:0] tile_unclipped;
  logic [9:0]         tile_y;
  logic [27:0]        tile_line_addr;
  logic [8:0]         tile_first_beat;
  logic [3:0]         tile_skip;
  logic [4:0]         tile_beats;
  logic [4:0]         tile_piece;
  logic [8:0]         tile_piece_beat;
  logic [4:0]         tile_piece_beats;
  logic               tile_line_end;
  logic [6:0]         tile_current_row;
  logic               tile_row_known;
  logic signed [11:0] tile_row_unclipped;
  logic [9:0]         tile_row_y;
  logic [27:0]        tile_row_addr;
  logic signed [11:0] tile_next_unclipped;
  logic [9:0]         tile_next_y;
  logic [27:0]        tile_next_addr;
  logic [8:0]         tile_x_beat;
  logic [8:0]         tile_right;
  logic [9:0]         tile_step_y;
  logic               tile_new_row;

  assign tile_idle    = !tile_active;
  assign tile_offer   = tile_active;
  assign tile_x_beat  = {tile_col, 3'd0} + {1'b0, tile_col, 2'd0};
  assign tile_right   = {1'b0, width_beats} - tile_x_beat;
  assign tile_step_y  = clip_line(tile_unclipped + 12'sd1, height);
  assign tile_new_row = !tile_row_known || (tile_row != tile_current_row);

  // A line goes out in pieces of TILE_PIECE beats, so that window bursts
  // come between them and the slower tile buffer writes hold no window beat
  assign tile_line_end    = (tile_piece + 5'(TILE_PIECE) >= tile_beats);
  assign tile_piece_beats = tile_line_end ? tile_beats - tile_piece : 5'(TILE_PIECE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_active         <= 1'b0;
      tile_gen_half       <= 1'b0;
      tile_line           <= '0;
      tile_unclipped      <= '0;
      tile_y              <= '0;
      tile_first_beat     <= '0;
      tile_skip           <= '0;
      tile_beats          <= '0;
      tile_piece          <= '0;
      tile_piece_beat     <= '0;
      tile_current_row    <= '0;
      tile_row_known      <= 1'b0;
      tile_row_unclipped  <= '0;
      tile_row_y          <= '0;
      tile_next_unclipped <= '0;
      tile_next_y         <= '0;
    end else if (tile_start) begin
      tile_active      <= 1'b1;
      tile_gen_half    <= tile_half;
      tile_line        <= '0;
      tile_piece       <= '0;
      tile_current_row <= tile_row;
      tile_row_known   <= 1'b1;

      // Beats inside the field: skip x = X0 - 8 on the first tile column
      tile_skip       <= (tile_col == 5'd0) ? 4'd1 : 4'd0;
      tile_first_beat <= (tile_col == 5'd0) ? 9'd0 : tile_x_beat - 9'd1;
      tile_piece_beat <= (tile_col == 5'd0) ? 9'd0 : tile_x_beat - 9'd1;
      if (tile_col == 5'd0) begin
        tile_beats <= (tile_right > 9'd13) ? 5'd13 : 5'(tile_right);
      end else begin
        tile_beats <= (tile_right > 9'd13) ? 5'd14 : 5'(tile_right + 9'd1);
      end

      // First line of the row: row 0 starts at the field, later rows at
      // the line captured as line 8 of the row above
      if (tile_row == 7'd0) begin
        tile_row_unclipped <= -$signed({11'd0, parity});
        tile_row_y         <= '0;
        tile_unclipped     <= -$signed({11'd0, parity});
        tile_y             <= '0;
      end else if (tile_new_row) begin
        tile_row_unclipped <= tile_next_unclipped;
        tile_row_y         <= tile_next_y;
        tile_unclipped     <= tile_next_unclipped;
        tile_y             <= tile_next_y;
      end else begin
        tile_unclipped <= tile_row_unclipped;
        tile_y         <= tile_row_y;
      end
    end else if (tile_take && !tile_line_end) begin
      tile_piece      <= tile_piece + 5'(TILE_PIECE);
      tile_piece_beat <= tile_piece_beat + 9'(TILE_PIECE);
    end else if (tile_take) begin
      if (tile_line == 4'd8) begin
        tile_active         <= 1'b0;
        tile_next_unclipped <= tile_unclipped;
        tile_next_y         <= tile_y;
      end
      tile_piece      <= '0;
      tile_piece_beat <= tile_first_beat;
      tile_line       <= tile_line + 4'd1;
      tile_unclipped  <= tile_unclipped + 12'sd1;
      tile_y          <= tile_step_y;
    end
  end

  // Line addresses have no reset, because tile_active qualifies them
  always_ff @(posedge clk) begin
    if (tile_start) begin
      if (tile_row == 7'd0) begin
        tile_row_addr  <= current_addr;
        tile_line_addr <= current_addr;
      end else if (tile_new_row) begin
        tile_row_addr  <= tile_next_addr;
        tile_line_addr <= tile_next_addr;
      end else begin
        tile_line_addr <= tile_row_addr;
      end
    end else if (tile_take && tile_line_end) begin
      if (tile_line == 4'd8) begin
        tile_next_addr <= tile_line_addr;
      end
      if (tile_step_y != tile_y) begin
        tile_line_addr <= tile_line_addr + {16'd0, current_stride};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window generator
  // --------------------------------------------------------------------------

  // A strip starts only while it ends within WINDOW_STOP columns of
  // win_free, short of the ring's 160. The window then still sets the start
  // of some pairs, so the block start latency of section 5.4 shows at the
  // ports.
  logic               window_active;
  logic [4:0]         window_line;
  logic [7:0]         window_strip_beat;
  logic signed [11:0] window_unclipped;
  logic [9:0]         window_y;
  logic [27:0]        window_line_addr;
  logic signed [11:0] window_row_unclipped;
  logic [9:0]         window_row_y;
  logic [27:0]        window_row_addr;
  logic signed [11:0] window_next_unclipped;
  logic [9:0]         window_next_y;
  logic [27:0]        window_next_addr;
  logic [7:0]         window_left;
  logic [2:0]         window_beats;
  logic [11:0]        window_strip_end;
  logic               window_space;
  logic [9:0]         window_step_y;
  logic               window_last_strip;
  logic               window_first_strip;

  assign window_idle       = !window_active;
  assign window_left       = width_beats - window_strip_beat;
  assign window_beats      = (window_left > 8'd4) ? 3'd4 : window_left[2:0];
  assign window_last_strip = (window_left <= 8'd4);
  assign window_strip_end  = {1'b0, window_strip_beat + {5'd0, window_beats}, 3'd0};
  assign window_space      = (window_strip_end <= win_free + 12'(WINDOW_STOP));
  assign window_offer      = window_active && ((window_line != 5'd0) || window_space);
  assign window_step_y     = clip_line(window_unclipped + 12'sd1, height);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active         <= 1'b0;
      window_line           <= '0;
      window_strip_beat     <= '0;
      window_first_strip    <= 1'b0;
      window_unclipped      <= '0;
      window_y              <= '0;
      window_row_unclipped  <= '0;
      window_row_y          <= '0;
      window_next_unclipped <= '0;
      window_next_y         <= '0;
    end else if (window_start) begin
      window_active      <= 1'b1;
      window_line        <= '0;
      window_strip_beat  <= '0;
      window_first_strip <= 1'b1;
      if (window_row == 7'd0) begin
        window_row_unclipped <= -12'sd8;
        window_row_y         <= '0;
        window_unclipped     <= -12'sd8;
        window_y             <= '0;
      end else begin
        window_row_unclipped <= window_next_unclipped;
        window_row_y         <= window_next_y;
        window_unclipped     <= window_next_unclipped;
        window_y             <= window_next_y;
      end
    end else if (window_take) begin
      if (window_first_strip && (window_line == 5'd8)) begin
        window_next_unclipped <= window_unclipped;
        window_next_y         <= window_y;
      end
      if (window_line == 5'd23) begin
        window_line        <= '0;
        window_strip_beat  <= window_strip_beat + 8'd4;
        window_first_strip <= 1'b0;
        window_unclipped   <= window_row_unclipped;
        window_y           <= window_row_y;
        if (window_last_strip) begin
          window_active <= 1'b0;
        end
      end else begin
        window_line      <= window_line + 5'd1;
        window_unclipped <= window_unclipped + 12'sd1;
        window_y         <= window_step_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      if (window_row == 7'd0) begin
        window_row_addr  <= reference_addr;
        window_line_addr <= reference_addr;
      end else begin
        window_row_addr  <= window_next_addr;
        window_line_addr <= window_next_addr;
      end
    end else if (window_take) begin
      if (window_first_strip && (window_line == 5'd8)) begin
        window_next_addr <= window_line_addr;
      end
      if (window_line == 5'd23) begin
        window_line_addr <= window_row_addr;
      end else if (window_step_y != window_y) begin
        window_line_addr <= window_line_addr + {16'd0, reference_stride};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vector generator
  // --------------------------------------------------------------------------

  logic       vector_active;
  logic [7:0] vector_row;
  logic [7:0] vector_end;

  assign vector_idle  = !vector_active;
  assign vector_offer = vector_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_active <= 1'b0;
      vector_row    <= '0;
      vector_end    <= '0;
    end else if (vector_start) begin
      vector_active <= 1'b1;
      vector_row    <= vector_first;
      vector_end    <= vector_last;
    end else if (vector_take) begin
      vector_row <= vector_row + 8'd1;
      if (vector_row == vector_end) begin
        vector_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Segment arbitration
  // --------------------------------------------------------------------------

  // Vectors first, because they hold back the first tile of a row. Window
  // lines come next while the strip starts less than WINDOW_LEAD columns
  // past win_free, so that no tile beat comes between the lines of a strip
  // that a pair waits for. At a row start win_free is 0 while the pair at
  // x = 40 waits for the strip at 64, which is why the lead exceeds 64.
  // Otherwise tile pieces and window lines alternate while both wait.
  logic [11:0] window_column;
  logic        window_urgent;

  assign window_column = {1'b0, window_strip_beat, 3'd0};
  assign window_urgent = window_offer && (window_column < win_free + 12'(WINDOW_LEAD));
  assign vector_take   = !segment_busy && vector_offer;
  assign tile_take     = !segment_busy && !vector_offer && tile_offer && !window_urgent
                      && (!window_offer || !prefer_window);
  assign window_take   = !segment_busy && !vector_offer && window_offer
                      && (window_urgent || !tile_offer || prefer_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_window <= 1'b0;
    end else if (tile_take) begin
      prefer_window <= 1'b1;
    end else if (window_take) begin
      prefer_window <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Burst splitter
  // --------------------------------------------------------------------------

  logic        split_valid;
  logic [27:0] split_addr;
  logic [4:0]  split_remain;
  logic [7:0]  split_column;
  logic [1:0]  split_dest;
  logic [4:0]  split_line;
  logic        split_half;
  logic [7:0]  split_row;
  logic        split_final;
  logic [8:0]  split_page_left;
  logic [4:0]  split_len;
  logic        split_issue;
  logic        desc_full;

  assign segment_busy    = split_valid;
  assign split_page_left = 9'd256 - {1'b0, split_addr[7:0]};

  always_comb begin
    split_len = split_remain;
    if (split_len > 5'd16) begin
      split_len = 5'd16;
    end
    if ({4'd0, split_len} > split_page_left) begin
      split_len = 5'(split_page_left);
    end
  end

  assign split_issue  = split_valid && !desc_full;
  assign rd_req_valid = split_issue;
  assign rd_req_addr  = split_addr;
  assign rd_req_len   = 4'(split_len - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid  <= 1'b0;
      split_remain <= '0;
      split_column <= '0;
      split_dest   <= '0;
      split_line   <= '0;
      split_half   <= 1'b0;
      split_row    <= '0;
      split_final  <= 1'b0;
    end else if (tile_take) begin
      split_valid  <= 1'b1;
      split_remain <= tile_piece_beats;
      split_column <= {3'd0, 5'(tile_skip) + tile_piece};
      split_dest   <= DEST_TILE;
      split_line   <= {1'b0, tile_line};
      split_half   <= tile_gen_half;
      split_final  <= (tile_line == 4'd8) && tile_line_end;
    end else if (window_take) begin
      split_valid  <= 1'b1;
      split_remain <= {2'd0, window_beats};
      split_column <= window_strip_beat;
      split_dest   <= DEST_WINDOW;
      split_line   <= window_line;
      split_final  <= (window_line == 5'd23);
    end else if (vector_take) begin
      split_valid  <= 1'b1;
      split_remain <= vector_beats[4:0];
      split_column <= '0;
      split_dest   <= DEST_VECTOR;
      split_row    <= vector_row;
      split_final  <= (vector_row == vector_end);
    end else if (split_issue && rd_req_ready) begin
      split_remain <= split_remain - split_len;
      split_column <= split_column + {3'd0, split_len};
      if (split_remain == split_len) begin
        split_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_take) begin
      split_addr <= tile_line_addr + {19'd0, tile_piece_beat};
    end else if (window_take) begin
      split_addr <= window_line_addr + {20'd0, window_strip_beat};
    end else if (vector_take) begin
      split_addr <= vector_addr + {15'd0, vector_row, 5'd0};
    end else if (split_issue && rd_req_ready) begin
      split_addr <= split_addr + {23'd0, split_len};
    end
  end

  // --------------------------------------------------------------------------
  // Burst descriptors
  // --------------------------------------------------------------------------

  // One entry a burst, in address order, so that read data finds its fill
  typedef struct packed {
    logic [1:0] dest;
    logic [4:0] line;
    logic       half;
    logic [7:0] row;
    logic [7:0] column;
    logic [3:0] len;
    logic       final_burst;
  } desc_t;

  desc_t      desc_mem [DESC_DEPTH];
  logic [3:0] desc_head;
  logic [3:0] desc_tail;
  logic [4:0] desc_count;
  logic       desc_push;
  logic       desc_pop;
  desc_t      desc_in;
  desc_t      desc;

  assign desc_full = (desc_count == 5'(DESC_DEPTH));
  assign desc_push = split_issue && rd_req_ready;

  assign desc_in.dest        = split_dest;
  assign desc_in.line        = split_line;
  assign desc_in.half        = split_half;
  assign desc_in.row         = split_row;
  assign desc_in.column      = split_column;
  assign desc_in.len         = 4'(split_len - 5'd1);
  assign desc_in.final_burst = split_final && (split_remain == split_len);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_head  <= '0;
      desc_tail  <= '0;
      desc_count <= '0;
    end else begin
      if (desc_push) begin
        desc_tail <= desc_tail + 4'd1;
      end
      if (desc_pop) begin
        desc_head <= desc_head + 4'd1;
      end
      desc_count <= desc_count + {4'd0, desc_push} - {4'd0, desc_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_mem[desc_tail] <= desc_in;
    end
  end

  assign desc = desc_mem[desc_head];

  // --------------------------------------------------------------------------
  // Read data routing
  // --------------------------------------------------------------------------

  logic [3:0]  beat_index;
  logic [1:0]  word_index;
  logic [7:0]  beat_column;
  logic [6:0]  word_number;
  logic        word_last;
  logic        beat_done;
  logic        out_valid;
  logic        out_ready;
  logic        out_load;
  logic [1:0]  out_dest;
  logic        out_half;
  logic [4:0]  out_line;
  logic [7:0]  out_column;
  logic [7:0]  out_row;
  logic [6:0]  out_word;
  logic        out_tile_done;
  logic        out_window_done;
  logic        out_vector_done;
  logic [63:0] out_luma;
  logic [63:0] out_chroma;
  logic [31:0] out_vector;
  logic [63:0] beat_luma;
  logic [63:0] beat_chroma;
  logic        burst_end;

  assign beat_column = desc.column + {4'd0, beat_index};
  assign word_number = {beat_column[4:0], word_index};
  assign word_last   = (word_index == 2'd3) || (word_number + 7'd1 >= vector_words);
  assign beat_done   = (desc.dest != DEST_VECTOR) || word_last;
  assign burst_end   = (beat_index == desc.len);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_luma[8 * j +: 8]   = rd_data[16 * j +: 8];
      beat_chroma[8 * j +: 8] = rd_data[16 * j + 8 +: 8];
    end
  end

  // Output register, loaded when empty or taken by the core
  always_comb begin
    case (out_dest)
      DEST_TILE:   out_ready = tilefill_ready;
      DEST_WINDOW: out_ready = winfill_ready;
      default:     out_ready = vecfill_ready;
    endcase
  end

  assign out_load = rd_valid && (desc_count != 5'd0) && (!out_valid || out_ready);
  assign rd_ready = out_load && beat_done;
  assign desc_pop = rd_ready && burst_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index      <= '0;
      word_index      <= '0;
      out_valid       <= 1'b0;
      out_dest        <= '0;
      out_half        <= 1'b0;
      out_line        <= '0;
      out_column      <= '0;
      out_row         <= '0;
      out_word        <= '0;
      out_tile_done   <= 1'b0;
      out_window_done <= 1'b0;
      out_vector_done <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid       <= 1'b1;
        out_dest        <= desc.dest;
        out_half        <= desc.half;
        out_line        <= desc.line;
        out_column      <= beat_column;
        out_row         <= desc.row;
        out_word        <= word_number;
        out_tile_done   <= desc.final_burst && burst_end && (desc.dest == DEST_TILE);
        out_window_done <= desc.final_burst && burst_end && (desc.dest == DEST_WINDOW);
        out_vector_done <= desc.final_burst && burst_end && beat_done && (desc.dest == DEST_VECTOR);
        if (beat_done) begin
          word_index <= '0;
          beat_index <= burst_end ? 4'd0 : beat_index + 4'd1;
        end else begin
          word_index <= word_index + 2'd1;
        end
      end else if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_luma   <= beat_luma;
      out_chroma <= beat_chroma;
      out_vector <= rd_data[32 * word_index +: 32];
    end
  end

  assign tilefill_valid  = out_valid && (out_dest == DEST_TILE);
  assign tilefill_half   = out_half;
  assign tilefill_line   = out_line[3:0];
  assign tilefill_wcol   = {out_column[3:0], 1'b0};
  assign tilefill_luma   = out_luma;
  assign tilefill_chroma = out_chroma;

  assign winfill_valid  = out_valid && (out_dest == DEST_WINDOW);
  assign winfill_line   = out_line;
  assign winfill_col    = {out_column, 3'd0};
  assign winfill_luma   = out_luma;
  assign winfill_chroma = out_chroma;

  assign vecfill_valid = out_valid && (out_dest == DEST_VECTOR);
  assign vecfill_row   = out_row;
  assign vecfill_index = out_word;
  assign vecfill_data  = out_vector;

  // --------------------------------------------------------------------------
  // Completions
  // --------------------------------------------------------------------------

  logic out_taken;

  assign out_taken = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_filled      <= 1'b0;
      tile_filled_half <= 1'b0;
      vector_filled    <= 1'b0;
      win_filled       <= '0;
    end else begin
      tile_filled   <= out_taken && out_tile_done;
      vector_filled <= out_taken && out_vector_done;
      if (out_taken && out_tile_done) begin
        tile_filled_half <= out_half;
      end
      if (window_start) begin
        win_filled <= '0;
      end else if (out_taken && out_window_done) begin
        win_filled <= {1'b0, out_column + 8'd1, 3'd0};
      end
    end
  end

  assign busy = tile_active || window_active || vector_active || split_valid
             || (desc_count != 5'd0) || out_valid;

endmodule
