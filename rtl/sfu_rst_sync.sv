// Core reset synchronizer
module sfu_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic sync_n;

  // The core resets synchronously, so the pin is sampled on both edges of the reset. An
  // asynchronous clear here would let the raw pin reach the core's data and enable pins.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  // The tester controls the reset directly in scan, so the pin bypasses the flops.
  assign rst_sync_n = test_mode ? rst_n : sync_n;

endmodule
