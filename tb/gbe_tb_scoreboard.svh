// Scoreboard and protocol monitors

  gbe_model model;
  gbe_query queries [$];
  int queries_done;
  int results_seen;
  bit last_row_pending;
  bit stalled_since_last;

  // Event counts since the last core reset, for the counters
  localparam int EV_ROWS = 0;
  localparam int EV_SPILLS = 1;
  localparam int EV_GROUPS = 2;
  localparam int EV_QUERIES = 3;
  longint events [4];

  // Reset windows in edges of each clock
  int core_reset_edges;
  int edges_since_release;
  int core_reset_csr_edges;
  int csr_reset_edges;

  // Row rate window
  bit rate_on;
  longint rate_first;
  longint rate_last;
  longint rate_rows;

  // Previous output sample for the hold check
  bit out_stalled;
  word_t out_stalled_data;

  // Pass stream history, oldest last
  logic pass_valid_history [2];
  logic [PASS_W-1:0] pass_data_history [2];
  logic pass_credit_history [2];
  int pass_history_count;
  longint pass_words;
  longint pass_credits;

  // Register port sample
  logic csr_ack_before;

  // Bank order of spill words
  bit spill_order_on;
  int spill_order_count;
  int spill_last_bank;
  int spill_run;
  int spill_run_max;

  // Follow runs of spill words from one bank
  function automatic void note_spill_bank(input word_t word);
    int bank;
    bank = int'(bank_hash(word[65:2], word[69:66]));
    spill_run = (spill_order_count > 0 && bank == spill_last_bank) ? spill_run + 1 : 1;
    if (spill_run > spill_run_max) begin
      spill_run_max = spill_run;
    end
    spill_last_bank = bank;
    spill_order_count++;
  endfunction

  // Clear the model and counts, as a core reset does
  function automatic void scoreboard_reset();
    if (model == null) begin
      model = new();
    end else begin
      model.reset();
    end
    queries.delete();
    queries.push_back(model.current);
    last_row_pending = 0;
    stalled_since_last = 0;
    out_stalled = 0;
    for (int i = 0; i < 4; i++) begin
      events[i] = 0;
    end
  endfunction

  // Check one transferred output word
  function automatic void check_word(input word_t word);
    gbe_query head;
    head = queries[0];
    case (word[1:0])
      OUT_SPILL: begin
        events[EV_SPILLS]++;
        if (spill_order_on) begin
          note_spill_bank(word);
        end
        if (head.pending_result_count != head.groups && head.closed) begin
          fail($sformatf("spill after a result of query %0d: %s", head.number, describe(word)));
        end else if (!head.take(word)) begin
          fail($sformatf("unexpected %s", describe(word)));
        end
      end
      OUT_RESULT: begin
        events[EV_GROUPS]++;
        results_seen++;
        if (!head.closed) begin
          fail($sformatf("result before the last row of query %0d: %s", head.number, describe(word)));
        end else if (head.pending_spill_count != 0) begin
          fail($sformatf("result before %0d spills of query %0d: %s", head.pending_spill_count, head.number,
                         describe(word)));
          void'(head.take(word));
        end else if (!head.take(word)) begin
          fail($sformatf("unexpected %s", describe(word)));
        end
      end
      OUT_EOQ: begin
        events[EV_QUERIES]++;
        if (!head.closed) begin
          fail($sformatf("end of query %0d before its last row: %s", head.number, describe(word)));
        end else begin
          if (head.pending_spill_count != 0 || head.pending_result_count != 0) begin
            fail($sformatf("end of query %0d with %0d spills and %0d results missing", head.number,
                           head.pending_spill_count, head.pending_result_count));
            foreach (head.pending_spills[text]) begin
              $display("  missing spill %s", text);
            end
          end
          if (word !== head.eoq) begin
            fail($sformatf("query %0d: got %s, expected %s", head.number, describe(word), describe(head.eoq)));
          end
          void'(queries.pop_front());
          queries_done++;
          $display("Query %0d ended at cycle %0d: %0d rows, %0d spills, %0d groups", head.number, cycle,
                   head.rows, head.spills, head.groups);
        end
      end
      default: begin
        fail($sformatf("word of kind 0: %064h", word));
      end
    endcase
  endfunction

  // Feed the model with an accepted row
  function automatic void take_row(input logic [ROW_W-1:0] row);
    outcome_t outcome;
    events[EV_ROWS]++;
    if (last_row_pending && !stalled_since_last) begin
      fail("row accepted between the last row and the end of the query");
    end
    outcome = model.add_row(row);
    if (row[164]) begin
      queries.push_back(model.current);
      last_row_pending = 1;
      stalled_since_last = 0;
    end
    if (rate_on) begin
      if (rate_rows == 0) begin
        rate_first = cycle;
      end
      rate_last = cycle;
      rate_rows++;
    end
  endfunction

  // Core clock monitor
  always @(posedge clk) begin
    cycle++;

    // Check the reset windows
    if (!rst_n) begin
      core_reset_edges++;
      edges_since_release = 0;
      if (core_reset_edges >= 4 && row_ready !== 1'b0) begin
        fail($sformatf("row_ready high %0d cycles into rst_n", core_reset_edges));
      end
      if (core_reset_edges >= 5 && out_valid !== 1'b0) begin
        fail($sformatf("out_valid high %0d cycles into rst_n", core_reset_edges));
      end
      out_stalled = 0;
    end else begin
      core_reset_edges = 0;
      edges_since_release++;
      if (edges_since_release <= 256 && row_ready === 1'b1) begin
        fail($sformatf("row_ready high %0d cycles after rst_n release, before the memory clear", edges_since_release));
      end

      // The query has ended once its end-of-query word is offered. Rows of
      // the next query may enter earlier only while out_ready holds it back.
      if (out_ready !== 1'b1) begin
        stalled_since_last = 1;
      end
      if (out_valid === 1'b1 && out_data[1:0] == OUT_EOQ) begin
        last_row_pending = 0;
      end
      if (last_row_pending && !stalled_since_last && row_ready === 1'b1) begin
        fail("row_ready high before the query ended");
      end

      // Rows
      if (row_valid === 1'b1 && row_ready === 1'b1) begin
        take_row(row_data);
      end

      // Output words and the hold rule
      if (out_stalled) begin
        if (out_valid !== 1'b1) begin
          fail("out_valid withdrawn while out_ready was low");
        end else if (out_data !== out_stalled_data) begin
          fail("out_data changed while out_ready was low");
        end
      end
      out_stalled = (out_valid === 1'b1 && out_ready !== 1'b1);
      out_stalled_data = out_data;
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        check_word(out_data);
      end else if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid unknown");
      end
    end

    // Check the pass stages
    if (pass_history_count >= 2) begin
      if (pass_out_valid !== pass_valid_history[1]) begin
        fail($sformatf("pass_out_valid %b, expected %b", pass_out_valid, pass_valid_history[1]));
      end else if (pass_valid_history[1] && pass_out_data !== pass_data_history[1]) begin
        fail("pass_out_data differs from the word sent two cycles before");
      end
      if (pass_credit_out !== pass_credit_history[1]) begin
        fail($sformatf("pass_credit_out %b, expected %b", pass_credit_out, pass_credit_history[1]));
      end
      if (pass_out_valid === 1'b1) begin
        pass_words++;
      end
      if (pass_credit_out === 1'b1) begin
        pass_credits++;
      end
    end
    pass_valid_history[1] = pass_valid_history[0];
    pass_data_history[1] = pass_data_history[0];
    pass_credit_history[1] = pass_credit_history[0];
    pass_valid_history[0] = pass_in_valid;
    pass_data_history[0] = pass_in_data;
    pass_credit_history[0] = pass_credit_in;
    if (pass_history_count < 2) begin
      pass_history_count++;
    end
  end

  // Register port monitor
  always @(posedge csr_clk) begin
    if (!rst_n) begin
      core_reset_csr_edges++;
    end else begin
      core_reset_csr_edges = 0;
    end

    if (!csr_rst_n) begin
      csr_reset_edges++;
      if (csr_reset_edges >= 4 && csr_ack !== 1'b0) begin
        fail($sformatf("csr_ack high %0d csr_clk cycles into csr_rst_n", csr_reset_edges));
      end
    end else begin
      csr_reset_edges = 0;
      if (csr_ack === 1'b1 && csr_ack_before !== 1'b1) begin
        if (csr_req !== 1'b1) begin
          fail("csr_ack raised with no request");
        end
        if (core_reset_csr_edges >= 4) begin
          fail("csr_ack raised while the core is in reset");
        end
      end
      if (csr_ack_before === 1'b1 && csr_ack === 1'b0 && csr_req === 1'b1 && rst_n && core_reset_csr_edges == 0) begin
        fail("csr_ack dropped while csr_req was still high");
      end
    end
    csr_ack_before = csr_ack;
  end
