// Reset synchronizer: asynchronous assertion, synchronous release.
module otr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage_0;
  logic stage_1;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_0 <= 1'b0;
      stage_1 <= 1'b0;
    end else begin
      stage_0 <= 1'b1;
      stage_1 <= stage_0;
    end
  end

  // Scan mode holds the reset inactive so that shift is not disturbed.
  assign rst_n_out = stage_1 | scan_mode;

endmodule
