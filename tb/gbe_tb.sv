// Group-by engine testbench

`timescale 1ns / 1ps

module gbe_tb;

  import gbe_pkg::*;
  import gbe_model_pkg::*;

  // Clocks and resets
  real period_ns;
  real csr_period_ns;
  logic clk;
  logic csr_clk;
  logic rst_n;
  logic csr_rst_n;

  // Row and output ports
  logic row_valid;
  logic [ROW_W-1:0] row_data;
  logic row_ready;
  logic out_valid;
  logic [OUT_W-1:0] out_data;
  logic out_ready;

  // Register port
  logic csr_req;
  logic csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;

  // Pass stream
  logic pass_in_valid;
  logic [PASS_W-1:0] pass_in_data;
  logic pass_credit_out;
  logic pass_out_valid;
  logic [PASS_W-1:0] pass_out_data;
  logic pass_credit_in;

  // Scan, held off
  logic scan_en;
  logic test_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  gbe_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_ready       (row_ready),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .csr_clk         (csr_clk),
    .csr_rst_n       (csr_rst_n),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .pass_in_valid   (pass_in_valid),
    .pass_in_data    (pass_in_data),
    .pass_credit_out (pass_credit_out),
    .pass_out_valid  (pass_out_valid),
    .pass_out_data   (pass_out_data),
    .pass_credit_in  (pass_credit_in),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run state
  string test_name;
  int error_count;
  longint cycle;
  real timeout_ns;

  // Report an error and stop after too many
  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %t, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  endfunction

  // Decode a word for messages
  function automatic string describe(input word_t word);
    case (word[1:0])
      OUT_RESULT: return $sformatf("result key %016h len %0d code %03h count %0d sum %016h max %0d",
                                   word[65:2], word[69:66], word[80:70], word[112:81], word[176:113],
                                   $signed(word[208:177]));
      OUT_SPILL: return $sformatf("spill key %016h len %0d A %016h B %08h reason %0d level %0d",
                                  word[65:2], word[69:66], word[133:70], word[165:134], word[167:166],
                                  word[170:168]);
      OUT_EOQ: return $sformatf("end of query rows %0d spills %0d groups %0d", word[33:2], word[65:34],
                                word[97:66]);
      default: return $sformatf("kind 0 word %064h", word);
    endcase
  endfunction

  `include "gbe_tb_scoreboard.svh"
  `include "gbe_tb_drivers.svh"
  `include "gbe_tb_tests.svh"

  // Clock generators
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start csr_clk at a phase unrelated to clk
  initial begin
    csr_period_ns = 20.0;
    csr_clk = 1'b0;
    #(7.37);
    forever begin
      #(csr_period_ns / 2.0);
      csr_clk = ~csr_clk;
    end
  end

  // Watchdog
  initial begin
    timeout_ns = 200000.0;
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    #(timeout_ns);
    fail($sformatf("watchdog expired after %0.0f ns", timeout_ns));
    $display("BENCH FAIL: watchdog in %s", test_name);
    $finish;
  end

  // Main sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    error_count = 0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("Run %s, clk period %0.3f ns", test_name, period_ns);
    start_run();
    case (test_name)
      "workload": test_workload(0);
      "rotating": test_workload(1);
      "single_hot": test_single_hot();
      "back_to_back": test_back_to_back();
      "spills": test_spills();
      "drain_full": test_drain_full();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "csr_resets": test_csr_resets();
      "registers": test_registers();
      "pass": test_pass();
      "queries": test_queries();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
