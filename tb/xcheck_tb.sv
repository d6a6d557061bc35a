// Unknown-state check of the top

`timescale 1ns / 1ps

module xcheck_tb;

  import gbe_pkg::*;

  localparam real CLK_PERIOD = 1.25;
  localparam real CSR_PERIOD = 20.0;
  localparam real RESET_NS = 100.0;
  localparam real CSR_RESET_NS = 80.0;
  localparam int SWEEP_CYCLES = 320;
  localparam int QUERY_LIMIT = 4000;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n;
  logic csr_rst_n;

  logic row_valid;
  logic [ROW_W-1:0] row_data;
  logic row_ready;
  logic out_valid;
  logic [OUT_W-1:0] out_data;
  logic out_ready;

  logic csr_req;
  logic csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;

  logic pass_in_valid;
  logic [PASS_W-1:0] pass_in_data;
  logic pass_credit_out;
  logic pass_out_valid;
  logic [PASS_W-1:0] pass_out_data;
  logic pass_credit_in;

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

  // Clocks, csr_clk at a phase unrelated to clk
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(7.37);
    forever begin
      #(CSR_PERIOD / 2.0);
      csr_clk = ~csr_clk;
    end
  end

  // Run state
  int errors = 0;
  int samples = 0;
  longint cycle = 0;
  int edges_since_reset = 0;
  int csr_edges_since_reset = 0;
  bit core_released = 1'b0;
  string stage = "reset";

  function automatic void report_unknown(input string name, input logic value);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %t, cycle %0d, %s: %s is %b", $realtime, cycle, stage, name, value);
    end
  endfunction

  function automatic void expect_known(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      report_unknown(name, value);
    end
  endfunction

  // Sample the clk domain at every edge
  always @(posedge clk) begin
    cycle++;
    edges_since_reset++;

    // Top ports, from the latencies of the reset rules
    if (edges_since_reset > 3) begin
      expect_known("row_ready", row_ready);
    end
    if (edges_since_reset > 4) begin
      expect_known("out_valid", out_valid);
    end
    if (cycle > 2) begin
      expect_known("pass_out_valid", pass_out_valid);
      expect_known("pass_credit_out", pass_credit_out);
    end

    // Partition ports, once the reset has reached them
    if (core_released) begin
      expect_known("u_bank0.rst_n", dut.u_bank0.rst_n);
      expect_known("u_bank0.in_valid", dut.u_bank0.in_valid);
      expect_known("u_bank0.in_credit", dut.u_bank0.in_credit);
      expect_known("u_bank0.ctl_drain", dut.u_bank0.ctl_drain);
      expect_known("u_bank0.ctl_clear", dut.u_bank0.ctl_clear);
      expect_known("u_bank0.ctl_idle", dut.u_bank0.ctl_idle);
      expect_known("u_bank0.ret_avail", dut.u_bank0.ret_avail);
      expect_known("u_bank0.ret_grant", dut.u_bank0.ret_grant);
      expect_known("u_bank0.ret_valid", dut.u_bank0.ret_valid);
      expect_known("u_bank1.rst_n", dut.u_bank1.rst_n);
      expect_known("u_bank1.in_valid", dut.u_bank1.in_valid);
      expect_known("u_bank1.in_credit", dut.u_bank1.in_credit);
      expect_known("u_bank1.ctl_drain", dut.u_bank1.ctl_drain);
      expect_known("u_bank1.ctl_clear", dut.u_bank1.ctl_clear);
      expect_known("u_bank1.ctl_idle", dut.u_bank1.ctl_idle);
      expect_known("u_bank1.ret_avail", dut.u_bank1.ret_avail);
      expect_known("u_bank1.ret_grant", dut.u_bank1.ret_grant);
      expect_known("u_bank1.ret_valid", dut.u_bank1.ret_valid);
      expect_known("u_bank2.rst_n", dut.u_bank2.rst_n);
      expect_known("u_bank2.in_valid", dut.u_bank2.in_valid);
      expect_known("u_bank2.in_credit", dut.u_bank2.in_credit);
      expect_known("u_bank2.ctl_drain", dut.u_bank2.ctl_drain);
      expect_known("u_bank2.ctl_clear", dut.u_bank2.ctl_clear);
      expect_known("u_bank2.ctl_idle", dut.u_bank2.ctl_idle);
      expect_known("u_bank2.ret_avail", dut.u_bank2.ret_avail);
      expect_known("u_bank2.ret_grant", dut.u_bank2.ret_grant);
      expect_known("u_bank2.ret_valid", dut.u_bank2.ret_valid);
      expect_known("u_bank3.rst_n", dut.u_bank3.rst_n);
      expect_known("u_bank3.in_valid", dut.u_bank3.in_valid);
      expect_known("u_bank3.in_credit", dut.u_bank3.in_credit);
      expect_known("u_bank3.ctl_drain", dut.u_bank3.ctl_drain);
      expect_known("u_bank3.ctl_clear", dut.u_bank3.ctl_clear);
      expect_known("u_bank3.ctl_idle", dut.u_bank3.ctl_idle);
      expect_known("u_bank3.ret_avail", dut.u_bank3.ret_avail);
      expect_known("u_bank3.ret_grant", dut.u_bank3.ret_grant);
      expect_known("u_bank3.ret_valid", dut.u_bank3.ret_valid);
      expect_known("u_aggregator.rst_n", dut.u_aggregator.rst_n);
      expect_known("u_aggregator.in_valid", dut.u_aggregator.in_valid);
      expect_known("u_aggregator.in_credit", dut.u_aggregator.in_credit);
      expect_known("u_aggregator.ctl_flush", dut.u_aggregator.ctl_flush);
      expect_known("u_aggregator.ctl_flush_done", dut.u_aggregator.ctl_flush_done);
      expect_known("u_aggregator.ctl_query_done", dut.u_aggregator.ctl_query_done);
      expect_known("u_aggregator.ctl_idle", dut.u_aggregator.ctl_idle);
      expect_known("u_aggregator.out_valid", dut.u_aggregator.out_valid);
      expect_known("u_aggregator.out_credit", dut.u_aggregator.out_credit);
    end
  end

  // Sample the register port at every csr_clk edge
  always @(posedge csr_clk) begin
    csr_edges_since_reset++;
    if (csr_edges_since_reset > 3) begin
      expect_known("csr_ack", csr_ack);
    end
  end

  // Run a register access through all four phases
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge csr_clk);
    #(2.0);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : 'x;
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 200);
    if (csr_ack !== 1'b1) begin
      errors++;
      $display("ERROR at %t: no csr_ack for the access to %04h", $realtime, address);
    end
    read_data = csr_rdata;
    #(2.0);
    csr_req = 1'b0;
    csr_write = 'x;
    csr_addr = 'x;
    csr_wdata = 'x;
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 200);
  endtask

  // Offer one row and hold it until it is taken
  task automatic send_row(input logic [KEY_W-1:0] key, input logic [LEN_W-1:0] length,
                          input logic [MEAS_A_W-1:0] measure_a, input logic [MEAS_B_W-1:0] measure_b,
                          input bit last);
    int waited;
    #(0.1);
    row_valid = 1'b1;
    row_data = '0;
    row_data[63:0] = key;
    row_data[67:64] = length;
    row_data[131:68] = measure_a;
    row_data[163:132] = measure_b;
    row_data[164] = last;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (row_ready !== 1'b1 && waited < 1000);
    if (row_ready !== 1'b1) begin
      errors++;
      $display("ERROR at %t: row not taken after %0d cycles", $realtime, waited);
    end
    #(0.1);
    row_valid = 1'b0;
    row_data = 'x;
  endtask

  // Pass stream traffic during the query
  initial begin
    pass_in_valid = 1'b0;
    pass_in_data = 'x;
    pass_credit_in = 1'b0;
    wait (core_released);
    repeat (SWEEP_CYCLES) @(posedge clk);
    repeat (40) begin
      @(posedge clk);
      #(0.1);
      pass_in_valid = $urandom_range(1);
      pass_in_data = pass_in_valid ? {17{$urandom}} : 'x;
      pass_credit_in = $urandom_range(1);
    end
    @(posedge clk);
    #(0.1);
    pass_in_valid = 1'b0;
    pass_in_data = 'x;
    pass_credit_in = 1'b0;
  end

  // Main sequence
  initial begin
    logic [31:0] read_data;
    int waited;
    int words;
    bit ended;

    $timeformat(-9, 2, " ns", 0);

    // Hold the inputs quiet and the data unknown
    row_valid = 1'b0;
    row_data = 'x;
    out_ready = 1'b1;
    csr_req = 1'b0;
    csr_write = 'x;
    csr_addr = 'x;
    csr_wdata = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;

    // Assert both resets for their minimum length
    $display("xcheck: resets asserted from an unknown start");
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #(CSR_RESET_NS);
    csr_rst_n = 1'b1;
    #(RESET_NS - CSR_RESET_NS);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("xcheck: resets released at %t, %0d errors so far", $realtime, errors);

    // Let the clear sweeps finish
    stage = "sweep";
    repeat (SWEEP_CYCLES) @(posedge clk);
    $display("xcheck: after the sweep at cycle %0d, %0d samples, %0d errors", cycle, samples, errors);

    // Enable rows through the register port
    stage = "query";
    csr_access(1'b1, REG_CTRL, 32'd1, read_data);
    waited = 0;
    while (row_ready !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    $display("xcheck: row_ready %b after %0d cycles", row_ready, waited);

    // Send a short query with repeats and one spill
    send_row(64'h0000_0000_0000_1111, 4'd2, 64'd5, 32'd7, 1'b0);
    send_row(64'h0000_0000_0022_2222, 4'd3, -64'sd3, -32'sd9, 1'b0);
    send_row(64'h0000_0000_0000_1111, 4'd2, 64'd11, 32'd2, 1'b0);
    send_row(64'h1234_5678_9ABC_DEF0, 4'd9, 64'd1, 32'd1, 1'b0);
    send_row(64'h0000_0033_3333_3333, 4'd5, 64'd8, -32'sd1, 1'b0);
    send_row(64'h0000_0000_0000_1111, 4'd2, 64'd2, 32'd100, 1'b1);
    $display("xcheck: six rows sent by cycle %0d", cycle);

    // Wait for the end-of-query word
    words = 0;
    ended = 1'b0;
    waited = 0;
    while (!ended && waited < QUERY_LIMIT) begin
      @(posedge clk);
      waited++;
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        words++;
        if (out_data[1:0] === OUT_EOQ) begin
          ended = 1'b1;
        end
      end
    end
    if (!ended) begin
      errors++;
      $display("ERROR at %t: no end-of-query word after %0d cycles", $realtime, waited);
    end
    $display("xcheck: %0d output words, end of query %0s at cycle %0d", words, ended ? "seen" : "missing", cycle);

    // Cover the clear sweep after the query and read a counter back
    stage = "clear";
    repeat (SWEEP_CYCLES) @(posedge clk);
    csr_access(1'b0, REG_ROWS, 'x, read_data);
    $display("xcheck: ROWS reads %0d", read_data);
    if (read_data !== 32'd6) begin
      errors++;
      $display("ERROR at %t: ROWS reads %h, 6 expected", $realtime, read_data);
    end

    if (errors == 0) begin
      $display("xcheck PASS: %0d samples over %0d cycles, no unknown control output", samples, cycle);
    end else begin
      $error("xcheck FAIL: %0d unknown samples or errors in %0d samples over %0d cycles", errors, samples, cycle);
    end
    $finish;
  end

endmodule
