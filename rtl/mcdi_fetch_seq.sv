// ----------------------------------------------------------------------------
// mcdi_fetch_seq.sv: field sequencer, mode choice and tile loop
// ----------------------------------------------------------------------------

module mcdi_fetch_seq (
  input  logic                   clk,
  input  logic                   rst_n,

  // Input enables and history clears
  input  logic                   main_en,
  input  logic                   pip_en,
  input  logic                   clear_main,
  input  logic                   clear_pip,

  // Ready queue
  input  logic                   head_valid,
  input  logic                   head_pip,
  input  logic [7:0]             head_seq,
  input  logic                   head_stale,
  output logic                   pop,

  // History of the selected input
  output logic                   history_pip,
  output logic [2:0]             history_slot,
  input  logic [7:0]             history_newest,
  input  logic                   entry_valid,
  input  logic                   entry_parity,
  input  logic [10:0]            entry_width,
  input  logic [9:0]             entry_height,
  input  logic [27:0]            entry_field_addr,
  input  logic [11:0]            entry_in_stride,
  input  logic [27:0]            entry_frame_addr,
  input  logic [11:0]            entry_out_stride,
  input  logic [27:0]            entry_vec_addr,
  input  logic [2:0]             entry_phase,
  input  logic                   entry_video,
  input  mcdi_pkg::proc_params_t entry_params,
  output logic                   mark_video,
  output logic                   mark_pip,
  output logic [2:0]             mark_slot,

  // Cadence detector of the selected input
  input  logic                   cadence_locked,
  input  logic                   cadence_predict_new,
  output logic [2:0]             cadence_query_phase,
  output logic                   cadence_query_odd,
  output logic                   cadence_unlock,
  output logic                   cadence_start,
  output logic                   cadence_end,
  output logic [1:0]             cadence_mode,
  output logic [23:0]            cadence_thresh,

  // Field geometry for the engines
  output logic                   field_active,
  output logic                   field_pip,
  output logic                   field_start,
  output logic [10:0]            width,
  output logic [9:0]             height,
  output logic                   parity,
  output logic [27:0]            current_addr,
  output logic [11:0]            current_stride,
  output logic [27:0]            reference_addr,
  output logic [11:0]            reference_stride,
  output logic [27:0]            previous_vec_addr,
  output logic [27:0]            frame_addr,
  output logic [11:0]            out_stride,
  output logic [27:0]            vec_addr,

  // Read engine
  output logic                   tile_start,
  input  logic                   tile_idle,
  output logic [6:0]             fill_row,
  output logic [4:0]             fill_col,
  output logic                   fill_half,
  input  logic                   tile_filled,
  input  logic                   tile_filled_half,
  output logic                   window_start,
  input  logic                   window_idle,
  output logic [6:0]             window_row,
  output logic                   vector_start,
  input  logic                   vector_idle,
  output logic [7:0]             vector_first,
  output logic [7:0]             vector_last,
  input  logic                   vector_filled,

  // Write engine
  input  logic [14:0]            blocks_written,
  input  logic [14:0]            vectors_taken,
  input  logic                   write_idle,

  // Processing core
  output logic                   tile_valid,
  input  logic                   tile_ready,
  output mcdi_pkg::tile_cmd_t    tile_cmd,
  input  logic                   tile_done,
  input  logic                   tile_done_half,
  input  logic                   win_row_idle,

  // Events and status
  output logic                   main_done,
  output logic                   pip_done,
  output logic                   dropped,
  output logic                   busy,
  output logic [7:0]             main_last_done,
  output logic [7:0]             pip_last_done
);

  import mcdi_pkg::*;

  typedef enum logic [3:0] {
    S_IDLE,
    S_READ_CURRENT,
    S_READ_PREVIOUS,
    S_READ_NEXT,
    S_DECIDE,
    S_SETUP,
    S_RUN,
    S_FINISH,
    S_SETTLE
  } state_t;

  localparam logic [1:0] HALF_FREE    = 2'd0;
  localparam logic [1:0] HALF_FILLING = 2'd1;
  localparam logic [1:0] HALF_FILLED  = 2'd2;
  localparam logic [1:0] HALF_BUSY    = 2'd3;

  state_t       state;
  logic [7:0]   seq;
  logic         stale;
  logic [2:0]   settle;

  // Field k
  logic         current_valid;
  logic [2:0]   current_phase;
  proc_params_t params;
  logic [1:0]   mode;
  logic         temporal_valid;

  // Fields k - 1 and k + 1
  logic         previous_valid;
  logic         previous_parity;
  logic [10:0]  previous_width;
  logic [9:0]   previous_height;
  logic [27:0]  previous_addr;
  logic [11:0]  previous_stride;
  logic         previous_video;
  logic         next_valid;
  logic         next_parity;
  logic [10:0]  next_width;
  logic [9:0]   next_height;
  logic [27:0]  next_addr;
  logic [11:0]  next_stride;

  logic         enabled;
  logic         previous_present;
  logic         next_present;
  logic [7:0]   age;
  logic         too_old;

  assign enabled          = field_pip ? pip_en : main_en;
  assign previous_present = previous_valid && (previous_width == width)
                         && (previous_height == height) && (previous_parity != parity);
  assign next_present     = next_valid && (next_width == width)
                         && (next_height == height) && (next_parity != parity);
  assign age              = history_newest - seq;
  assign too_old          = (age > 8'd4);

  assign history_pip         = field_pip;
  assign cadence_query_phase = current_phase;
  assign cadence_query_odd   = seq[0];

  always_comb begin
    case (state)
      S_READ_PREVIOUS: history_slot = 3'(seq - 8'd1);
      S_READ_NEXT:     history_slot = 3'(seq + 8'd1);
      default:         history_slot = seq[2:0];
    endcase
  end

  // --------------------------------------------------------------------------
  // Block count of the field
  // --------------------------------------------------------------------------

  logic [7:0]  width_blocks;
  logic [7:0]  height_blocks;
  logic [14:0] total_blocks;
  logic [3:0]  product_step;

  assign width_blocks  = width[10:3];
  assign height_blocks = {height[9:2]};

  // --------------------------------------------------------------------------
  // Tile loop state
  // --------------------------------------------------------------------------

  logic [1:0]  half_state [2];
  logic        fill_done;
  logic [6:0]  next_row;
  logic [4:0]  next_col;
  logic        next_half;
  logic        use_vectors;
  logic [8:0]  fill_x_end;
  logic [6:0]  command_row;
  logic [4:0]  command_col;
  logic        command_half;
  logic        command_done;
  logic [8:0]  command_x_end;
  logic        command_last_col;
  logic        command_last_row;
  logic        fill_last_col;
  logic        fill_last_row;
  logic        row_ready;
  logic        row_vectors;
  logic        await_busy;
  logic        row_startable;
  logic [7:0]  vector_top;
  logic [7:0]  vector_first_row;
  logic        tile_take;
  logic        fill_go;

  assign fill_last_col    = (fill_x_end >= {1'b0, width_blocks});
  assign fill_last_row    = ({next_row, 1'b0} + 8'd2 >= height_blocks);
  assign command_last_col = (command_x_end >= {1'b0, width_blocks});
  assign command_last_row = ({command_row, 1'b0} + 8'd2 >= height_blocks);

  // Vector rows written at the start of tile row t: 0 to 3 for the first
  // row, then 2t + 2 and 2t + 3, which overwrite rows that tile row t - 1
  // was the last to read.
  assign vector_first_row = (command_row == 7'd0) ? 8'd0 : {command_row, 1'b0} + 8'd2;
  assign vector_top       = ({command_row, 1'b0} + 8'd3 >= height_blocks) ? height_blocks - 8'd1
                                                                       : {command_row, 1'b0} + 8'd3;

  assign row_startable = (state == S_RUN) && !row_ready && !row_vectors && (command_col == 5'd0)
                      && !command_done && win_row_idle && !await_busy && window_idle && vector_idle;

  assign fill_go   = (state == S_RUN) && !fill_done && tile_idle && !tile_start
                  && (half_state[next_half] == HALF_FREE);
  assign tile_take = tile_valid && tile_ready;

  assign use_vectors = temporal_valid && (mode == MODE_VIDEO);

  // --------------------------------------------------------------------------
  // Field sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= S_IDLE;
      seq              <= '0;
      stale            <= 1'b0;
      settle           <= '0;
      field_pip        <= 1'b0;
      field_active     <= 1'b0;
      field_start      <= 1'b0;
      pop              <= 1'b0;
      current_valid    <= 1'b0;
      current_phase    <= '0;
      params           <= '0;
      mode             <= MODE_INTRA;
      temporal_valid   <= 1'b0;
      width            <= '0;
      height           <= '0;
      parity           <= 1'b0;
      previous_valid   <= 1'b0;
      previous_parity  <= 1'b0;
      previous_width   <= '0;
      previous_height  <= '0;
      previous_video   <= 1'b0;
      next_valid       <= 1'b0;
      next_parity      <= 1'b0;
      next_width       <= '0;
      next_height      <= '0;
      total_blocks     <= '0;
      product_step     <= '0;
      cadence_unlock   <= 1'b0;
      cadence_start    <= 1'b0;
      cadence_end      <= 1'b0;
      mark_video       <= 1'b0;
      mark_pip         <= 1'b0;
      mark_slot        <= '0;
      main_done        <= 1'b0;
      pip_done         <= 1'b0;
      dropped          <= 1'b0;
      main_last_done   <= '0;
      pip_last_done    <= '0;
    end else begin
      pop            <= 1'b0;
      field_start    <= 1'b0;
      cadence_unlock <= 1'b0;
      cadence_start  <= 1'b0;
      cadence_end    <= 1'b0;
      mark_video     <= 1'b0;
      main_done      <= 1'b0;
      pip_done       <= 1'b0;
      dropped        <= 1'b0;

      if ((clear_main && !field_pip) || (clear_pip && field_pip)) begin
        stale <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (head_valid && !pop) begin
            pop       <= 1'b1;
            field_pip <= head_pip;
            seq       <= head_seq;
            stale     <= head_stale || (head_pip ? clear_pip : clear_main);
            state     <= S_READ_CURRENT;
          end
        end

        S_READ_CURRENT: begin
          current_valid  <= entry_valid;
          current_phase  <= entry_phase;
          params         <= entry_params;
          width          <= entry_width;
          height         <= entry_height;
          parity         <= entry_parity;
          state          <= S_READ_PREVIOUS;
        end

        S_READ_PREVIOUS: begin
          previous_valid    <= entry_valid;
          previous_parity   <= entry_parity;
          previous_width    <= entry_width;
          previous_height   <= entry_height;
          previous_video    <= entry_video;
          state             <= S_READ_NEXT;
        end

        S_READ_NEXT: begin
          next_valid  <= entry_valid;
          next_parity <= entry_parity;
          next_width  <= entry_width;
          next_height <= entry_height;
          state       <= S_DECIDE;
        end

        S_DECIDE: begin
          if (stale || !current_valid || !enabled || too_old) begin
            dropped        <= enabled;
            cadence_unlock <= enabled;
            state          <= S_IDLE;
          end else begin
            state        <= S_SETUP;
            field_active <= 1'b1;
            field_start  <= 1'b1;
            total_blocks <= '0;
            product_step <= '0;
            cadence_start <= 1'b1;

            // Film with a present partner, else video or intra
            if (cadence_locked && cadence_predict_new && next_present) begin
              mode             <= MODE_FILM;
            end else if (cadence_locked && !cadence_predict_new && previous_present) begin
              mode             <= MODE_FILM;
            end else if (previous_present) begin
              mode             <= MODE_VIDEO;
              cadence_unlock   <= cadence_locked;
            end else begin
              mode             <= MODE_INTRA;
              cadence_unlock   <= cadence_locked;
            end
            temporal_valid <= previous_present && previous_video;
          end
        end

        // Blocks of the field, one bit of the block-row count a cycle
        S_SETUP: begin
          if (height_blocks[product_step[2:0]]) begin
            total_blocks <= total_blocks + ({7'd0, width_blocks} << product_step[2:0]);
          end
          product_step <= product_step + 4'd1;
          if (product_step == 4'd7) begin
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (command_done && (half_state[0] == HALF_FREE) && (half_state[1] == HALF_FREE)
              && (blocks_written == total_blocks) && (vectors_taken == total_blocks)
              && write_idle) begin
            state <= S_FINISH;
          end
        end

        S_FINISH: begin
          field_active <= 1'b0;
          if (!stale) begin
            cadence_end <= 1'b1;
            if ((mode == MODE_VIDEO) && (age < 8'd8)) begin
              mark_video <= 1'b1;
              mark_pip   <= field_pip;
              mark_slot  <= seq[2:0];
            end
          end
          if (field_pip) begin
            pip_done      <= 1'b1;
            pip_last_done <= seq;
          end else begin
            main_done      <= 1'b1;
            main_last_done <= seq;
          end
          settle <= 3'd5;
          state  <= S_SETTLE;
        end

        // The detector takes a few cycles to classify before the next choice
        S_SETTLE: begin
          settle <= settle - 3'd1;
          if (settle == 3'd0) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Field addresses and strides have no reset. They are loaded while the
  // entry is read and used only once the field has started.
  always_ff @(posedge clk) begin
    case (state)
      S_READ_CURRENT: begin
        current_addr   <= entry_field_addr;
        current_stride <= entry_in_stride;
        frame_addr     <= entry_frame_addr;
        out_stride     <= entry_out_stride;
        vec_addr       <= entry_vec_addr;
      end

      S_READ_PREVIOUS: begin
        previous_addr     <= entry_field_addr;
        previous_stride   <= entry_in_stride;
        previous_vec_addr <= entry_vec_addr;
      end

      S_READ_NEXT: begin
        next_addr   <= entry_field_addr;
        next_stride <= entry_in_stride;
      end

      S_DECIDE: begin
        if (!stale && current_valid && enabled && !too_old) begin
          if (cadence_locked && cadence_predict_new && next_present) begin
            reference_addr   <= next_addr;
            reference_stride <= next_stride;
          end else if (cadence_locked && !cadence_predict_new && previous_present) begin
            reference_addr   <= previous_addr;
            reference_stride <= previous_stride;
          end else if (previous_present) begin
            reference_addr   <= previous_addr;
            reference_stride <= previous_stride;
          end else begin
            reference_addr   <= current_addr;
            reference_stride <= current_stride;
          end
        end
      end

      default: begin
      end
    endcase
  end

  assign cadence_mode   = mode;
  assign cadence_thresh = params.cad_thresh;

  // --------------------------------------------------------------------------
  // Tile fills
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      next_row      <= '0;
      next_col      <= '0;
      next_half     <= 1'b0;
      fill_x_end    <= '0;
      fill_done     <= 1'b0;
      tile_start    <= 1'b0;
      fill_row      <= '0;
      fill_col      <= '0;
      fill_half     <= 1'b0;
    end else begin
      tile_start <= 1'b0;

      if (field_start) begin
        next_row   <= '0;
        next_col   <= '0;
        next_half  <= 1'b0;
        fill_x_end <= 9'd12;
        fill_done  <= 1'b0;
      end else if (fill_go) begin
        tile_start <= 1'b1;
        fill_row   <= next_row;
        fill_col   <= next_col;
        fill_half  <= next_half;
        next_half  <= !next_half;
        if (fill_last_col) begin
          next_col   <= '0;
          fill_x_end <= 9'd12;
          if (fill_last_row) begin
            fill_done <= 1'b1;
          end else begin
            next_row <= next_row + 7'd1;
          end
        end else begin
          next_col   <= next_col + 5'd1;
          fill_x_end <= fill_x_end + 9'd12;
        end
      end

      if (fill_go) begin
        half_state[next_half] <= HALF_FILLING;
      end
      if (tile_filled) begin
        half_state[tile_filled_half] <= HALF_FILLED;
      end
      if (tile_take) begin
        half_state[command_half] <= HALF_BUSY;
      end
      if (tile_done) begin
        half_state[tile_done_half] <= HALF_FREE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rows and tile commands
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_row   <= '0;
      command_col   <= '0;
      command_half  <= 1'b0;
      command_done  <= 1'b0;
      command_x_end <= '0;
      row_ready     <= 1'b0;
      row_vectors   <= 1'b0;
      await_busy    <= 1'b0;
      window_start  <= 1'b0;
      window_row    <= '0;
      vector_start  <= 1'b0;
      vector_first  <= '0;
      vector_last   <= '0;
      tile_valid    <= 1'b0;
    end else begin
      window_start <= 1'b0;
      vector_start <= 1'b0;

      if (!win_row_idle) begin
        await_busy <= 1'b0;
      end

      if (field_start) begin
        command_row   <= '0;
        command_col   <= '0;
        command_half  <= 1'b0;
        command_done  <= 1'b0;
        command_x_end <= 9'd12;
        row_ready     <= 1'b0;
        row_vectors   <= 1'b0;
      end else begin
        // Window and vector rows once the core has left the row above. An
        // intra field reads no window and gets no fill, because its core can
        // leave a row before the fill ends and the fill then stalls on
        // win_free into the next field.
        if (row_startable) begin
          window_start <= (mode != MODE_INTRA);
          window_row   <= command_row;
          if (use_vectors && (vector_first_row < height_blocks)) begin
            vector_start <= 1'b1;
            vector_first <= vector_first_row;
            vector_last  <= vector_top;
            row_vectors  <= 1'b1;
          end else begin
            row_ready <= 1'b1;
          end
        end
        if (vector_filled) begin
          row_vectors <= 1'b0;
          row_ready   <= 1'b1;
        end

        if (tile_take) begin
          tile_valid   <= 1'b0;
          command_half <= !command_half;
          if (command_col == 5'd0) begin
            row_ready  <= 1'b0;
            await_busy <= 1'b1;
          end
          if (command_last_col) begin
            command_col   <= '0;
            command_x_end <= 9'd12;
            if (command_last_row) begin
              command_done <= 1'b1;
            end else begin
              command_row <= command_row + 7'd1;
            end
          end else begin
            command_col   <= command_col + 5'd1;
            command_x_end <= command_x_end + 9'd12;
          end
        end else if (!tile_valid && (state == S_RUN) && !command_done
                     && (half_state[command_half] == HALF_FILLED)
                     && ((command_col != 5'd0) || row_ready)) begin
          tile_valid <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    tile_cmd                = '0;
    tile_cmd.input_pip      = field_pip;
    tile_cmd.width          = width;
    tile_cmd.height         = height;
    tile_cmd.parity         = parity;
    tile_cmd.mode           = mode;
    tile_cmd.temporal_valid = use_vectors;
    tile_cmd.tile_col       = command_col;
    tile_cmd.tile_row       = command_row;
    tile_cmd.half           = command_half;
    tile_cmd.first_in_field = (command_row == 7'd0) && (command_col == 5'd0);
    tile_cmd.last_in_field  = command_last_row && command_last_col;
    tile_cmd.first_in_row   = (command_col == 5'd0);
    tile_cmd.last_in_row    = command_last_col;
    tile_cmd.params         = params;
  end

  assign busy = (state != S_IDLE) || head_valid;

endmodule
