// ----------------------------------------------------------------------------
// mcdi_history.sv: field starts, captures and history of one input
// ----------------------------------------------------------------------------

module mcdi_history (
  input  logic                   clk,
  input  logic                   rst_n,

  // Strobe port and control
  input  logic                   fs,
  input  logic                   fs_bottom,
  input  logic                   enable,
  input  logic                   restart,
  output logic                   clear,
  output logic                   overrun,

  // Configuration capture
  output logic                   capture_wait,
  input  logic                   capture_requested,
  input  logic                   capture_ack,
  input  logic                   capture_discard,
  input  mcdi_pkg::capture_t     capture,

  // Recorded fields
  output logic                   record,
  output logic                   record_ready,
  output logic [7:0]             record_seq,
  output logic [7:0]             newest,

  // Entry read port
  input  logic [2:0]             read_slot,
  output logic                   read_valid,
  output logic                   read_parity,
  output logic [10:0]            read_width,
  output logic [9:0]             read_height,
  output logic [27:0]            read_field_addr,
  output logic [11:0]            read_in_stride,
  output logic [27:0]            read_frame_addr,
  output logic [11:0]            read_out_stride,
  output logic [27:0]            read_vec_addr,
  output logic [2:0]             read_phase,
  output logic                   read_video,
  output mcdi_pkg::proc_params_t read_params,

  // Video-mode mark of a processed field
  input  logic                   mark_video,
  input  logic [2:0]             mark_slot
);

  import mcdi_pkg::*;

  localparam int ENTRIES = 8;

  // --------------------------------------------------------------------------
  // Strobe and clear
  // --------------------------------------------------------------------------

  logic       fs_q;
  logic       fs_bottom_q;
  logic       clear_now;
  logic       strobe;
  logic       pending;
  logic       pending_bottom;
  logic       requested_stale;
  logic       stage_busy;
  logic [1:0] enable_settle;
  logic       enable_known;

  // The enable synchronizer holds 0 for two edges after a core reset, so a
  // strobe in the first cycle after the reset is held until the enable
  // is known instead of being taken as a strobe of a disabled input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_settle <= '0;
    end else begin
      enable_settle <= {enable_settle[0], 1'b1};
    end
  end

  assign enable_known = enable_settle[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_q        <= 1'b0;
      fs_bottom_q <= 1'b0;
    end else if (enable_known || !fs_q) begin
      fs_q        <= fs;
      fs_bottom_q <= fs_bottom;
    end
  end

  assign clear_now = !enable || restart;
  assign strobe    = fs_q && !clear_now;

  // A strobe that finds the previous one still waiting is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      pending_bottom  <= 1'b0;
      overrun         <= 1'b0;
      clear           <= 1'b0;
      requested_stale <= 1'b0;
    end else begin
      overrun <= strobe && pending;
      clear   <= clear_now;

      if (clear_now) begin
        pending <= 1'b0;
      end else if (capture_ack && !requested_stale) begin
        pending <= 1'b0;
      end else if (strobe && !pending) begin
        pending        <= 1'b1;
        pending_bottom <= fs_bottom_q;
      end

      // A request already out when the history clears is answered, then ignored
      if (capture_ack) begin
        requested_stale <= 1'b0;
      end else if (clear_now && capture_requested) begin
        requested_stale <= 1'b1;
      end
    end
  end

  assign capture_wait = pending && !stage_busy && !clear_now;

  // --------------------------------------------------------------------------
  // Sequence numbers
  // --------------------------------------------------------------------------

  logic [7:0] sequence_next;
  logic [2:0] phase_next;
  logic [1:0] fields_seen;

  // --------------------------------------------------------------------------
  // Address staging
  // --------------------------------------------------------------------------

  // The buffer addresses of field k take three additions each, one bit of
  // k mod 8 at a time, so that no adder chain is longer than one add.
  logic        stage_valid;
  logic [1:0]  stage_step;
  logic        stage_discard;
  logic        stage_in_range;
  logic        stage_bottom;
  capture_t    stage;
  logic [27:0] stage_field_addr;
  logic [27:0] stage_frame_addr;
  logic [27:0] stage_vec_addr;
  logic        stage_write;

  assign stage_busy  = stage_valid;
  assign stage_write = stage_valid && (stage_step == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_step    <= '0;
      stage_discard <= 1'b0;
      stage_bottom  <= 1'b0;
    end else begin
      if (capture_ack && !requested_stale && !clear_now) begin
        stage_valid   <= 1'b1;
        stage_step    <= 2'd0;
        stage_discard <= capture_discard;
        stage_bottom  <= pending_bottom;
      end else if (clear_now || stage_write) begin
        stage_valid <= 1'b0;
      end else if (stage_valid) begin
        stage_step <= stage_step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_ack) begin
      stage <= capture;
    end
  end

  // A size outside the ranges of the register map gives an invalid entry,
  // which the queue drops, so the fetch engine never sees such a size.
  always_ff @(posedge clk) begin
    stage_in_range <= (stage.input_cfg.width[2:0] == 3'd0)
                   && (stage.input_cfg.width >= 11'd16)
                   && (stage.input_cfg.width <= 11'd1920)
                   && (stage.input_cfg.height[1:0] == 2'd0)
                   && (stage.input_cfg.height >= 10'd8)
                   && (stage.input_cfg.height <= 10'd540);
  end

  always_ff @(posedge clk) begin
    case (stage_step)
      2'd0: begin
        stage_field_addr <= stage.input_cfg.field_base[31:4]
                          + (sequence_next[0] ? stage.input_cfg.field_buf[31:4] : 28'd0);
        stage_frame_addr <= stage.input_cfg.frame_base[31:4]
                          + (sequence_next[0] ? stage.input_cfg.frame_buf[31:4] : 28'd0);
        stage_vec_addr   <= stage.input_cfg.vec_base[31:4]
                          + (sequence_next[0] ? stage.input_cfg.vec_buf[31:4] : 28'd0);
      end
      2'd1: begin
        stage_field_addr <= stage_field_addr
                          + (sequence_next[1] ? {stage.input_cfg.field_buf[30:4], 1'b0} : 28'd0);
        stage_frame_addr <= stage_frame_addr
                          + (sequence_next[1] ? {stage.input_cfg.frame_buf[30:4], 1'b0} : 28'd0);
      end
      2'd2: begin
        stage_field_addr <= stage_field_addr
                          + (sequence_next[2] ? {stage.input_cfg.field_buf[29:4], 2'b0} : 28'd0);
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_video;
  logic [ENTRIES-1:0] entry_parity;
  logic [10:0]        entry_width      [ENTRIES];
  logic [9:0]         entry_height     [ENTRIES];
  logic [27:0]        entry_field_addr [ENTRIES];
  logic [11:0]        entry_in_stride  [ENTRIES];
  logic [27:0]        entry_frame_addr [ENTRIES];
  logic [11:0]        entry_out_stride [ENTRIES];
  logic [27:0]        entry_vec_addr   [ENTRIES];
  logic [2:0]         entry_phase      [ENTRIES];
  proc_params_t       entry_params     [ENTRIES];
  logic [2:0]         write_slot;

  assign write_slot = sequence_next[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_video   <= '0;
      entry_parity  <= '0;
      sequence_next <= '0;
      phase_next    <= '0;
      fields_seen   <= '0;
      newest        <= '0;
      record        <= 1'b0;
      record_ready  <= 1'b0;
      record_seq    <= '0;
    end else begin
      record       <= 1'b0;
      record_ready <= 1'b0;

      if (clear_now) begin
        entry_valid   <= '0;
        entry_video   <= '0;
        sequence_next <= '0;
        phase_next    <= '0;
        fields_seen   <= '0;
      end else if (stage_write) begin
        entry_valid[write_slot]  <= !stage_discard && stage_in_range;
        entry_video[write_slot]  <= 1'b0;
        entry_parity[write_slot] <= stage_bottom;
        sequence_next            <= sequence_next + 8'd1;
        phase_next               <= (phase_next == 3'd4) ? 3'd0 : phase_next + 3'd1;
        newest                   <= sequence_next;
        record                   <= 1'b1;
        record_ready             <= fields_seen[1];
        record_seq               <= sequence_next - 8'd2;
        if (!fields_seen[1]) begin
          fields_seen <= fields_seen + 2'd1;
        end
      end else if (mark_video) begin
        entry_video[mark_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      entry_width[write_slot]      <= stage.input_cfg.width;
      entry_height[write_slot]     <= stage.input_cfg.height;
      entry_field_addr[write_slot] <= stage_field_addr;
      entry_in_stride[write_slot]  <= stage.input_cfg.in_stride[15:4];
      entry_frame_addr[write_slot] <= stage_frame_addr;
      entry_out_stride[write_slot] <= stage.input_cfg.out_stride[15:4];
      entry_vec_addr[write_slot]   <= stage_vec_addr;
      entry_phase[write_slot]      <= phase_next;
      entry_params[write_slot]     <= stage.params;
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  assign read_valid      = entry_valid[read_slot];
  assign read_parity     = entry_parity[read_slot];
  assign read_video      = entry_video[read_slot];
  assign read_width      = entry_width[read_slot];
  assign read_height     = entry_height[read_slot];
  assign read_field_addr = entry_field_addr[read_slot];
  assign read_in_stride  = entry_in_stride[read_slot];
  assign read_frame_addr = entry_frame_addr[read_slot];
  assign read_out_stride = entry_out_stride[read_slot];
  assign read_vec_addr   = entry_vec_addr[read_slot];
  assign read_phase      = entry_phase[read_slot];
  assign read_params     = entry_params[read_slot];

endmodule
