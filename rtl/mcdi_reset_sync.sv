// ----------------------------------------------------------------------------
// mcdi_reset_sync.sv: reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module mcdi_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_enable,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The synchronizer's flops are in the scan chains, so shifting would pulse
  // the reset that they drive. The reset is held inactive while scan_en is high.
  assign rst_n_out = stage2 | test_enable;

endmodule
