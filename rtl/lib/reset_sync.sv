// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic synced_n;

  // Synchronize assertion and release alike, so that the logic behind it
  // enters and leaves reset on a clock edge.
  sync_cell u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (synced_n)
  );

  // Bypass for scan capture
  assign rst_sync_n = test_mode ? rst_pin_n : synced_n;

endmodule
