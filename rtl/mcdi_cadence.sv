// ----------------------------------------------------------------------------
// mcdi_cadence.sv: 2:2 and 3:2 film cadence detector
// ----------------------------------------------------------------------------

module mcdi_cadence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Prediction for field k
  input  logic [2:0]  query_phase,
  input  logic        query_odd,
  output logic        locked,
  output logic        predict_new,
  output logic [1:0]  state,

  // Field in progress; unlock also forgets the classifications
  input  logic        unlock,
  input  logic        field_start,
  input  logic        sad_valid,
  input  logic [15:0] sad,
  input  logic        field_end,
  input  logic [1:0]  field_mode,
  input  logic [23:0] field_thresh,
  input  logic [2:0]  field_phase,
  input  logic        field_odd
);

  import mcdi_pkg::*;

  // Newest classification in bit 0, 1 for a new frame
  localparam logic [4:0] PATTERN_32 = 5'b10100;

  // --------------------------------------------------------------------------
  // Cadence sum
  // --------------------------------------------------------------------------

  // The sum is kept as two halves with the carry added a cycle late, so
  // every add is 16 bits.
  logic [15:0] sum_low;
  logic [15:0] sum_high;
  logic        sum_carry;
  logic [16:0] sum_low_next;

  assign sum_low_next = {1'b0, sum_low} + {1'b0, sad};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low   <= '0;
      sum_high  <= '0;
      sum_carry <= 1'b0;
    end else if (field_start) begin
      sum_low   <= '0;
      sum_high  <= '0;
      sum_carry <= 1'b0;
    end else begin
      if (sad_valid) begin
        sum_low   <= sum_low_next[15:0];
        sum_carry <= sum_low_next[16];
      end else begin
        sum_carry <= 1'b0;
      end
      sum_high <= sum_high + {15'd0, sum_carry};
    end
  end

  // --------------------------------------------------------------------------
  // Field end
  // --------------------------------------------------------------------------

  logic [2:0]  end_pipe;
  logic [1:0]  end_mode;
  logic [23:0] end_thresh;
  logic [2:0]  end_phase;
  logic        end_odd;
  logic        end_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pipe   <= '0;
      end_mode   <= '0;
      end_thresh <= '0;
      end_phase  <= '0;
      end_odd    <= 1'b0;
      end_new    <= 1'b0;
    end else begin
      end_pipe <= {end_pipe[1:0], field_end && !clear};
      if (field_end) begin
        end_mode   <= field_mode;
        end_thresh <= field_thresh;
        end_phase  <= field_phase;
        end_odd    <= field_odd;
      end
      if (end_pipe[1]) begin
        end_new <= (sum_high[15:8] != 8'd0) || ({sum_high[7:0], sum_low} > end_thresh);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Classifications and lock
  // --------------------------------------------------------------------------

  logic [9:0] classes;
  logic [3:0] class_count;
  logic [9:0] classes_next;
  logic       match_22;
  logic [4:0] match_32;
  logic [2:0] match_32_position;
  logic       lock_32;
  logic       lock_odd_new;
  logic [2:0] lock_offset;
  logic [2:0] pattern_position;

  assign classes_next = {classes[8:0], end_new};

  // Alternation over the newest six, including this field
  always_comb begin
    match_22 = (class_count >= 4'd5);
    for (int i = 0; i < 5; i++) begin
      if (classes_next[i] == classes_next[i + 1]) begin
        match_22 = 1'b0;
      end
    end
  end

  // 3:2 pattern at each of its five positions over the newest ten
  always_comb begin
    for (int q = 0; q < 5; q++) begin
      match_32[q] = (class_count >= 4'd9);
      for (int i = 0; i < 10; i++) begin
        if (classes_next[i] != PATTERN_32[(q + 10 - i) % 5]) begin
          match_32[q] = 1'b0;
        end
      end
    end
    match_32_position = 3'd0;
    for (int q = 0; q < 5; q++) begin
      if (match_32[q]) begin
        match_32_position = 3'(q);
      end
    end
  end

  // Offset from a field's phase (sequence number mod 5) to the pattern
  function automatic logic [2:0] mod5_sub(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] d;
    d = {1'b0, a} + 4'd5 - {1'b0, b};
    return (d >= 4'd5) ? 3'(d - 4'd5) : d[2:0];
  endfunction

  function automatic logic [2:0] mod5_add(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] d;
    d = {1'b0, a} + {1'b0, b};
    return (d >= 4'd5) ? 3'(d - 4'd5) : d[2:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      classes      <= '0;
      class_count  <= '0;
      locked       <= 1'b0;
      lock_32      <= 1'b0;
      lock_odd_new <= 1'b0;
      lock_offset  <= '0;
    end else if (clear || unlock) begin
      classes     <= '0;
      class_count <= '0;
      locked      <= 1'b0;
      lock_32     <= 1'b0;
    end else if (end_pipe[2]) begin
      case (end_mode)
        MODE_VIDEO: begin
          classes <= classes_next;
          if (class_count != 4'd10) begin
            class_count <= class_count + 4'd1;
          end
          if (match_22) begin
            locked       <= 1'b1;
            lock_32      <= 1'b0;
            lock_odd_new <= end_new ^ end_odd;
          end else if (|match_32) begin
            locked      <= 1'b1;
            lock_32     <= 1'b1;
            lock_offset <= mod5_sub(match_32_position, end_phase);
          end
        end
        MODE_FILM: begin
          if (end_new) begin
            classes     <= '0;
            class_count <= '0;
            locked      <= 1'b0;
          end
        end
        default: begin
          classes     <= '0;
          class_count <= '0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Prediction
  // --------------------------------------------------------------------------

  assign pattern_position = mod5_add(lock_offset, query_phase);

  always_comb begin
    if (lock_32) begin
      predict_new = (pattern_position == 3'd2) || (pattern_position == 3'd4);
    end else begin
      predict_new = lock_odd_new ^ query_odd;
    end
  end

  always_comb begin
    if (!locked) begin
      state = CADENCE_UNLOCKED;
    end else if (lock_32) begin
      state = CADENCE_32;
    end else begin
      state = CADENCE_22;
    end
  end

endmodule
