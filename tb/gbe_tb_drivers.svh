// Stimulus drivers and register port host

  // Row source
  logic [ROW_W-1:0] row_queue [$];
  int row_gap_pct;
  bit row_pause;

  // Output sink
  int out_low_pct;
  int out_burst_max;
  int out_burst_left;
  bit out_hold_low;

  // Pass source
  int pass_valid_pct;
  int pass_credit_pct;

  // Register host
  int csr_done_count;
  longint csr_req_events [4];
  longint csr_ack_events [4];
  bit csr_saw_core_reset;
  realtime csr_ack_time;
  realtime core_reset_fall_time;
  realtime core_reset_rise_time;

  // Counter bounds. A read returns at least the events at the request
  // minus base_high and at most the events at the acknowledge minus base_low.
  longint base_low [4];
  longint base_high [4];

  // Drive a random word of any width
  function automatic logic [PASS_W-1:0] random_pass_word();
    logic [PASS_W-1:0] word;
    for (int i = 0; i < PASS_W; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Present rows, holding a row until it is taken
  initial begin
    row_valid = 1'b0;
    row_data = '0;
    row_gap_pct = 0;
    row_pause = 0;
    forever begin
      bit taken;
      @(posedge clk);
      taken = (row_valid === 1'b1 && row_ready === 1'b1);
      #(period_ns * 0.1);
      if (taken) begin
        void'(row_queue.pop_front());
        row_valid = 1'b0;
      end
      if (!row_valid) begin
        if (row_queue.size() > 0 && !row_pause && (row_gap_pct == 0 || $urandom_range(99) >= row_gap_pct)) begin
          row_valid = 1'b1;
          row_data = row_queue[0];
        end
      end
    end
  end

  // Drive out_ready in random bursts
  initial begin
    out_ready = 1'b0;
    out_low_pct = 0;
    out_burst_max = 1;
    out_burst_left = 0;
    out_hold_low = 0;
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (out_hold_low) begin
        out_ready = 1'b0;
      end else if (out_burst_left > 0) begin
        out_burst_left--;
      end else if (out_low_pct > 0 && $urandom_range(99) < out_low_pct) begin
        out_ready = ~out_ready;
        out_burst_left = $urandom_range(out_burst_max);
      end else begin
        out_ready = 1'b1;
      end
    end
  end

  // Drive the pass stream and its credits
  initial begin
    pass_in_valid = 1'b0;
    pass_in_data = '0;
    pass_credit_in = 1'b0;
    pass_valid_pct = 25;
    pass_credit_pct = 25;
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      pass_in_valid = ($urandom_range(99) < pass_valid_pct);
      if (pass_in_valid) begin
        pass_in_data = random_pass_word();
      end
      pass_credit_in = ($urandom_range(99) < pass_credit_pct);
    end
  end

  // Drop queued rows while row_ready is low
  function automatic void flush_rows();
    row_queue.delete();
    row_valid = 1'b0;
  endfunction

  // Wait for a number of clk cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Snapshot the event counts
  function automatic void copy_events(output longint snapshot [4]);
    for (int i = 0; i < 4; i++) begin
      snapshot[i] = events[i];
    end
  endfunction

  // Perform one access, with done low when csr_rst_n cut it short
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 0;
    read_data = '0;
    csr_saw_core_reset = !rst_n;
    @(posedge csr_clk);
    #(2.0);
    if (!csr_rst_n) begin
      return;
    end
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : 32'($urandom);
    copy_events(csr_req_events);

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (!rst_n) begin
        csr_saw_core_reset = 1;
      end
      if (!csr_rst_n) begin
        csr_req = 1'b0;
        return;
      end
      if (csr_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("no csr_ack for the access to %04h", address));
        csr_req = 1'b0;
        return;
      end
    end
    read_data = csr_rdata;
    copy_events(csr_ack_events);
    csr_ack_time = $realtime;
    if (write && csr_rdata !== '0) begin
      fail($sformatf("csr_rdata %08h on a write acknowledge", csr_rdata));
    end

    // Finish the four phases
    #(2.0);
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = 16'($urandom);
    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (!csr_rst_n) begin
        return;
      end
      if (csr_ack !== 1'b1) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        fail("csr_ack stuck high");
        return;
      end
    end
    done = 1;
    csr_done_count++;
  endtask

  // Write and read helpers
  task automatic csr_write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    csr_access(1, address, data, ignored, done);
    if (!done) begin
      fail($sformatf("write to %04h not completed", address));
    end
  endtask

  task automatic csr_read_reg(input logic [15:0] address, output logic [31:0] data);
    bit done;
    csr_access(0, address, '0, data, done);
    if (!done) begin
      fail($sformatf("read of %04h not completed", address));
    end
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    csr_read_reg(address, data);
    if (data !== expected) begin
      fail($sformatf("register %04h read %08h, expected %08h", address, data, expected));
    end
  endtask

  // Read a counter and hold it to the traffic seen
  task automatic csr_expect_counter(input int index);
    logic [31:0] data;
    longint low;
    longint high;
    csr_read_reg(REG_ROWS + 16'(4 * index), data);
    low = csr_req_events[index] - base_high[index];
    high = csr_ack_events[index] - base_low[index];
    if (low < 0) begin
      low = 0;
    end
    if (longint'(data) < low || longint'(data) > high) begin
      fail($sformatf("counter %04h read %0d, expected %0d to %0d", REG_ROWS + 16'(4 * index), data, low, high));
    end
  endtask

  // Clear a counter and note the window in which it was cleared
  task automatic csr_clear_counter(input int index);
    csr_write_reg(REG_ROWS + 16'(4 * index), $urandom);
    base_low[index] = csr_req_events[index];
    base_high[index] = csr_ack_events[index];
  endtask

  // Zero the counter bounds, as a core reset does
  function automatic void clear_bounds();
    for (int i = 0; i < 4; i++) begin
      base_low[i] = 0;
      base_high[i] = 0;
    end
  endfunction

  // Assert rst_n for a time, starting just after a clk edge
  task automatic pulse_core_reset(input real length_ns);
    @(posedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b0;
    core_reset_fall_time = $realtime;
    #(length_ns);
    scoreboard_reset();
    clear_bounds();
    rst_n = 1'b1;
    core_reset_rise_time = $realtime;
  endtask

  // Assert csr_rst_n for a time, starting just after a csr_clk edge
  task automatic pulse_csr_reset(input real length_ns);
    @(posedge csr_clk);
    #(2.0);
    csr_rst_n = 1'b0;
    csr_req = 1'b0;
    #(length_ns);
    csr_rst_n = 1'b1;
  endtask

  // Wait until the engine takes rows
  task automatic wait_row_ready(input int limit);
    int waited;
    waited = 0;
    while (row_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("row_ready never rose");
        return;
      end
    end
  endtask

  // Wait until every queued row has been taken
  task automatic wait_rows_sent(input int limit);
    int waited;
    waited = 0;
    while (row_queue.size() > 0 || row_valid === 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d rows still queued", row_queue.size()));
        return;
      end
    end
  endtask

  // Wait until a number of queries have ended
  task automatic wait_queries(input int count, input int limit);
    int waited;
    waited = 0;
    while (queries_done < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d queries ended", queries_done, count));
        return;
      end
    end
  endtask

  // Reset both domains from power-up and enable the engine
  task automatic start_run();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    queries_done = 0;
    results_seen = 0;
    csr_done_count = 0;
    core_reset_edges = 0;
    edges_since_release = 0;
    core_reset_csr_edges = 0;
    csr_reset_edges = 0;
    rate_on = 0;
    rate_rows = 0;
    rate_first = 0;
    rate_last = 0;
    pass_history_count = 0;
    pass_words = 0;
    pass_credits = 0;
    csr_ack_before = 1'b0;
    spill_order_on = 0;
    scoreboard_reset();
    clear_bounds();
    #(150.0);
    @(posedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    $display("Reset released at %t", $realtime);
    csr_write_reg(REG_CTRL, 32'h1);
    wait_row_ready(1000);
    $display("row_ready rose at cycle %0d", cycle);
  endtask

  // Close the run with the verdict as the last line
  task automatic finish_run();
    wait_cycles(20);
    if (queries.size() != 1 || queries[0].rows != 0) begin
      fail($sformatf("%0d queries left open at the end", queries.size()));
    end
    $display("Accepted %0d results in %0d queries, %0d pass words, %0d pass credits", results_seen, queries_done,
             pass_words, pass_credits);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end
    $finish;
  endtask
