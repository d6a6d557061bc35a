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

  // Bypass for scan capture, built of kept cells. Synthesis merged an
  // inferred select into the logic behind it with a consensus term, which
  // let the raw pin reach registers past the synchronizer whatever
  // test_mode holds.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (test_mode_n),
    .B2 (synced_n),
    .Y  (rst_sync_n)
  );

endmodule
