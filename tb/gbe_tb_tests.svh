// Test sequences

  localparam real CORE_RESET_NS = 100.0;
  localparam real CSR_RESET_NS = 80.0;

  gbe_model planner;

  // Random key, masked to its length
  function automatic logic [KEY_W-1:0] random_key(input logic [LEN_W-1:0] length);
    return mask_key({$urandom, $urandom}, length);
  endfunction

  // Row with random measures
  function automatic logic [ROW_W-1:0] random_row(input logic [KEY_W-1:0] key, input logic [LEN_W-1:0] length,
                                                  input bit last);
    return make_row(key, length, {$urandom, $urandom}, $urandom, last);
  endfunction

  // Queue a row and track it in the planner
  function automatic void send_row(input logic [ROW_W-1:0] row);
    row_queue.push_back(row);
    if (planner != null) begin
      void'(planner.add_row(row));
    end
  endfunction

  // Report the row rate of the measured window against a bar in percent
  task automatic report_row_rate(input string name = "row_rate_pct", input real bar = 99.0);
    real rate;
    rate = 100.0 * real'(rate_rows) / real'(rate_last - rate_first + 1);
    $display("Measured %0d rows in %0d cycles", rate_rows, rate_last - rate_first + 1);
    $display("FIGURE %s %0.2f", name, rate);
    if (rate < bar) begin
      fail($sformatf("%s %0.2f%% is below %0.1f%%", name, rate, bar));
    end
  endtask

  // Keys sent since the run began, so that a new key is one never sent before
  bit sent_keys [logic [LEN_W+KEY_W-1:0]];

  function automatic logic [KEY_W-1:0] fresh_key(input int bank, input logic [LEN_W-1:0] length);
    logic [KEY_W-1:0] key;
    for (int attempt = 0; attempt < 100; attempt++) begin
      key = (bank < 0) ? random_key(length) : bank_key(BANK_W'(bank), length);
      if (!sent_keys.exists({length, key})) begin
        sent_keys[{length, key}] = 1;
        return key;
      end
    end
    fail($sformatf("stimulus: no new key of length %0d for bank %0d", length, bank));
    return key;
  endfunction

  // One query in blocks of 65 rows, sent with row_valid high throughout: 16
  // hot keys of lengths 1 to 8, all of bank hot_bank, and as every 65th row a
  // key never sent before, of bank new_bank or, with new_bank -1, of any
  // bank. Order 0 picks the hot key at random, order 1 takes the hot keys in
  // turn over the hot rows, and order 2 takes them in turn over every row, so
  // that row i carries hot key i mod 16 and each hot key recurs every 16 rows
  // while the new key takes one slot of the turn. Returns the row rate in
  // percent from the first to the last transfer.
  task automatic run_bank_query(input int hot_bank, input int new_bank, input int order, input int blocks,
                                output real rate);
    logic [KEY_W-1:0] hot_key [$];
    logic [LEN_W-1:0] hot_length [$];
    logic [LEN_W-1:0] length;
    int next_hot;
    int total;
    int sent;
    int done_before;

    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      length = LEN_W'(i % 8 + 1);
      hot_length.push_back(length);
      hot_key.push_back(fresh_key(hot_bank, length));
    end
    total = blocks * 65;
    sent = 0;
    next_hot = 0;
    done_before = queries_done;
    rate_rows = 0;
    rate_on = 1;
    for (int block = 0; block < blocks; block++) begin
      for (int position = 0; position < 65; position++) begin
        sent++;
        if (position == 64) begin
          length = LEN_W'($urandom_range(8, 1));
          send_row(random_row(fresh_key(new_bank, length), length, sent == total));
        end else begin
          int pick;
          case (order)
            0: pick = int'($urandom_range(COMBINE_DEPTH - 1));
            1: pick = next_hot;
            default: pick = (sent - 1) % COMBINE_DEPTH;
          endcase
          next_hot = (next_hot + 1) % COMBINE_DEPTH;
          send_row(random_row(hot_key[pick], hot_length[pick], sent == total));
        end
      end
    end
    wait_rows_sent(total * 2);
    rate_on = 0;
    wait_queries(done_before + 1, 20000);
    rate = 100.0 * real'(rate_rows) / real'(rate_last - rate_first + 1);
    $display("Measured %0d rows in %0d cycles", rate_rows, rate_last - rate_first + 1);
  endtask

  // Send a hot set with one new key in every 65 rows, picked at random (mode 0), in turn (1) or alone (2)
  task automatic run_hot_query(input int mode, input int hot_count, input int blocks);
    logic [KEY_W-1:0] hot_key [$];
    logic [LEN_W-1:0] hot_length [$];
    logic [LEN_W-1:0] length;
    int next_hot;
    int new_position;
    int total;
    int sent;

    for (int i = 0; i < hot_count; i++) begin
      length = LEN_W'($urandom_range(8, 2));
      hot_length.push_back(length);
      hot_key.push_back(random_key(length));
    end

    total = blocks * 65;
    sent = 0;
    next_hot = 0;
    for (int block = 0; block < blocks; block++) begin
      new_position = $urandom_range(64);
      for (int position = 0; position < 65; position++) begin
        sent++;
        if (position == new_position) begin
          length = LEN_W'($urandom_range(8, 1));
          send_row(random_row(random_key(length), length, sent == total));
        end else begin
          int pick;
          pick = (mode == 1) ? next_hot : int'($urandom_range(hot_count - 1));
          next_hot = (next_hot + 1) % hot_count;
          send_row(random_row(hot_key[pick], hot_length[pick], sent == total));
        end
      end
    end
  endtask

  localparam int HOT_BANK_SEED = 3;

  // Sustained workload
  task automatic test_workload(input bit rotating);
    int blocks;
    blocks = rotating ? 40 : 64;
    $display("Sending %0d rows, hot set of %0d in %s order", blocks * 65, COMBINE_DEPTH,
             rotating ? "rotating" : "random");
    out_low_pct = 0;
    rate_rows = 0;
    rate_on = 1;
    run_hot_query(rotating ? 1 : 0, COMBINE_DEPTH, blocks);
    wait_rows_sent(blocks * 200);
    rate_on = 0;
    wait_queries(1, 20000);
    report_row_rate();
    if (rotating) begin
      real rate;
      // A hot set of one bank in turn, new keys of any bank: a stall of that
      // bank may cost the row port no more cycles than it costs the dispatch
      int seed;
      // Fix the draw, so that every run sends the same rows
      seed = HOT_BANK_SEED;
      void'($value$plusargs("hot_bank_seed=%d", seed));
      void'($urandom(seed));
      $display("Sending 12025 rows, hot set of %0d in bank 0 in rotating order, draw %0d", COMBINE_DEPTH, seed);
      run_bank_query(0, -1, 1, 185, rate);
      $display("FIGURE hot_bank_rate_pct %0.2f", rate);
      if (rate < 99.0) begin
        fail($sformatf("row rate with a hot set of one bank %0.2f%% is below 99%%", rate));
      end
    end else begin
      // Mark the end of the sustained query, which bounds the power window
      $display("FIGURE sustained_end_ns %0d", longint'($realtime));
      stress_banks(2);
      run_spill_query(3);
      run_shared_sram_query(4);
    end
  endtask

  // One hot group
  task automatic test_single_hot();
    $display("Sending 2600 rows of one hot group");
    rate_rows = 0;
    rate_on = 1;
    run_hot_query(2, 1, 40);
    wait_rows_sent(10000);
    rate_on = 0;
    wait_queries(1, 20000);
    report_row_rate();
    one_bank_rates();
  endtask

  // Every row in one bank, new keys included. Each new key's insertion takes
  // one cycle of the bank's single-port level SRAMs from the rows, so one new
  // key in 65 rows allows at most 65 rows in 66 cycles (98.5%) for the rows
  // that reach the bank. The final revision's key cache lifts that bound only
  // for the rows that it serves, and with its eight entries an order of 16
  // hot keys can keep every row away from it (order 2 comes close). The
  // interface states at least ONE_BANK_BAR percent for this load in both
  // revisions.
  localparam real ONE_BANK_BAR = 98.0;

  task automatic one_bank_rates();
    real rate;
    string names [3] = '{"one_bank_random_rate_pct", "one_bank_rotating_rate_pct", "one_bank_period_rate_pct"};
    for (int order = 0; order < 3; order++) begin
      string name;
      name = names[order];
      $display("Sending 6500 rows of bank 1, hot set of %0d, %s", COMBINE_DEPTH, name);
      run_bank_query(1, 1, order, 100, rate);
      $display("FIGURE %s %0.2f", name, rate);
      if (rate < ONE_BANK_BAR) begin
        fail($sformatf("%s %0.2f%% is below %0.1f%%", name, rate, ONE_BANK_BAR));
      end
    end
  endtask

  // Combining buffer order
  // The testbench follows the entries' ages only from a core reset and only
  // for rows of one bank, because rows of several banks can reach the
  // aggregator in another order than they were sent.
  logic [CODE_W-1:0] buffer_code [COMBINE_DEPTH];
  bit buffer_valid [COMBINE_DEPTH];
  int buffer_age [COMBINE_DEPTH];

  function automatic void track_reset();
    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      buffer_valid[i] = 0;
      buffer_age[i] = i;
    end
  endfunction

  function automatic void track_flush();
    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      buffer_valid[i] = 0;
    end
  endfunction

  // Entry of a given age, 0 the newest
  function automatic int track_entry(input int age);
    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      if (buffer_age[i] == age) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Apply one update and report its entry and any victim
  function automatic int track_update(input logic [CODE_W-1:0] code, output bit evicted,
                                      output logic [CODE_W-1:0] victim);
    int chosen;
    int chosen_age;
    chosen = -1;
    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      if (buffer_valid[i] && buffer_code[i] == code) begin
        chosen = i;
      end
    end
    evicted = 0;
    victim = '0;
    if (chosen < 0) begin
      chosen = track_entry(COMBINE_DEPTH - 1);
      evicted = buffer_valid[chosen];
      victim = buffer_code[chosen];
      buffer_valid[chosen] = 1;
      buffer_code[chosen] = code;
    end
    chosen_age = buffer_age[chosen];
    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      if (i == chosen) begin
        buffer_age[i] = 0;
      end else if (buffer_age[i] < chosen_age) begin
        buffer_age[i]++;
      end
    end
    return chosen;
  endfunction

  // Code that a key of length 8 gets in the query so far
  function automatic logic [CODE_W-1:0] code_of(input logic [KEY_W-1:0] key);
    outcome_t outcome;
    outcome = planner.walk(key, 8, 0);
    return outcome.code;
  endfunction

  // Find a new key of one bank with its accumulator in a chosen SRAM (-1 for
  // any), outside another (-1 for none) and below a level 4 bucket
  function automatic logic [KEY_W-1:0] pick_key(input logic [BANK_W-1:0] bank, input int sram, input int avoid,
                                                input int bucket_limit);
    logic [KEY_W-1:0] key;
    outcome_t outcome;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      key = random_key(8);
      outcome = planner.walk(key, 8, 0);
      if (!outcome.spill && outcome.bank == bank && int'(outcome.code[8:1]) < bucket_limit &&
          (sram < 0 || int'(outcome.code[3:1]) == sram) && int'(outcome.code[3:1]) != avoid) begin
        return key;
      end
    end
    fail($sformatf("no key found in bank %0d for SRAM %0d", bank, sram));
    return key;
  endfunction

  // Send one row of a group and follow the buffer
  function automatic int replay_row(input logic [KEY_W-1:0] key, input bit last, output bit evicted,
                                    output logic [CODE_W-1:0] victim);
    logic [CODE_W-1:0] code;
    code = code_of(key);
    send_row(random_row(key, 8, last));
    return track_update(code, evicted, victim);
  endfunction

  // Check that a row evicted the intended group
  function automatic void expect_victim(input string role, input bit evicted, input logic [CODE_W-1:0] victim,
                                        input bit expected_evicted, input logic [CODE_W-1:0] expected);
    if (evicted != expected_evicted || (expected_evicted && victim != expected)) begin
      fail($sformatf("stimulus: %s evicted %0d code %03h, intended %0d code %03h", role, evicted, victim,
                     expected_evicted, expected));
    end
  endfunction

  // Rotating set in one SRAM
  // Each row of a set of COMBINE_DEPTH + 1 groups evicts the group sent
  // COMBINE_DEPTH rows before. All victims share one SRAM, so the queue head
  // waits on every write and the eviction queue fills up.
  logic [KEY_W-1:0] ring [$];
  int ring_next;

  function automatic void start_ring(input logic [BANK_W-1:0] bank, input int sram);
    bit evicted;
    logic [CODE_W-1:0] victim;
    ring.delete();
    ring_next = 0;
    for (int i = 0; i <= COMBINE_DEPTH; i++) begin
      ring.push_back(pick_key(bank, sram, -1, 256));
      void'(replay_row(ring[i], 0, evicted, victim));
    end
  endfunction

  function automatic int send_ring_row(output bit evicted, output logic [CODE_W-1:0] victim);
    int entry;
    entry = replay_row(ring[ring_next], 0, evicted, victim);
    ring_next = (ring_next + 1) % ring.size();
    return entry;
  endfunction

  // Flush rule: one row of group a, counted once
  task automatic replay_flush_rule(input logic [BANK_W-1:0] bank, input int query);
    logic [KEY_W-1:0] key_a;
    bit evicted;
    logic [CODE_W-1:0] victim;
    int entry;

    planner = new();
    key_a = pick_key(bank, -1, -1, 4);
    entry = replay_row(key_a, 1, evicted, victim);
    $display("Flush rule case: one row of group a (code %03h, entry %0d), result count 1", code_of(key_a), entry);
    wait_rows_sent(2000);
    wait_queries(query, 20000);
    track_flush();
  endtask

  // Early drain: rows a, c, b with a and c in one SRAM and b evicting a
  task automatic replay_early_drain(input logic [BANK_W-1:0] bank, input int query);
    logic [KEY_W-1:0] key_a;
    logic [KEY_W-1:0] key_b;
    logic [KEY_W-1:0] key_c;
    logic [CODE_W-1:0] code_a;
    bit evicted;
    logic [CODE_W-1:0] victim;
    int sram;

    // Fill the eviction queue
    planner = new();
    sram = $urandom_range(7);
    start_ring(bank, sram);
    for (int i = 0; i < 2 * COMBINE_DEPTH; i++) begin
      void'(send_ring_row(evicted, victim));
    end

    // Take a and c from low level 4 buckets, so the drain reaches them first
    key_a = pick_key(bank, sram, -1, 32);
    code_a = code_of(key_a);
    void'(replay_row(key_a, 0, evicted, victim));
    key_c = pick_key(bank, sram, -1, 32);
    void'(replay_row(key_c, 0, evicted, victim));

    // Age a behind the ring
    for (int i = 0; i < COMBINE_DEPTH - 2; i++) begin
      void'(send_ring_row(evicted, victim));
    end
    key_b = pick_key(bank, -1, sram, 256);
    $display("Early drain case: rows a, c, b in SRAM %0d (codes %03h, %03h, %03h), b last and evicting a", sram,
             code_a, code_of(key_c), code_of(key_b));
    void'(replay_row(key_b, 1, evicted, victim));
    expect_victim("row b", evicted, victim, 1, code_a);
    wait_rows_sent(4000);
    wait_queries(query, 20000);
    track_flush();
  endtask

  // In-flight wait: c evicts b, the last row b returns, and the flush evicts b
  // again right behind it in the queue
  task automatic replay_in_flight_wait(input logic [BANK_W-1:0] bank, input int query);
    logic [KEY_W-1:0] key_a;
    logic [KEY_W-1:0] key_b;
    logic [KEY_W-1:0] key_c;
    logic [KEY_W-1:0] key_y;
    logic [CODE_W-1:0] code_b;
    logic [CODE_W-1:0] code_y;
    bit evicted;
    logic [CODE_W-1:0] victim;
    int sram;
    int entry;

    // Fill the eviction queue
    planner = new();
    sram = $urandom_range(7);
    start_ring(bank, sram);
    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      void'(send_ring_row(evicted, victim));
    end

    // Rotate until entry 1 is the oldest and entry 0 the next
    for (int i = 0; i < COMBINE_DEPTH && !(track_entry(COMBINE_DEPTH - 1) == 1 && track_entry(COMBINE_DEPTH - 2) == 0);
         i++) begin
      void'(send_ring_row(evicted, victim));
    end

    // Put b in entry 1 and y in entry 0, both outside the ring's SRAM
    // The last row b later takes entry 0 again, which the flush walks first,
    // so its second partial lands in the queue right behind the first.
    key_b = pick_key(bank, -1, sram, 256);
    code_b = code_of(key_b);
    entry = replay_row(key_b, 0, evicted, victim);
    key_y = pick_key(bank, -1, sram, 256);
    code_y = code_of(key_y);
    entry = replay_row(key_y, 0, evicted, victim);
    if (entry != 0) begin
      fail($sformatf("stimulus: y took entry %0d", entry));
    end

    // Age b and y behind the ring, touching a last
    for (int i = 0; i < COMBINE_DEPTH - 2; i++) begin
      void'(send_ring_row(evicted, victim));
    end
    key_a = ring[(ring_next + ring.size() - 1) % ring.size()];
    void'(replay_row(key_a, 0, evicted, victim));
    expect_victim("row a", evicted, victim, 0, '0);

    key_c = pick_key(bank, -1, sram, 256);
    $display("In-flight wait case: rows a, b, a, c, b behind %0d ring rows in SRAM %0d, b (code %03h) counted twice",
             COMBINE_DEPTH - 2, sram, code_b);
    void'(replay_row(key_c, 0, evicted, victim));
    expect_victim("row c", evicted, victim, 1, code_b);
    void'(replay_row(key_b, 1, evicted, victim));
    expect_victim("last row b", evicted, victim, 1, code_y);
    wait_rows_sent(4000);
    wait_queries(query, 20000);
    track_flush();
  endtask

  // Back-to-back updates, a-x-a, victims needed next, negative and wrapping measures
  task automatic test_back_to_back();
    logic [KEY_W-1:0] group_key;
    logic [KEY_W-1:0] keys [$];
    logic [KEY_W-1:0] fresh_a;
    logic [KEY_W-1:0] fresh_x;

    // Protocol model cases, from the reset state of the buffer
    track_reset();
    replay_flush_rule(BANK_W'($urandom), 1);
    replay_early_drain(BANK_W'($urandom), 2);
    replay_in_flight_wait(BANK_W'($urandom), 3);
    planner = null;

    // Same group on consecutive cycles with wrapping sums and negative maxima
    $display("Query 4: one group back to back, a-x-a, rotation over %0d groups", COMBINE_DEPTH + 1);
    group_key = random_key(8);
    for (int i = 0; i < 300; i++) begin
      send_row(make_row(group_key, 8, {1'b1, 31'($urandom), $urandom}, {1'b1, 31'($urandom)}, 0));
    end
    send_row(make_row(group_key, 8, 64'hFFFF_FFFF_FFFF_FFFF, 32'h8000_0000, 0));

    // A group allocated twice in three rows
    for (int i = 0; i < 24; i++) begin
      fresh_a = random_key(6);
      fresh_x = random_key(6);
      send_row(random_row(fresh_a, 6, 0));
      send_row(random_row((i % 2 == 0) ? fresh_x : group_key, (i % 2 == 0) ? 4'd6 : 4'd8, 0));
      send_row(random_row(fresh_a, 6, 0));
      send_row(random_row(group_key, 8, 0));
    end

    // Each row needs the victim of the row before
    for (int i = 0; i <= COMBINE_DEPTH; i++) begin
      keys.push_back(random_key(7));
    end
    for (int round = 0; round < 20; round++) begin
      foreach (keys[i]) begin
        send_row(make_row(keys[i], 7, {$urandom, $urandom}, {1'b1, 31'($urandom)}, 0));
      end
    end
    send_row(random_row(keys[0], 7, 1));
    wait_rows_sent(20000);
    wait_queries(4, 20000);

    // Groups whose B never rises above -2^31, and sums that wrap
    $display("Query 5: all-negative B and wrapping sums");
    keys.delete();
    for (int i = 0; i < 8; i++) begin
      keys.push_back(random_key(5));
    end
    for (int i = 0; i < 400; i++) begin
      int pick;
      pick = $urandom_range(7);
      send_row(make_row(keys[pick], 5, 64'h7FFF_FFFF_FFFF_FF00 + 64'($urandom_range(255)),
                        (pick < 2) ? 32'h8000_0000 : {1'b1, 31'($urandom)}, i == 399));
    end
    wait_rows_sent(20000);
    wait_queries(5, 20000);
  endtask

  // Find a key whose chunk at a level lands in a bucket of a bank
  function automatic bit aim_key(input logic [KEY_W-1:0] base, input int level, input logic [NODE_W-1:0] parent,
                                 input logic [BUCKET_W-1:0] bucket, input logic [BANK_W-1:0] bank,
                                 output logic [KEY_W-1:0] key);
    logic [7:0] high;
    logic [7:0] low;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      key = base;
      for (int deeper = level; deeper < LEVELS; deeper++) begin
        key[deeper*CHUNK_W +: CHUNK_W] = CHUNK_W'($urandom);
      end
      high = 8'($urandom);
      low = bucket ^ level_hash(level, parent, {high, 8'h00});
      key[(level-1)*CHUNK_W +: CHUNK_W] = {high, low};
      if (key[(level-1)*CHUNK_W +: CHUNK_W] != base[(level-1)*CHUNK_W +: CHUNK_W] &&
          bank_hash(key, 8) == bank) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Fill the bucket that a fresh key reaches at a level, then overflow it
  task automatic overflow_level(input int level);
    logic [KEY_W-1:0] first;
    logic [KEY_W-1:0] second;
    logic [KEY_W-1:0] third;
    logic [NODE_W-1:0] parent;
    outcome_t outcome;
    bit found;

    first = random_key(8);
    outcome = planner.walk(first, 8, 0);
    parent = (level == 1) ? NODE_W'(8) : {outcome.path_bucket[level-2], outcome.path_way[level-2]};
    found = aim_key(first, level, parent, outcome.path_bucket[level-1], outcome.bank, second);
    third = second;
    for (int attempt = 0; attempt < 20 && third[(level-1)*CHUNK_W +: CHUNK_W] == second[(level-1)*CHUNK_W +: CHUNK_W];
         attempt++) begin
      found &= aim_key(first, level, parent, outcome.path_bucket[level-1], outcome.bank, third);
    end
    if (!found || second[(level-1)*CHUNK_W +: CHUNK_W] == third[(level-1)*CHUNK_W +: CHUNK_W]) begin
      fail($sformatf("no keys found to fill a level %0d bucket", level));
      return;
    end

    // Two new keys in one bucket back to back, then the one that spills
    send_row(random_row(first, 8, 0));
    send_row(random_row(second, 8, 0));
    send_row(random_row(third, 8, 0));
    outcome = planner.walk(third, 8, 0);
    if (!outcome.spill || outcome.level != 3'(level)) begin
      fail($sformatf("stimulus for level %0d does not spill there", level));
    end
    send_row(random_row(third, 8, 0));
    send_row(random_row(first, 8, 0));
    send_row(random_row(second, 8, 0));
    send_row(random_row(third, 8, 0));
  endtask

  // Spill at level 2 after writing a new entry at level 1
  task automatic spill_below_new_entry();
    logic [KEY_W-1:0] filler;
    logic [KEY_W-1:0] partner;
    logic [KEY_W-1:0] base;
    logic [KEY_W-1:0] stray;
    logic [KEY_W-1:0] sibling;
    logic [BUCKET_W-1:0] first_bucket;
    outcome_t outcome;
    outcome_t probe;
    bit found;

    // Fill one level 2 bucket
    filler = random_key(8);
    outcome = planner.walk(filler, 8, 0);
    found = aim_key(filler, 2, {outcome.path_bucket[0], outcome.path_way[0]}, outcome.path_bucket[1],
                    outcome.bank, partner);
    send_row(random_row(filler, 8, 0));
    send_row(random_row(partner, 8, 0));

    // Aim a key with a new level 1 chunk at the full bucket
    found = 0;
    for (int attempt = 0; attempt < 200 && !found; attempt++) begin
      base = random_key(8);
      first_bucket = level_hash(1, NODE_W'(8), base[15:0]);
      if (aim_key(base, 2, {first_bucket, 1'b0}, outcome.path_bucket[1], outcome.bank, stray)) begin
        stray[15:0] = base[15:0];
        probe = planner.walk(stray, 8, 0);
        found = probe.spill && probe.level == 3'd2;
      end
    end
    if (!found) begin
      fail("no key found that spills at level 2 below a new level 1 entry");
      return;
    end
    send_row(random_row(stray, 8, 0));
    send_row(random_row(stray, 8, 0));

    // Reuse the level 1 entry that the spilled row left
    sibling = stray;
    sibling[63:16] = {$urandom, 16'($urandom)};
    probe = planner.walk(sibling, 8, 0);
    send_row(random_row(sibling, 8, 0));
    send_row(random_row(stray, 8, 0));
    send_row(random_row(sibling, 8, 0));
  endtask

  // Random key of one bank, masked to its length
  function automatic logic [KEY_W-1:0] bank_key(input logic [BANK_W-1:0] bank, input logic [LEN_W-1:0] length);
    logic [KEY_W-1:0] key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = (length > 8) ? {$urandom, $urandom} : random_key(length);
      if (bank_hash(key, length) == bank) begin
        return key;
      end
    end
    fail($sformatf("stimulus: no key of length %0d found for bank %0d", length, bank));
    return key;
  endfunction

  // Chunk of a key at a level (1 to 4)
  function automatic logic [CHUNK_W-1:0] chunk_of(input logic [KEY_W-1:0] key, input int level);
    return key[(level-1)*CHUNK_W +: CHUNK_W];
  endfunction

  // Aim the chunk of a level at a bucket, for a key of any length
  function automatic bit aim_length_key(input logic [KEY_W-1:0] base, input logic [LEN_W-1:0] length,
                                        input int level, input logic [NODE_W-1:0] parent,
                                        input logic [BUCKET_W-1:0] bucket, input logic [BANK_W-1:0] bank,
                                        output logic [KEY_W-1:0] key);
    logic [CHUNK_W-1:0] chunk;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      key = base;
      for (int deeper = level; deeper < LEVELS; deeper++) begin
        key[deeper*CHUNK_W +: CHUNK_W] = CHUNK_W'($urandom);
      end
      chunk[15:8] = 8'($urandom);
      chunk[7:0] = bucket ^ level_hash(level, parent, {chunk[15:8], 8'h00});
      key[(level-1)*CHUNK_W +: CHUNK_W] = chunk;
      key = mask_key(key, length);
      if (chunk_of(key, level) == chunk && chunk != chunk_of(base, level) &&
          bank_hash(key, length) == bank) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Fill an empty bucket at a level and return a third key that spills there
  // The second key takes way 1, which at level 4 is written only into a
  // bucket that already holds a leaf.
  task automatic fill_bucket(input logic [BANK_W-1:0] bank, input int level, input logic [LEN_W-1:0] length,
                             output logic [KEY_W-1:0] keys [3]);
    outcome_t outcome;
    logic [NODE_W-1:0] parent;
    logic [BUCKET_W-1:0] bucket;
    bit found;

    // Pick a first key whose bucket is still empty
    found = 0;
    for (int attempt = 0; attempt < 200 && !found; attempt++) begin
      keys[0] = bank_key(bank, length);
      outcome = planner.walk(keys[0], length, 0);
      bucket = outcome.path_bucket[level-1];
      found = !outcome.spill && !planner.entry_valid[bank][level-1][bucket][0] &&
              !planner.entry_valid[bank][level-1][bucket][1];
    end
    parent = (level == 1) ? NODE_W'(length) : {outcome.path_bucket[level-2], outcome.path_way[level-2]};
    found &= aim_length_key(keys[0], length, level, parent, bucket, bank, keys[1]);
    keys[2] = keys[1];
    for (int attempt = 0; attempt < 20 && chunk_of(keys[2], level) == chunk_of(keys[1], level); attempt++) begin
      found &= aim_length_key(keys[0], length, level, parent, bucket, bank, keys[2]);
    end
    if (!found || chunk_of(keys[2], level) == chunk_of(keys[1], level)) begin
      fail($sformatf("stimulus: no keys of length %0d fill a level %0d bucket of bank %0d", length, level, bank));
      return;
    end

    // Send the two that fill it and check the third
    send_row(random_row(keys[0], length, 0));
    send_row(random_row(keys[1], length, 0));
    outcome = planner.walk(keys[1], length, 0);
    if (outcome.path_way[level-1] != 1'b1) begin
      fail($sformatf("stimulus: second key not in way 1 at level %0d", level));
    end
    outcome = planner.walk(keys[2], length, 0);
    if (!outcome.spill || outcome.level != 3'(level)) begin
      fail($sformatf("stimulus: third key of length %0d does not spill at level %0d", length, level));
    end
  endtask

  // Key that follows a stored key down to a level and writes a new entry there
  function automatic logic [KEY_W-1:0] branch_key(input logic [KEY_W-1:0] stored, input logic [BANK_W-1:0] bank,
                                                  input int level);
    logic [KEY_W-1:0] key;
    outcome_t outcome;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = stored;
      for (int deeper = level - 1; deeper < LEVELS; deeper++) begin
        key[deeper*CHUNK_W +: CHUNK_W] = CHUNK_W'($urandom);
      end
      outcome = planner.walk(key, 8, 0);
      if (bank_hash(key, 8) == bank && !outcome.spill &&
          !planner.entry_valid[bank][level-1][outcome.path_bucket[level-1]][outcome.path_way[level-1]]) begin
        return key;
      end
    end
    fail($sformatf("stimulus: no key branches at level %0d of bank %0d", level, bank));
    return key;
  endfunction

  // Send a row that spills on its length
  function automatic void send_long_row(input logic [BANK_W-1:0] bank, input logic [LEN_W-1:0] length);
    send_row(random_row(bank_key(bank, length), length, 0));
  endfunction

  // Spills, stalls and way 1 leaves in one bank
  task automatic stress_bank(input logic [BANK_W-1:0] bank);
    logic [KEY_W-1:0] spilled [LEVELS+1];
    logic [LEN_W-1:0] spilled_length [LEVELS+1];
    logic [KEY_W-1:0] keys [3];
    logic [KEY_W-1:0] hot [$];
    logic [LEN_W-1:0] hot_length [$];
    logic [LEN_W-1:0] fill_length [LEVELS];
    int pick;

    // Seed groups of every length from 1 to 8
    for (int length = 1; length <= 8; length++) begin
      hot_length.push_back(LEN_W'(length));
      hot.push_back(bank_key(bank, LEN_W'(length)));
      send_row(random_row(hot[length-1], LEN_W'(length), 0));
    end

    // Fill one bucket at every level, then hit both ways again
    fill_length = '{LEN_W'(3), LEN_W'(5), LEN_W'(7), LEN_W'(8)};
    for (int level = 1; level <= LEVELS; level++) begin
      fill_bucket(bank, level, fill_length[level-1], keys);
      spilled[level] = keys[2];
      spilled_length[level] = fill_length[level-1];
      send_row(random_row(keys[2], fill_length[level-1], 0));
      send_row(random_row(keys[1], fill_length[level-1], 0));
      send_row(random_row(keys[0], fill_length[level-1], 0));
      hot.push_back(keys[1]);
      hot_length.push_back(fill_length[level-1]);
    end

    // Send spills of every level back to back, so the bank pops on consecutive cycles
    for (int round = 0; round < 4; round++) begin
      send_long_row(bank, LEN_W'(9 + 2 * round));
      for (int level = 1; level <= LEVELS; level++) begin
        send_row(random_row(spilled[level], spilled_length[level], 0));
      end
      send_long_row(bank, LEN_W'(10 + 2 * (round % 3)));
    end

    // Branch off a stored key at each level, so that level writes while the rows behind wait
    for (int round = 0; round < 3; round++) begin
      for (int level = 1; level <= LEVELS; level++) begin
        send_row(random_row(branch_key(hot[7], bank, level), 8, 0));
        send_long_row(bank, LEN_W'($urandom_range(15, 9)));
        pick = $urandom_range(hot.size() - 1);
        send_row(random_row(hot[pick], hot_length[pick], 0));
        send_long_row(bank, LEN_W'($urandom_range(15, 9)));
        send_row(random_row(spilled[level], spilled_length[level], 0));
      end
    end
    wait_rows_sent(20000);

    // Hold out_ready low until the bank is full, then release it
    $display("Bank %0d held behind out_ready", bank);
    out_hold_low = 1;
    for (int i = 0; i < 120; i++) begin
      pick = $urandom_range(5);
      if (pick == 0) begin
        send_long_row(bank, LEN_W'($urandom_range(15, 9)));
      end else if (pick == 1) begin
        send_row(random_row(bank_key(bank, 8), 8, 0));
      end else if (pick == 2) begin
        send_row(random_row(spilled[1 + i % LEVELS], spilled_length[1 + i % LEVELS], 0));
      end else begin
        pick = $urandom_range(hot.size() - 1);
        send_row(random_row(hot[pick], hot_length[pick], 0));
      end
    end
    wait_cycles(300 + $urandom_range(7));
    out_hold_low = 0;
    wait_rows_sent(20000);
  endtask

  // Bank stress query
  task automatic stress_banks(input int query);
    logic [KEY_W-1:0] rotation [$];
    int sram;

    planner = new();
    $display("Second query: spills, stalls and way 1 leaves in every bank");
    for (int bank = 0; bank < BANKS; bank++) begin
      stress_bank(BANK_W'(bank));
    end

    // Rotate groups that share one accumulator SRAM, so the eviction queue fills
    sram = $urandom_range(7);
    $display("Rotating %0d groups of SRAM %0d", COMBINE_DEPTH + 1, sram);
    for (int i = 0; i <= COMBINE_DEPTH; i++) begin
      rotation.push_back(pick_key(BANK_W'(i), sram, -1, 256));
      send_row(random_row(rotation[i], 8, 0));
    end
    for (int round = 0; round < 4; round++) begin
      foreach (rotation[i]) begin
        send_row(random_row(rotation[i], 8, 0));
      end
    end
    send_row(random_row(random_key(8), 8, 1));
    wait_rows_sent(20000);
    for (int level = 0; level <= LEVELS; level++) begin
      $display("Expecting %0d spills at level %0d", queries[0].level_spills[level], level);
    end
    wait_queries(query, 40000);
    planner = null;
  endtask

  // Query of length spills alone, which leaves the combining buffer empty at the flush
  task automatic run_spill_query(input int query);
    logic [LEN_W-1:0] length;
    $display("Third query: length spills alone");
    for (int i = 0; i < 24; i++) begin
      length = LEN_W'($urandom_range(15, 9));
      send_row(make_row({$urandom, $urandom}, length, {$urandom, $urandom}, $urandom, i == 23));
    end
    wait_rows_sent(20000);
    wait_queries(query, 20000);
  endtask

  // Hot set whose accumulators share one SRAM
  // A set that fits the combining buffer never evicts after its first rows,
  // so the shared SRAM must not hold back the row rate. The groups come in
  // turn, two rows each, from one bank so that they keep their order. A
  // buffer that lost one entry would miss on about half of these rows.
  task automatic run_shared_sram_query(input int query);
    logic [KEY_W-1:0] hot [$];
    logic [BANK_W-1:0] bank;
    int sram;
    int pick;
    longint cycles;

    planner = new();
    bank = BANK_W'($urandom);
    sram = $urandom_range(7);
    $display("Fourth query: hot set of %0d groups of bank %0d in SRAM %0d, no new key after the first rows",
             COMBINE_DEPTH, bank, sram);
    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      hot.push_back(pick_key(bank, sram, -1, 256));
      send_row(random_row(hot[i], 8, 0));
    end
    wait_rows_sent(2000);
    wait_cycles(100);

    // Measure the rate over the hot rows alone
    rate_rows = 0;
    rate_on = 1;
    for (int i = 0; i < 1600; i++) begin
      pick = (i / 2) % COMBINE_DEPTH;
      send_row(random_row(hot[pick], 8, i == 1599));
    end
    wait_rows_sent(20000);
    rate_on = 0;
    wait_queries(query, 20000);
    planner = null;
    cycles = rate_last - rate_first + 1;
    $display("Measured %0d hot rows in %0d cycles", rate_rows, cycles);
    if (100 * rate_rows < 99 * cycles) begin
      fail($sformatf("hot set of one SRAM took %0d rows in %0d cycles", rate_rows, cycles));
    end
  endtask

  // Bypass: one new key three times back to back on an empty trie
  task automatic replay_bypass(input int query);
    logic [KEY_W-1:0] key;
    key = random_key(8);
    $display("Bypass case: key %016h three times back to back into bank %0d, one group of count 3", key,
             bank_hash(key, 8));
    for (int i = 0; i < 3; i++) begin
      send_row(random_row(key, 8, i == 2));
    end
    wait_rows_sent(2000);
    wait_queries(query, 20000);
  endtask

  // Bucket overflow, masking and lengths above 8
  task automatic test_spills();
    logic [KEY_W-1:0] key;
    logic [LEN_W-1:0] length;

    planner = new();
    $display("Query 1: overflow at every level");
    for (int level = 1; level <= LEVELS; level++) begin
      overflow_level(level);
    end
    spill_below_new_entry();

    // Bytes above the length and reserved bits are ignored
    $display("Masked keys, length 0 and lengths above 8");
    key = {$urandom, $urandom};
    for (int i = 0; i < 40; i++) begin
      length = LEN_W'(i % 9);
      send_row(make_row({$urandom, $urandom} & ~mask_key('1, length) | mask_key(key, length), length,
                        {$urandom, $urandom}, $urandom, 0, 27'($urandom)));
    end
    for (int i = 0; i < 24; i++) begin
      length = LEN_W'($urandom_range(15, 9));
      send_row(make_row({$urandom, $urandom}, length, {$urandom, $urandom}, $urandom, 0, 27'($urandom)));
    end
    send_row(make_row({$urandom, $urandom}, 4'd12, {$urandom, $urandom}, $urandom, 1, 27'($urandom)));
    wait_rows_sent(20000);
    for (int level = 0; level <= LEVELS; level++) begin
      $display("Expecting %0d spills at level %0d", queries[0].level_spills[level], level);
      if (queries[0].level_spills[level] == 0) begin
        fail($sformatf("no spill at level %0d in the stimulus", level));
      end
    end
    wait_queries(1, 20000);

    // Same keys again in a fresh trie
    $display("Query 2: overflow again after the clear");
    planner = new();
    for (int level = LEVELS; level >= 1; level--) begin
      overflow_level(level);
    end
    send_row(random_row(random_key(3), 3, 1));
    wait_rows_sent(20000);
    wait_queries(2, 20000);
    planner = null;
    replay_bypass(3);
  endtask

  // Over a thousand groups, drained, then a fresh query
  task automatic test_drain_full();
    logic [KEY_W-1:0] keys [$];
    logic [LEN_W-1:0] lengths [$];
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] prefix [4];
    bit used [logic [KEY_W-1:0]];
    outcome_t outcome;
    int coded;


    // Vary chunk 3 under four prefixes. Keys that differ in one chunk
    // reach only half of the level 3 buckets of a bank, and the prefixes
    // pick one half or the other, so draw again until enough keys get a
    // code. With chunk 4 fixed, the level 4 bucket follows from the parent
    // and never overflows.
    coded = 0;
    $display("Query 1: dictionary of 1600 keys");
    for (int attempt = 0; attempt < 8 && coded < 1100; attempt++) begin
      planner = new();
      keys.delete();
      lengths.delete();
      used.delete();
      coded = 0;
      for (int i = 0; i < 4; i++) begin
        prefix[i] = random_key(8);
        prefix[i][63:48] = prefix[0][63:48];
      end
      while (keys.size() < 1600) begin
        key = prefix[keys.size() % 4];
        key[47:32] = 16'($urandom);
        if (!used.exists(key)) begin
          used[key] = 1;
          keys.push_back(key);
          lengths.push_back(4'd8);
          outcome = planner.walk(key, 8, 1);
          coded += outcome.spill ? 0 : 1;
        end
      end
    end
    planner = null;
    foreach (keys[i]) begin
      send_row(random_row(keys[i], lengths[i], 0));
    end
    for (int i = 0; i < 400; i++) begin
      int pick;
      pick = $urandom_range(keys.size() - 1);
      send_row(random_row(keys[pick], lengths[pick], i == 399));
    end
    wait_rows_sent(40000);
    $display("Expecting %0d groups and %0d spills", queries[0].groups, queries[0].spills);
    if (queries[0].groups < 1000) begin
      fail($sformatf("only %0d groups in the full dictionary", queries[0].groups));
    end
    wait_queries(1, 40000);

    $display("Query 2: old and new keys after the clear");
    for (int i = 0; i < 60; i++) begin
      if (i % 2 == 0) begin
        send_row(random_row(keys[i], lengths[i], i == 59));
      end else begin
        send_row(random_row(random_key(8), 8, i == 59));
      end
    end
    wait_rows_sent(20000);
    wait_queries(2, 20000);
  endtask

  // Mixed traffic of hot keys, new keys and spills
  task automatic send_mixed(input int count, input logic [KEY_W-1:0] hot [$], input bit last);
    logic [LEN_W-1:0] length;
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(99);
      if (pick < 15) begin
        length = LEN_W'($urandom_range(15, 9));
        send_row(make_row({$urandom, $urandom}, length, {$urandom, $urandom}, $urandom, last && i == count - 1));
      end else if (pick < 25) begin
        send_row(random_row(random_key(8), 8, last && i == count - 1));
      end else begin
        send_row(random_row(hot[$urandom_range(hot.size() - 1)], 8, last && i == count - 1));
      end
    end
  endtask

  // Eviction burst right before the last row
  task automatic send_eviction_burst(input int rounds);
    logic [KEY_W-1:0] ring [$];
    for (int i = 0; i <= COMBINE_DEPTH; i++) begin
      ring.push_back(random_key(8));
    end
    for (int round = 0; round < rounds; round++) begin
      foreach (ring[i]) begin
        send_row(random_row(ring[i], 8, 0));
      end
    end
    send_row(random_row(random_key(8), 8, 0));
    foreach (ring[i]) begin
      send_row(random_row(ring[i], 8, i == COMBINE_DEPTH));
    end
  endtask

  // Back-pressure on out_ready and gaps in row_valid
  task automatic test_backpressure();
    logic [KEY_W-1:0] hot [$];
    for (int i = 0; i < COMBINE_DEPTH; i++) begin
      hot.push_back(random_key(8));
    end

    $display("Query 1: random out_ready bursts and row gaps");
    out_low_pct = 20;
    out_burst_max = 40;
    row_gap_pct = 30;
    send_mixed(800, hot, 0);
    wait_rows_sent(40000);

    $display("out_ready held low for 1500 cycles");
    out_hold_low = 1;
    row_gap_pct = 0;
    send_mixed(600, hot, 0);
    wait_cycles(1500);
    out_hold_low = 0;
    wait_rows_sent(40000);
    send_eviction_burst(3);
    wait_rows_sent(40000);
    wait_queries(1, 40000);

    $display("Query 2: out_ready low half of the time, query ending on evictions");
    out_low_pct = 50;
    out_burst_max = 8;
    row_gap_pct = 10;
    send_mixed(400, hot, 0);
    send_eviction_burst(2);
    wait_rows_sent(40000);
    wait_queries(2, 40000);
    out_low_pct = 0;
    row_gap_pct = 0;
    run_contention_query(3);
  endtask

  // Spills of every bank in turn, backed up behind out_ready
  // Grants rotate among the banks with words, so while every bank is backed
  // up no bank sends BANKS spill words in a row.
  task automatic run_contention_query(input int query);
    logic [LEN_W-1:0] length;
    $display("Query %0d: length spills of the four banks in turn, held behind out_ready", query);
    out_hold_low = 1;
    for (int i = 0; i < 240; i++) begin
      length = LEN_W'($urandom_range(15, 9));
      send_row(random_row(bank_key(BANK_W'(i % BANKS), length), length, i == 239));
    end
    wait_cycles(400);
    spill_order_count = 0;
    spill_run_max = 0;
    spill_order_on = 1;
    out_hold_low = 0;
    wait_rows_sent(20000);
    wait_queries(query, 20000);
    spill_order_on = 0;
    $display("Longest run of one bank: %0d of %0d spill words", spill_run_max, spill_order_count);
    if (spill_run_max >= BANKS) begin
      fail($sformatf("%0d spill words of one bank in a row with every bank backed up", spill_run_max));
    end
  endtask

  // Send a short query and check it ends
  task automatic run_short_query(input int count, input int expected_done);
    logic [LEN_W-1:0] length;
    for (int i = 0; i < count; i++) begin
      length = LEN_W'($urandom_range(8));
      send_row(random_row(random_key(length), length, i == count - 1));
    end
    wait_rows_sent(20000);
    wait_queries(expected_done, 20000);
  endtask

  // Start an access in the background, first csr_clk cycle on
  bit background_done;
  bit background_finished;
  logic [31:0] background_data;

  task automatic background_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    background_finished = 0;
    fork
      begin
        csr_access(write, address, data, background_data, background_done);
        background_finished = 1;
      end
    join_none
  endtask

  task automatic wait_background();
    int waited;
    waited = 0;
    while (!background_finished) begin
      @(posedge csr_clk);
      waited++;
      if (waited > 400) begin
        fail("background access never finished");
        return;
      end
    end
  endtask

  // Each reset in mid-traffic and mid-access at its minimum length
  task automatic test_resets();
    logic [KEY_W-1:0] hot [$];
    for (int i = 0; i < 8; i++) begin
      hot.push_back(random_key(8));
    end

    // rst_n alone in mid-traffic
    $display("rst_n alone for %0.0f ns in mid-traffic", CORE_RESET_NS);
    send_mixed(2000, hot, 0);
    wait_cycles(300);
    pulse_core_reset(CORE_RESET_NS);
    flush_rows();
    send_mixed(30, hot, 0);
    csr_write_reg(REG_CTRL, 32'h1);
    wait_row_ready(2000);
    send_mixed(200, hot, 1);
    wait_rows_sent(20000);
    wait_queries(1, 20000);
    csr_expect(REG_QUERIES, 32'h1);

    // csr_rst_n alone in mid-access while rows keep flowing
    $display("csr_rst_n alone for %0.0f ns in mid-access", CSR_RESET_NS);
    send_mixed(1500, hot, 0);
    wait_cycles(200);
    background_access(0, REG_CONFIG, '0);
    wait_cycles(30);
    pulse_csr_reset(CSR_RESET_NS);
    wait_background();
    if (background_done) begin
      fail("access completed across csr_rst_n");
    end
    csr_expect(REG_CTRL, 32'h1);
    csr_expect(REG_CONFIG, 32'h0000_0010);
    send_mixed(100, hot, 1);
    wait_rows_sent(20000);
    wait_queries(2, 20000);
    csr_expect(REG_QUERIES, 32'h2);

    // Both together
    $display("rst_n and csr_rst_n together in mid-traffic and mid-access");
    send_mixed(1500, hot, 0);
    wait_cycles(300);
    background_access(1, REG_CTRL, 32'h1);
    wait_cycles(20);
    fork
      pulse_core_reset(CORE_RESET_NS);
      pulse_csr_reset(CSR_RESET_NS);
    join
    wait_background();
    flush_rows();
    send_mixed(20, hot, 0);
    csr_write_reg(REG_CTRL, 32'h1);
    csr_expect(REG_ROWS, 32'h0);
    wait_row_ready(2000);
    send_mixed(300, hot, 1);
    wait_rows_sent(20000);
    wait_queries(3, 20000);
    csr_expect(REG_QUERIES, 32'h1);
    csr_expect_counter(EV_ROWS);

    // Each reset alone, through its synchronizer and then straight from its pin
    $display("Reset latency with test_mode low");
    wait_row_ready(2000);
    core_reset_latency(3);
    csr_reset_latency(3);
    csr_write_reg(REG_CTRL, 32'h1);
    wait_row_ready(2000);
    $display("Reset latency with test_mode high");
    test_mode = 1'b1;
    core_reset_latency(1);
    csr_reset_latency(1);
    csr_write_reg(REG_CTRL, 32'h1);
    wait_row_ready(2000);
    test_mode = 1'b0;
    run_short_query(20, queries_done + 1);
  endtask

  // Count clk edges from the fall of rst_n to the fall of row_ready
  task automatic core_reset_latency(input int expected);
    int edges;
    edges = 0;
    fork
      pulse_core_reset(CORE_RESET_NS);
      begin
        @(negedge rst_n);
        while (row_ready === 1'b1 && edges < 6) begin
          @(posedge clk);
          #(period_ns * 0.2);
          edges++;
        end
      end
    join
    $display("row_ready fell at clk edge %0d after rst_n", edges);
    if (edges != expected) begin
      fail($sformatf("row_ready fell at clk edge %0d after rst_n, expected %0d", edges, expected));
    end
  endtask

  // Count csr_clk edges from the fall of csr_rst_n to the fall of a held csr_ack
  task automatic csr_reset_latency(input int expected);
    int edges;
    int waited;

    // Hold an acknowledged read with csr_req high
    @(posedge csr_clk);
    #(2.0);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = REG_CONFIG;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < 200) begin
      @(posedge csr_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      fail("no csr_ack for the held read");
      csr_req = 1'b0;
      return;
    end

    // Reset with the request still up
    #(2.0);
    csr_rst_n = 1'b0;
    edges = 0;
    while (csr_ack === 1'b1 && edges < 6) begin
      @(posedge csr_clk);
      #(2.0);
      edges++;
    end
    csr_req = 1'b0;
    #(CSR_RESET_NS);
    csr_rst_n = 1'b1;
    $display("csr_ack fell at csr_clk edge %0d after csr_rst_n", edges);
    if (edges != expected) begin
      fail($sformatf("csr_ack fell at csr_clk edge %0d after csr_rst_n, expected %0d", edges, expected));
    end
  endtask

  // Bring the completed access count to a parity
  task automatic align_parity(input int parity, input logic [15:0] address, input logic [31:0] data);
    if ((csr_done_count % 2) == parity) begin
      csr_expect(REG_CONFIG, 32'h0000_0010);
    end
    csr_write_reg(address, data);
  endtask

  // One reset of one domain at an offset into an access
  task automatic csr_reset_case(input bit core, input int parity, input int offset_ns, input real core_length_ns);
    logic [31:0] data;
    bit in_flight;

    in_flight = (offset_ns >= 0);
    if (core) begin
      // Last completed access enables, so a repeat after reset would show
      align_parity(parity, REG_CTRL, 32'h1);
      if (in_flight) begin
        background_access(1, REG_CTRL, 32'h1);
        #(real'(offset_ns) + 22.0);
      end
      pulse_core_reset(core_length_ns);
      if (in_flight) begin
        wait_background();
        if (!background_done) begin
          fail("access across rst_n not completed");
        end else if (csr_ack_time > core_reset_fall_time && csr_ack_time < core_reset_rise_time) begin
          // Accept either outcome for an acknowledge that came while the
          // core was entering reset
          csr_read_reg(REG_CTRL, data);
          if (data[31:1] != 0) begin
            fail($sformatf("CTRL read %08h", data));
          end
          if (!data[0]) begin
            csr_write_reg(REG_CTRL, 32'h1);
          end
        end else if (csr_ack_time < core_reset_fall_time) begin
          csr_expect(REG_CTRL, 32'h0);
          csr_write_reg(REG_CTRL, 32'h1);
        end else begin
          csr_expect(REG_CTRL, 32'h1);
        end
      end else begin
        csr_expect(REG_CTRL, 32'h0);
        wait_cycles(320);
        if (row_ready !== 1'b0) begin
          fail("row_ready rose after rst_n with CTRL.enable clear");
        end
        csr_write_reg(REG_CTRL, 32'h1);
      end
      wait_row_ready(2000);
      run_short_query(5, queries_done + 1);
    end else begin
      // Last completed access clears ROWS, so a repeat after reset would show
      align_parity(parity, REG_ROWS, 32'h0);
      send_row(random_row(random_key(8), 8, 0));
      send_row(random_row(random_key(8), 8, 0));
      send_row(random_row(random_key(8), 8, 0));
      wait_rows_sent(1000);
      if (in_flight) begin
        background_access((offset_ns / 20) % 2 == 1, ((offset_ns / 20) % 2 == 1) ? REG_CTRL : REG_CONFIG, 32'h1);
        #(real'(offset_ns) + 22.0);
      end
      pulse_csr_reset(CSR_RESET_NS);
      if (in_flight) begin
        wait_background();
      end
      csr_expect(REG_ROWS, 32'h3);
      csr_expect(REG_CTRL, 32'h1);
      csr_expect(REG_ROWS, 32'h3);
      send_row(random_row(random_key(8), 8, 1));
      wait_rows_sent(1000);
      wait_queries(queries_done + 1, 20000);
    end
  endtask

  // Resets of one domain against every phase of an access
  task automatic test_csr_resets();
    string place;
    for (int core = 0; core < 2; core++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = -20; offset <= 140; offset += 20) begin
          place = (offset < 0) ? "between accesses" : $sformatf("%0d ns into an access", offset);
          $display("%s reset after an %s count of accesses, %s", (core == 1) ? "Core" : "Register port",
                   (parity == 1) ? "odd" : "even", place);
          csr_reset_case(core == 1, parity, offset, CORE_RESET_NS);
        end
      end
    end

    // Repeat the core reset with a slower csr_clk, for five of its periods
    csr_period_ns = 30.0;
    wait_cycles(100);
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = -30; offset <= 180; offset += 30) begin
        place = (offset < 0) ? "between accesses" : $sformatf("%0d ns into an access", offset);
        $display("Core reset with csr_clk at 30 ns after an %s count of accesses, %s", (parity == 1) ? "odd" : "even",
                 place);
        csr_reset_case(1, parity, offset, 5.0 * csr_period_ns);
      end
    end
    csr_period_ns = 20.0;
  endtask

  // Register map, access rules and counters against traffic
  task automatic test_registers();
    logic [KEY_W-1:0] hot [$];
    logic [15:0] unmapped [8];
    unmapped = '{16'h001C, 16'h0020, 16'h0100, 16'h8000, 16'hFFFC, 16'h0001, 16'h0009, 16'h0016};
    for (int i = 0; i < 8; i++) begin
      hot.push_back(random_key(8));
    end

    // Reset values and STATUS in init
    $display("Reset values");
    pulse_core_reset(CORE_RESET_NS);
    csr_expect(REG_STATUS, 32'h0000_0100);
    csr_expect(REG_CTRL, 32'h0);
    csr_expect(REG_ROWS, 32'h0);
    csr_expect(REG_SPILLS, 32'h0);
    csr_expect(REG_GROUPS, 32'h0);
    csr_expect(REG_QUERIES, 32'h0);
    csr_expect(REG_CONFIG, 32'h0000_0010);
    wait_cycles(400);
    csr_expect(REG_STATUS, 32'h0000_0001);

    // Access rules
    $display("Access rules and unmapped addresses");
    csr_write_reg(REG_CTRL, 32'hFFFF_FFFE);
    csr_expect(REG_CTRL, 32'h0);
    csr_write_reg(REG_CTRL, 32'hFFFF_FFFF);
    csr_expect(REG_CTRL, 32'h1);
    csr_write_reg(REG_CONFIG, 32'h0);
    csr_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    csr_expect(REG_CONFIG, 32'h0000_0010);
    csr_expect(REG_STATUS, 32'h0000_0001);
    send_mixed(50, hot, 0);
    wait_rows_sent(2000);
    wait_cycles(100);
    foreach (unmapped[i]) begin
      csr_write_reg(unmapped[i], 32'h0);
      csr_expect(unmapped[i], 32'h0);
    end
    csr_expect(REG_CTRL, 32'h1);
    csr_expect(REG_ROWS, 32'd50);
    csr_expect_counter(EV_SPILLS);

    // Clear enable in mid-query
    $display("CTRL.enable cleared and set in mid-query");
    send_mixed(3000, hot, 0);
    wait_cycles(200);
    csr_write_reg(REG_CTRL, 32'h0);
    if (row_ready !== 1'b0) begin
      fail("row_ready high when the write of CTRL.enable 0 was acknowledged");
    end
    csr_expect_counter(EV_ROWS);
    wait_cycles(100);
    csr_expect(REG_STATUS, 32'h0000_0001);
    csr_expect_counter(EV_ROWS);
    for (int i = 0; i < 100; i++) begin
      @(posedge clk);
      if (row_ready !== 1'b0) begin
        fail("row_ready high with CTRL.enable clear");
        break;
      end
    end
    csr_write_reg(REG_CTRL, 32'h1);
    csr_expect(REG_STATUS, 32'h0000_0101);

    // Clear counters while they count
    $display("Counters cleared while rows and words flow");
    csr_clear_counter(EV_ROWS);
    csr_expect_counter(EV_ROWS);
    csr_clear_counter(EV_SPILLS);
    csr_expect_counter(EV_SPILLS);
    csr_expect_counter(EV_ROWS);
    wait_rows_sent(20000);
    send_mixed(100, hot, 1);
    wait_rows_sent(20000);
    wait_queries(1, 20000);
    for (int i = 0; i < 4; i++) begin
      csr_expect_counter(i);
    end

    // Clear GROUPS and QUERIES as the results leave
    $display("Counters cleared at the end of a query");
    send_mixed(400, hot, 1);
    wait_rows_sent(20000);
    while (!(out_valid === 1'b1 && out_data[1:0] == OUT_RESULT) && queries_done < 2) begin
      @(posedge clk);
    end
    csr_clear_counter(EV_GROUPS);
    csr_clear_counter(EV_QUERIES);
    wait_queries(2, 20000);
    for (int i = 0; i < 4; i++) begin
      csr_expect_counter(i);
    end

    // Phases held by out_ready
    $display("STATUS in the wait, drain and clear phases");
    out_hold_low = 1;
    for (int i = 0; i < 20; i++) begin
      send_row(make_row({$urandom, $urandom}, 4'd9, {$urandom, $urandom}, $urandom, 0));
    end
    send_row(random_row(hot[0], 8, 1));
    wait_rows_sent(2000);
    wait_cycles(100);
    csr_expect(REG_STATUS, 32'h0000_0102);
    out_hold_low = 0;
    wait_queries(3, 20000);
    out_hold_low = 1;
    send_mixed(30, hot, 0);
    for (int i = 0; i < 10; i++) begin
      send_row(random_row(random_key(8), 8, i == 9));
    end
    wait_rows_sent(2000);
    wait_cycles(300);
    csr_expect(REG_STATUS, 32'h0000_0104);
    out_hold_low = 0;
    while (!(out_valid === 1'b1 && out_ready === 1'b1 && out_data[1:0] == OUT_EOQ)) begin
      @(posedge clk);
    end
    csr_expect(REG_STATUS, 32'h0000_0105);
    wait_queries(4, 20000);
    wait_cycles(400);
    csr_expect(REG_STATUS, 32'h0000_0001);
    csr_expect(REG_QUERIES, 32'h3);
    for (int i = 0; i < 4; i++) begin
      csr_expect_counter(i);
    end
  endtask

  // Pass stream under traffic and both resets
  task automatic test_pass();
    logic [KEY_W-1:0] hot [$];
    for (int i = 0; i < 8; i++) begin
      hot.push_back(random_key(8));
    end
    pass_valid_pct = 60;
    pass_credit_pct = 50;
    $display("Pass stream with rows flowing");
    send_mixed(500, hot, 1);
    wait_rows_sent(20000);
    wait_queries(1, 20000);

    $display("Pass stream across rst_n, csr_rst_n and both");
    pulse_core_reset(CORE_RESET_NS);
    wait_cycles(50);
    pulse_csr_reset(CSR_RESET_NS);
    wait_cycles(50);
    fork
      pulse_core_reset(CORE_RESET_NS);
      pulse_csr_reset(CSR_RESET_NS);
    join
    pass_valid_pct = 100;
    pass_credit_pct = 100;
    wait_cycles(100);
    pass_valid_pct = 0;
    pass_credit_pct = 0;
    wait_cycles(20);
    pass_valid_pct = 50;
    pass_credit_pct = 50;
    csr_write_reg(REG_CTRL, 32'h1);
    wait_row_ready(2000);
    send_mixed(100, hot, 1);
    wait_rows_sent(20000);
    wait_queries(2, 20000);
  endtask

  // Several queries back to back
  task automatic test_queries();
    logic [KEY_W-1:0] hot [$];
    $display("Five queries back to back");
    for (int query = 0; query < 3; query++) begin
      hot.delete();
      for (int i = 0; i < 12; i++) begin
        hot.push_back(random_key(8));
      end
      send_mixed(300 + 100 * query, hot, 1);
    end
    send_eviction_burst(4);
    send_row(random_row(random_key(2), 2, 1));
    wait_rows_sent(40000);
    wait_queries(5, 40000);

    $display("One-row queries");
    send_row(make_row({$urandom, $urandom}, 4'd11, {$urandom, $urandom}, $urandom, 1));
    send_row(random_row(random_key(0), 0, 1));
    wait_rows_sent(40000);
    wait_queries(7, 40000);
  endtask
