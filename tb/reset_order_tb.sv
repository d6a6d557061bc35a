// Reset flag order at the register port

`timescale 1ns / 1ps

module reset_order_tb;

  import gbe_pkg::*;

  localparam real PERIOD_NS = 1.25;
  localparam real CSR_PERIOD_NS = 20.0;
  localparam int TRIALS = 16;

  logic clk;
  logic csr_clk;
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

  gbe_top dut (.*);

  // Delay the core's reset flag on its way to the front end's synchronizer.
  // Zero-delay simulation always shows the flag ahead of the cleared
  // acknowledge toggle, so the flag is delayed by its one-period bound and
  // 3 ns more by default, while the toggle's crossing keeps no delay.
  real flag_delay_ns;
  logic flag_late;

  initial begin
    flag_delay_ns = 4.25;
    void'($value$plusargs("flag_delay_ns=%f", flag_delay_ns));
    flag_late = 1'b0;
    force dut.u_csr_front.u_core_reset_sync.d = flag_late;
  end

  always @(dut.u_csr_core.core_in_reset) begin
    flag_late <= #(flag_delay_ns) dut.u_csr_core.core_in_reset;
  end

  // Clocks at unrelated phases
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    csr_clk = 1'b0;
    #(7.37);
    forever #(CSR_PERIOD_NS / 2.0) csr_clk = ~csr_clk;
  end

  int errors;

  // Accesses that the core performs, counted at its clock, and their count
  // when the last acknowledge was seen
  int performed;
  int performed_at_ack;

  initial performed = 0;

  always @(posedge clk) begin
    if (dut.u_csr_core.rst_n === 1'b1 && dut.u_csr_core.access === 1'b1) begin
      performed++;
    end
  end

  // Run one access by the four-phase handshake
  task automatic csr_read(input logic [15:0] address, output logic [31:0] data, output bit done);
    int waited;
    done = 0;
    data = '0;
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = address;
    waited = 0;
    while (csr_ack !== 1'b1) begin
      @(posedge csr_clk);
      waited++;
      if (waited > 400) begin
        csr_req = 1'b0;
        return;
      end
    end
    data = csr_rdata;
    performed_at_ack = performed;
    #(2.0);
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0) begin
      @(posedge csr_clk);
      waited++;
      if (waited > 400) begin
        return;
      end
    end
    done = 1;
  endtask

  initial begin
    logic [31:0] config_value;
    logic [31:0] rows_value;
    bit done;
    real offset_ns;
    int performed_before;

    $timeformat(-9, 2, " ns", 0);
    errors = 0;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    row_valid = 1'b0;
    row_data = '0;
    out_ready = 1'b1;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    pass_in_valid = 1'b0;
    pass_in_data = '0;
    pass_credit_in = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("reset_order: flag crossing delayed by %0.2f ns", flag_delay_ns);
    #(150.0);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    #(400.0);

    for (int trial = 0; trial < TRIALS; trial++) begin
      // A reset with no access waiting, then the first access since it:
      // CONFIG, whose value the core then holds, with the acknowledge
      // toggle at 1
      #(10.0);
      rst_n = 1'b0;
      #(100.0);
      rst_n = 1'b1;
      #(400.0);
      @(posedge csr_clk);
      #(2.0);
      csr_read(REG_CONFIG, config_value, done);
      if (!done || config_value == '0) begin
        $display("ERROR trial %0d: CONFIG read %0s, value %08h", trial, done ? "done" : "timed out", config_value);
        errors++;
        continue;
      end

      // Start the second access, a read of ROWS, so that the front end
      // issues it at a csr_clk edge, and let rst_n alone fall offset_ns
      // ahead of that edge. Over the trials the offset steps by one clk
      // period across a whole csr_clk period. The core must perform the
      // read exactly once, before its acknowledge, which carries ROWS (0).
      @(posedge csr_clk);
      offset_ns = 1.0 + PERIOD_NS * trial;
      performed_before = performed;
      fork
        begin
          #(2.0 * CSR_PERIOD_NS - offset_ns);
          rst_n = 1'b0;
          #(100.0);
          rst_n = 1'b1;
        end
        begin
          #(CSR_PERIOD_NS + 2.0);
          csr_read(REG_ROWS, rows_value, done);
        end
      join
      if (!done) begin
        $display("ERROR trial %0d (rst_n %0.2f ns before the issue edge): ROWS read timed out", trial, offset_ns);
        errors++;
      end else if (performed_at_ack != performed_before + 1) begin
        $display("ERROR trial %0d (rst_n %0.2f ns before the issue edge): ROWS read acknowledged after %0d performed accesses, not 1",
                 trial, offset_ns, performed_at_ack - performed_before);
        errors++;
      end else if (rows_value != '0) begin
        $display("ERROR trial %0d (rst_n %0.2f ns before the issue edge): ROWS read returned %08h%0s", trial,
                 offset_ns, rows_value, rows_value == config_value ? ", the previous access's CONFIG value" : "");
        errors++;
      end else begin
        $display("trial %0d (rst_n %0.2f ns before the issue edge): ROWS read 0", trial, offset_ns);
      end
      #(400.0);
      if (performed != performed_at_ack) begin
        $display("ERROR trial %0d (rst_n %0.2f ns before the issue edge): %0d more accesses performed after the acknowledge",
                 trial, offset_ns, performed - performed_at_ack);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("reset_order PASS: %0d trials", TRIALS);
    end else begin
      $display("reset_order FAIL: %0d of %0d trials", errors, TRIALS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("reset_order FAIL: watchdog");
    $finish;
  end

endmodule
