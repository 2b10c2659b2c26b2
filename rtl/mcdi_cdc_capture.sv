// ----------------------------------------------------------------------------
// mcdi_cdc_capture.sv: configuration capture handshake
// ----------------------------------------------------------------------------

module mcdi_cdc_capture
  import mcdi_pkg::*;
(
  // Fabric side
  input  logic         fabric_clk,
  input  logic         fabric_cross_rst_n,
  input  input_cfg_t   f_main_cfg,
  input  input_cfg_t   f_pip_cfg,
  input  proc_params_t f_params,

  // Core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         c_fabric_in_reset,
  input  logic         c_capture_req,
  input  logic         c_capture_pip,
  output logic         c_capture_ack,
  output logic         c_capture_discard,
  output capture_t     c_capture
);

  // --------------------------------------------------------------------------
  // Core side: request and take the held bundle
  // --------------------------------------------------------------------------

  logic     core_request;
  logic     core_closing;
  logic     core_pip;
  logic     core_ack;
  logic     fabric_seen_in_reset;
  logic     fabric_ack;
  capture_t fabric_hold;

  mcdi_sync u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_ack),
    .q     (core_ack)
  );

  // The request flops are reset by the core alone, so a capture that meets
  // a fabric reset completes after it, marked as discarded. The request is
  // held until the acknowledge arrives, then the core waits for it to fall.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request         <= 1'b0;
      core_closing         <= 1'b0;
      core_pip             <= 1'b0;
      fabric_seen_in_reset <= 1'b0;
      c_capture_ack        <= 1'b0;
      c_capture_discard    <= 1'b0;
    end else begin
      c_capture_ack <= 1'b0;
      if (core_request) begin
        fabric_seen_in_reset <= fabric_seen_in_reset | c_fabric_in_reset;
        if (core_ack) begin
          core_request      <= 1'b0;
          core_closing      <= 1'b1;
          c_capture_ack     <= 1'b1;
          c_capture_discard <= fabric_seen_in_reset | c_fabric_in_reset;
        end
      end else if (core_closing) begin
        if (!core_ack) begin
          core_closing <= 1'b0;
        end
      end else if (c_capture_req && !core_ack) begin
        core_request         <= 1'b1;
        core_pip             <= c_capture_pip;
        fabric_seen_in_reset <= c_fabric_in_reset;
      end
    end
  end

  // The captured bundle is read only with the acknowledge, so it needs no
  // reset, and core_rst_n stays off its flops
  always_ff @(posedge core_clk) begin
    if (core_request && core_ack) begin
      c_capture <= fabric_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Fabric side: load the hold register, then acknowledge
  // --------------------------------------------------------------------------

  logic fabric_request;
  logic fabric_loaded;

  mcdi_sync u_request_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_cross_rst_n),
    .d     (core_request),
    .q     (fabric_request)
  );

  always_ff @(posedge fabric_clk or negedge fabric_cross_rst_n) begin
    if (!fabric_cross_rst_n) begin
      fabric_loaded <= 1'b0;
      fabric_ack    <= 1'b0;
    end else if (fabric_loaded) begin
      fabric_loaded <= 1'b0;
      fabric_ack    <= 1'b1;
    end else if (fabric_ack) begin
      fabric_ack <= fabric_request;
    end else begin
      fabric_loaded <= fabric_request;
    end
  end

  // The hold register has no reset, so a reset of either side never changes
  // it while the core may be sampling it. core_pip is stable for two fabric
  // cycles when the synchronized request is seen.
  always_ff @(posedge fabric_clk) begin
    if (fabric_request && !fabric_loaded && !fabric_ack) begin
      fabric_hold.input_cfg <= core_pip ? f_pip_cfg : f_main_cfg;
      fabric_hold.params    <= f_params;
    end
  end

endmodule
