// Reset distribution

module top_reset (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        csr_clk,
  input  logic                        csr_rst_n,
  input  logic                        test_mode,
  output logic                        core_early_n,
  output logic                        west_reset_n,
  output logic                        spine_reset_n,
  output logic                        east_reset_n,
  output logic                        register_reset_n,
  output logic [gbe_pkg::BANKS-1:0]   bank_reset_n,
  output logic                        aggregator_reset_n,
  output logic                        csr_early_n,
  output logic                        csr_reset_n
);

  // Synchronize both pins
  reset_sync u_core_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_early_n)
  );

  reset_sync u_csr_sync (
    .clk        (csr_clk),
    .rst_pin_n  (csr_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (csr_early_n)
  );

  // Register the core reset once for each region of the top and for each
  // partition, so that no single reset net spans the die. The synchronizer
  // outputs also leave unregistered, to clear row_ready, csr_ack and the
  // reset flags a cycle ahead of the logic.
  always_ff @(posedge clk) begin
    west_reset_n <= core_early_n;
    spine_reset_n <= core_early_n;
    east_reset_n <= core_early_n;
    register_reset_n <= core_early_n;
    bank_reset_n <= {gbe_pkg::BANKS{core_early_n}};
    aggregator_reset_n <= core_early_n;
  end

  // Register the register port reset
  always_ff @(posedge csr_clk) begin
    csr_reset_n <= csr_early_n;
  end

endmodule
