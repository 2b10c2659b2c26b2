// ----------------------------------------------------------------------------
// mcdi_cdc_command.sv: command handshake, fabric to core
// ----------------------------------------------------------------------------

module mcdi_cdc_command (
  // Fabric side
  input  logic       fabric_clk,
  input  logic       fabric_rst_n,
  input  logic       fabric_cross_rst_n,
  input  logic       f_core_in_reset,
  input  logic       f_command_valid,
  input  logic [1:0] f_command_bits,
  output logic       f_command_done,
  output logic       f_command_error,

  // Core side
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       c_command_valid,
  output logic [1:0] c_command_bits
);

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_REQUEST,
    FABRIC_CLOSE
  } fabric_state_t;

  fabric_state_t fabric_state;
  logic          fabric_released;
  logic          fabric_request;
  logic [1:0]    fabric_bits;
  logic          fabric_ack;
  logic          core_ack;

  mcdi_sync u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_ack),
    .q     (fabric_ack)
  );

  // The state is reset by the fabric alone, so a core reset during the
  // handshake is seen and answered with an error.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_state    <= FABRIC_IDLE;
      fabric_released <= 1'b0;
      f_command_done  <= 1'b0;
      f_command_error <= 1'b0;
    end else begin
      f_command_done  <= 1'b0;
      f_command_error <= 1'b0;
      fabric_released <= (fabric_state == FABRIC_CLOSE) && (fabric_released || !f_command_valid);
      case (fabric_state)
        FABRIC_IDLE: begin
          if (f_command_valid) begin
            if (f_core_in_reset) begin
              fabric_state    <= FABRIC_CLOSE;
              f_command_error <= 1'b1;
            end else begin
              fabric_state <= FABRIC_REQUEST;
            end
          end
        end
        FABRIC_REQUEST: begin
          if (fabric_ack) begin
            fabric_state   <= FABRIC_CLOSE;
            f_command_done <= 1'b1;
          end else if (f_core_in_reset) begin
            fabric_state    <= FABRIC_CLOSE;
            f_command_error <= 1'b1;
          end
        end
        // A pipelined COMMAND write drops the valid for two fabric cycles,
        // while the acknowledge may still be high, so the drop is kept
        FABRIC_CLOSE: begin
          if ((fabric_released || !f_command_valid) && !fabric_ack) begin
            fabric_state <= FABRIC_IDLE;
          end
        end
        default: begin
          fabric_state <= FABRIC_IDLE;
        end
      endcase
    end
  end

  // A core reset clears the request at once and it is not raised again for
  // this command.
  always_ff @(posedge fabric_clk or negedge fabric_cross_rst_n) begin
    if (!fabric_cross_rst_n) begin
      fabric_request <= 1'b0;
    end else if (fabric_state == FABRIC_IDLE && f_command_valid && !f_core_in_reset) begin
      fabric_request <= 1'b1;
    end else if (fabric_state == FABRIC_REQUEST && (fabric_ack || f_core_in_reset)) begin
      fabric_request <= 1'b0;
    end
  end

  // Bits are sampled by the core two cycles after the request rises
  always_ff @(posedge fabric_clk) begin
    if (fabric_state == FABRIC_IDLE && f_command_valid) begin
      fabric_bits <= f_command_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic core_request;

  mcdi_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_request),
    .q     (core_request)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ack        <= 1'b0;
      c_command_valid <= 1'b0;
      c_command_bits  <= '0;
    end else begin
      core_ack        <= core_request;
      c_command_valid <= core_request & ~core_ack;
      if (core_request && !core_ack) begin
        c_command_bits <= fabric_bits;
      end
    end
  end

endmodule
