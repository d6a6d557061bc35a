// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 40;
  localparam int CYCLES = LONGEST + MARGIN;

  logic clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int first_known [CHAINS];
  int failed = 0;

  // Both clocks of the level run together, as the tester drives them in shift
  scan_dut #(.CHAINS(CHAINS)) dut (
    .clk       (clk),
    .csr_clk   (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    int expected;

    // Draw a pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
      mismatches[chain] = 0;
      first_known[chain] = -1;
    end

    // Hold shift mode and offer the first bits
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    $display("scan shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, LONGEST, CYCLES);

    // Shift, then compare each output with the bit that entered its chain LENGTH edges before
    for (int edges = 1; edges <= CYCLES; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edges;
        end
        if (LENGTH[chain] > 0 && edges >= LENGTH[chain]) begin
          expected = pattern[chain][edges - LENGTH[chain]] ^ INVERT[chain];
          if (scan_out[chain] !== 1'(expected)) begin
            mismatches[chain]++;
          end
        end
        if (edges < CYCLES) begin
          scan_in[chain] = pattern[chain][edges];
        end
      end
      if (edges % 200 == 0) begin
        $display("scan shift: %0d of %0d cycles", edges, CYCLES);
      end
    end

    // The output must turn known exactly when the first loaded bit arrives
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0 || mismatches[chain] != 0 || first_known[chain] != LENGTH[chain]) begin
        failed++;
        $display("  chain %2d: FAIL, length %0d expected, first known after %0d edges, %0d mismatches",
                 chain, LENGTH[chain], first_known[chain], mismatches[chain]);
      end else begin
        $display("  chain %2d: ok, %0d flops, %0s", chain, LENGTH[chain], INVERT[chain] ? "inverting" : "non-inverting");
      end
    end

    if (failed == 0) begin
      $display("scan shift PASS: %0d chains shift their pattern after exactly their length", CHAINS);
    end else begin
      $error("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
