// Two-flop synchronizer for an asynchronous active-low reset input.
module atc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic sync_n;

  // the raw reset is sampled like data, because no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    meta_n <= rst_async_n;
    sync_n <= meta_n;
  end

  // held inactive in test mode so that shift is not disturbed
  assign rst_sync_n = sync_n | test_mode;

endmodule
