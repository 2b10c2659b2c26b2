// ----------------------------------------------------------------------------
// mcdi_cdc.sv: crossings between the fabric and core domains
// ----------------------------------------------------------------------------

module mcdi_cdc
  import mcdi_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,

  // Fabric domain
  input  logic         f_main_en,
  input  logic         f_pip_en,
  input  input_cfg_t   f_main_cfg,
  input  input_cfg_t   f_pip_cfg,
  input  proc_params_t f_params,
  input  logic         f_command_valid,
  input  logic [1:0]   f_command_bits,
  output logic         f_command_done,
  output logic         f_command_error,
  output events_t      f_events,
  output status_t      f_status,
  output logic         f_core_in_reset,

  // Core domain
  output logic         c_main_en,
  output logic         c_pip_en,
  input  logic         c_capture_req,
  input  logic         c_capture_pip,
  output logic         c_capture_ack,
  output logic         c_capture_discard,
  output capture_t     c_capture,
  output logic         c_command_valid,
  output logic [1:0]   c_command_bits,
  input  events_t      c_events,
  input  status_t      c_status
);

  // --------------------------------------------------------------------------
  // Resets seen across the boundary
  // --------------------------------------------------------------------------

  // Handshake flops that must forget a request when either domain resets are
  // reset by these. Only such flops, and synchronizers of the other domain,
  // read them, so their asynchronous clear reaches no other logic.
  logic both_rst_n;
  logic fabric_cross_rst_n;
  logic core_cross_rst_n;

  assign both_rst_n = core_rst_n & fabric_rst_n;

  mcdi_reset_sync u_fabric_cross_reset (
    .clk         (fabric_clk),
    .rst_n_in    (both_rst_n),
    .test_enable (scan_en),
    .rst_n_out   (fabric_cross_rst_n)
  );

  mcdi_reset_sync u_core_cross_reset (
    .clk         (core_clk),
    .rst_n_in    (both_rst_n),
    .test_enable (scan_en),
    .rst_n_out   (core_cross_rst_n)
  );

  // The other domain's reset as a level for logic, through one more
  // synchronizer that this domain's reset sets to "up".
  logic fabric_core_rst_n;
  logic core_fabric_rst_n;
  logic fabric_core_up;
  logic core_fabric_up;
  logic c_fabric_in_reset;

  mcdi_reset_sync u_fabric_core_reset (
    .clk         (fabric_clk),
    .rst_n_in    (core_rst_n),
    .test_enable (scan_en),
    .rst_n_out   (fabric_core_rst_n)
  );

  mcdi_reset_sync u_core_fabric_reset (
    .clk         (core_clk),
    .rst_n_in    (fabric_rst_n),
    .test_enable (scan_en),
    .rst_n_out   (core_fabric_rst_n)
  );

  mcdi_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_fabric_core_up (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (fabric_core_rst_n),
    .q     (fabric_core_up)
  );

  mcdi_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_fabric_up (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_fabric_rst_n),
    .q     (core_fabric_up)
  );

  assign f_core_in_reset   = ~fabric_core_up;
  assign c_fabric_in_reset = ~core_fabric_up;

  // --------------------------------------------------------------------------
  // Enables
  // --------------------------------------------------------------------------

  mcdi_sync #(
    .WIDTH (2)
  ) u_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({f_pip_en, f_main_en}),
    .q     ({c_pip_en, c_main_en})
  );

  // --------------------------------------------------------------------------
  // Configuration capture and command
  // --------------------------------------------------------------------------

  mcdi_cdc_capture u_capture (
    .fabric_clk         (fabric_clk),
    .fabric_cross_rst_n (fabric_cross_rst_n),
    .f_main_cfg         (f_main_cfg),
    .f_pip_cfg          (f_pip_cfg),
    .f_params           (f_params),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .c_fabric_in_reset  (c_fabric_in_reset),
    .c_capture_req      (c_capture_req),
    .c_capture_pip      (c_capture_pip),
    .c_capture_ack      (c_capture_ack),
    .c_capture_discard  (c_capture_discard),
    .c_capture          (c_capture)
  );

  mcdi_cdc_command u_command (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .fabric_cross_rst_n (fabric_cross_rst_n),
    .f_core_in_reset    (f_core_in_reset),
    .f_command_valid    (f_command_valid),
    .f_command_bits     (f_command_bits),
    .f_command_done     (f_command_done),
    .f_command_error    (f_command_error),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .c_command_valid    (c_command_valid),
    .c_command_bits     (c_command_bits)
  );

  // --------------------------------------------------------------------------
  // Events, core to fabric
  // --------------------------------------------------------------------------

  // Core side toggles
  //
  // Events are merged and a toggle flips at most once in eight core cycles,
  // so the fabric samples every toggle state even at a quarter of the core
  // clock rate.
  events_t    event_pending;
  events_t    event_pending_next;
  events_t    event_toggle;
  logic [2:0] event_holdoff;

  assign event_pending_next = event_pending | c_events;

  always_ff @(posedge core_clk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      event_pending <= '0;
      event_toggle  <= '0;
      event_holdoff <= '0;
    end else if (event_holdoff == 3'd0 && event_pending_next != '0) begin
      event_toggle  <= event_toggle ^ event_pending_next;
      event_pending <= '0;
      event_holdoff <= 3'd7;
    end else begin
      event_pending <= event_pending_next;
      if (event_holdoff != 3'd0) begin
        event_holdoff <= event_holdoff - 3'd1;
      end
    end
  end

  // Fabric side edge detection
  //
  // A core reset clears the toggles at once. The change is compared one
  // stage after the synchronizer, so the core-in-reset mask, which has the
  // same synchronizer depth, is always in place before it arrives.
  events_t fabric_toggle;
  events_t fabric_toggle_delayed;
  events_t fabric_toggle_ref;

  mcdi_sync #(
    .WIDTH (5)
  ) u_event_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (event_toggle),
    .q     (fabric_toggle)
  );

  // The reference follows the toggles also while masked
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_toggle_delayed <= '0;
      fabric_toggle_ref     <= '0;
      f_events              <= '0;
    end else begin
      fabric_toggle_delayed <= fabric_toggle;
      fabric_toggle_ref     <= fabric_toggle_delayed;
      f_events              <= f_core_in_reset ? '0 : fabric_toggle_delayed ^ fabric_toggle_ref;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot, core to fabric
  // --------------------------------------------------------------------------

  // Core side
  status_t status_snapshot;
  logic    status_request;
  logic    status_ack;
  logic    fabric_status_request;
  logic    fabric_status_ack;

  mcdi_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_cross_rst_n),
    .d     (fabric_status_ack),
    .q     (status_ack)
  );

  // The snapshot is held through a reset and for the first cycle after it, so
  // that a handshake under way when the reset falls still delivers the state
  // from before the reset.
  logic status_live;

  always_ff @(posedge core_clk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      status_live <= 1'b0;
    end else begin
      status_live <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      status_request <= 1'b0;
    end else if (status_live && !status_request && !status_ack) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack) begin
      status_request <= 1'b0;
    end
  end

  // No reset, so a core reset never changes the snapshot under the fabric
  always_ff @(posedge core_clk) begin
    if (status_live && !status_request && !status_ack) begin
      status_snapshot <= c_status;
    end
  end

  // Fabric side
  mcdi_sync u_status_request_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (status_request),
    .q     (fabric_status_request)
  );

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_status_ack <= 1'b0;
      f_status          <= '0;
    end else begin
      fabric_status_ack <= fabric_status_request;
      if (fabric_status_request && !fabric_status_ack) begin
        f_status <= status_snapshot;
      end
    end
  end

endmodule
