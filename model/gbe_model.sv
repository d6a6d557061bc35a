// Group-by reference model

package gbe_model_pkg;

  import gbe_pkg::*;

  typedef logic [OUT_W-1:0] word_t;

  // Key cache of the final revision
  localparam int CACHE_SIZE = 8;
  localparam logic [15:0] CACHE_CTRL_ADDRESS = 16'h001C;
  localparam logic [15:0] CACHE_HITS_ADDRESS = 16'h0020;

  // Outcome of one row
  typedef struct {
    bit spill;
    bit [1:0] reason;
    bit [2:0] level;
    bit [BANK_W-1:0] bank;
    bit [CODE_W-1:0] code;
    bit [BUCKET_W-1:0] path_bucket [LEVELS];
    bit path_way [LEVELS];
    word_t spill_word;
  } outcome_t;

  // Word builders
  function automatic word_t result_word(input logic [KEY_W-1:0] key, input logic [LEN_W-1:0] length,
                                        input logic [CODE_W-1:0] code, input logic [COUNT_W-1:0] count,
                                        input logic [SUM_W-1:0] sum, input logic [MAX_W-1:0] max_b);
    word_t word;
    word = '0;
    word[1:0] = OUT_RESULT;
    word[65:2] = key;
    word[69:66] = length;
    word[80:70] = code;
    word[112:81] = count;
    word[176:113] = sum;
    word[208:177] = max_b;
    return word;
  endfunction

  function automatic word_t spill_word(input logic [KEY_W-1:0] key, input logic [LEN_W-1:0] length,
                                       input logic [MEAS_A_W-1:0] measure_a, input logic [MEAS_B_W-1:0] measure_b,
                                       input logic [1:0] reason, input logic [2:0] level);
    word_t word;
    word = '0;
    word[1:0] = OUT_SPILL;
    word[65:2] = key;
    word[69:66] = length;
    word[133:70] = measure_a;
    word[165:134] = measure_b;
    word[167:166] = reason;
    word[170:168] = level;
    return word;
  endfunction

  function automatic word_t end_word(input int unsigned rows, input int unsigned spills, input int unsigned groups);
    word_t word;
    word = '0;
    word[1:0] = OUT_EOQ;
    word[33:2] = rows;
    word[65:34] = spills;
    word[97:66] = groups;
    return word;
  endfunction

  // Row builder
  function automatic logic [ROW_W-1:0] make_row(input logic [KEY_W-1:0] key, input logic [LEN_W-1:0] length,
                                                input logic [MEAS_A_W-1:0] measure_a, input logic [MEAS_B_W-1:0] measure_b,
                                                input bit last, input logic [26:0] reserved = '0);
    logic [ROW_W-1:0] row;
    row = '0;
    row[63:0] = key;
    row[67:64] = length;
    row[131:68] = measure_a;
    row[163:132] = measure_b;
    row[164] = last;
    row[191:165] = reserved;
    return row;
  endfunction

  // Text form of a word, used as a set key
  function automatic string word_text(input word_t word);
    return $sformatf("%064h", word);
  endfunction

  // Expected words of one query
  class gbe_query;
    int number;
    bit closed;
    int unsigned rows;
    int unsigned spills;
    int unsigned groups;
    int unsigned level_spills [LEVELS+1];
    int unsigned cache_hits;
    int pending_spills [string];
    int pending_spill_count;
    int pending_results [string];
    int pending_result_count;
    word_t eoq;

    function new(input int query_number);
      number = query_number;
      closed = 0;
      rows = 0;
      spills = 0;
      groups = 0;
      cache_hits = 0;
      for (int level = 0; level <= LEVELS; level++) begin
        level_spills[level] = 0;
      end
      pending_spill_count = 0;
      pending_result_count = 0;
      eoq = '0;
    endfunction

    function void add_spill(input word_t word);
      string text;
      text = word_text(word);
      if (pending_spills.exists(text)) begin
        pending_spills[text] = pending_spills[text] + 1;
      end else begin
        pending_spills[text] = 1;
      end
      pending_spill_count++;
    endfunction

    function void add_result(input word_t word);
      string text;
      text = word_text(word);
      if (pending_results.exists(text)) begin
        pending_results[text] = pending_results[text] + 1;
      end else begin
        pending_results[text] = 1;
      end
      pending_result_count++;
    endfunction

    // Take a word off its pending set, or return 0 for an unexpected word
    function bit take(input word_t word);
      string text;
      text = word_text(word);
      if (word[1:0] == OUT_SPILL) begin
        if (!pending_spills.exists(text)) begin
          return 0;
        end
        pending_spills[text] = pending_spills[text] - 1;
        if (pending_spills[text] == 0) begin
          pending_spills.delete(text);
        end
        pending_spill_count--;
        return 1;
      end
      if (word[1:0] == OUT_RESULT) begin
        if (!closed || !pending_results.exists(text)) begin
          return 0;
        end
        pending_results[text] = pending_results[text] - 1;
        if (pending_results[text] == 0) begin
          pending_results.delete(text);
        end
        pending_result_count--;
        return 1;
      end
      return 0;
    endfunction
  endclass

  // Tries, accumulators and query bookkeeping
  class gbe_model;
    bit entry_valid [BANKS][LEVELS][256][2];
    bit [NODE_W-1:0] entry_parent [BANKS][LEVELS][256][2];
    bit [CHUNK_W-1:0] entry_chunk [BANKS][LEVELS][256][2];

    bit group_valid [1 << CODE_W];
    bit [KEY_W-1:0] group_key [1 << CODE_W];
    bit [LEN_W-1:0] group_length [1 << CODE_W];
    bit [COUNT_W-1:0] group_count [1 << CODE_W];
    bit [SUM_W-1:0] group_sum [1 << CODE_W];
    bit [MAX_W-1:0] group_max [1 << CODE_W];

    int query_count;
    gbe_query current;

    // Shadow key cache, used only with the plusarg +key_cache
    bit key_cache;
    bit cache_enable;
    bit cache_valid [CACHE_SIZE];
    bit [KEY_W-1:0] cache_key [CACHE_SIZE];
    bit [LEN_W-1:0] cache_length [CACHE_SIZE];
    int cache_pointer;
    longint cache_hits;
    longint cache_bound;

    function new();
      key_cache = $test$plusargs("key_cache");
      query_count = 0;
      clear_state();
      reset_cache();
      current = new(query_count);
    endfunction

    // Empty the shadow cache
    function void flush_cache();
      for (int entry = 0; entry < CACHE_SIZE; entry++) begin
        cache_valid[entry] = 0;
      end
      cache_pointer = 0;
    endfunction

    // Cache state after a core reset
    function void reset_cache();
      flush_cache();
      cache_enable = 1;
      cache_hits = 0;
      cache_bound = 0;
    endfunction

    // Look a row up, or fill it when its key is not held
    function void cache_row(input logic [KEY_W-1:0] masked, input logic [LEN_W-1:0] length);
      for (int entry = 0; entry < CACHE_SIZE; entry++) begin
        if (cache_valid[entry] && cache_key[entry] == masked && cache_length[entry] == length) begin
          if (cache_enable) begin
            cache_hits++;
            current.cache_hits++;
          end
          return;
        end
      end
      cache_valid[cache_pointer] = 1;
      cache_key[cache_pointer] = masked;
      cache_length[cache_pointer] = length;
      cache_pointer = (cache_pointer + 1) % CACHE_SIZE;
    endfunction

    // Effect of a CACHE_CTRL write
    function void write_cache_ctrl(input logic [31:0] data);
      cache_enable = data[0];
      if (data[1]) begin
        flush_cache();
      end
    endfunction

    // CONFIG as the revision reads it
    function logic [31:0] config_value();
      return {16'd0, key_cache ? 8'd1 : 8'd0, 8'(COMBINE_DEPTH)};
    endfunction

    // Whether the revision maps an address
    function bit mapped(input logic [15:0] address);
      if (address inside {REG_CTRL, REG_STATUS, REG_ROWS, REG_SPILLS, REG_GROUPS, REG_QUERIES, REG_CONFIG}) begin
        return 1;
      end
      return key_cache && (address == CACHE_CTRL_ADDRESS || address == CACHE_HITS_ADDRESS);
    endfunction

    // Clear tries and accumulators
    function void clear_state();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int level = 0; level < LEVELS; level++) begin
          for (int bucket = 0; bucket < 256; bucket++) begin
            for (int way = 0; way < 2; way++) begin
              entry_valid[bank][level][bucket][way] = 0;
              entry_parent[bank][level][bucket][way] = '0;
              entry_chunk[bank][level][bucket][way] = '0;
            end
          end
        end
      end
      for (int code = 0; code < (1 << CODE_W); code++) begin
        group_valid[code] = 0;
      end
    endfunction

    // Drop everything, as a core reset does
    function void reset();
      clear_state();
      reset_cache();
      query_count++;
      current = new(query_count);
    endfunction

    // Walk the trie for one row, writing entries only when asked
    function outcome_t walk(input logic [KEY_W-1:0] key, input logic [LEN_W-1:0] length, input bit write);
      outcome_t outcome;
      logic [KEY_W-1:0] masked;
      logic [NODE_W-1:0] parent;
      logic [CHUNK_W-1:0] chunk;
      logic [BUCKET_W-1:0] bucket;
      bit inserting;
      int way;
      bit [BANK_W-1:0] bank;

      outcome.spill = 0;
      outcome.reason = 0;
      outcome.level = 0;
      outcome.code = '0;
      outcome.bank = '0;
      for (int level = 0; level < LEVELS; level++) begin
        outcome.path_bucket[level] = '0;
        outcome.path_way[level] = 0;
      end

      // Lengths above 8 never touch the trie
      if (length > 8) begin
        outcome.spill = 1;
        outcome.reason = SPILL_LENGTH;
        outcome.level = 0;
        return outcome;
      end

      masked = mask_key(key, length);
      bank = bank_hash(masked, length);
      outcome.bank = bank;
      parent = NODE_W'(length);
      inserting = 0;
      for (int level = 0; level < LEVELS; level++) begin
        chunk = masked[level*CHUNK_W +: CHUNK_W];
        bucket = level_hash(level + 1, parent, chunk);
        way = -1;

        // Compare both ways until the walk leaves the stored path
        if (!inserting) begin
          for (int w = 0; w < 2; w++) begin
            if (way < 0 && entry_valid[bank][level][bucket][w] &&
                entry_parent[bank][level][bucket][w] == parent &&
                entry_chunk[bank][level][bucket][w] == chunk) begin
              way = w;
            end
          end
        end

        // Take the lowest free way on a miss
        if (way < 0) begin
          for (int w = 0; w < 2; w++) begin
            if (way < 0 && !entry_valid[bank][level][bucket][w]) begin
              way = w;
            end
          end
          if (way < 0) begin
            outcome.spill = 1;
            outcome.reason = SPILL_FULL;
            outcome.level = 3'(level + 1);
            return outcome;
          end
          inserting = 1;
          if (write) begin
            entry_valid[bank][level][bucket][way] = 1;
            entry_parent[bank][level][bucket][way] = parent;
            entry_chunk[bank][level][bucket][way] = chunk;
          end
        end

        outcome.path_bucket[level] = bucket;
        outcome.path_way[level] = way[0];
        parent = {bucket, way[0]};
      end
      outcome.code = {bank, parent};
      return outcome;
    endfunction

    // Process one accepted row
    function outcome_t add_row(input logic [ROW_W-1:0] row);
      outcome_t outcome;
      logic [KEY_W-1:0] key;
      logic [LEN_W-1:0] length;
      logic [MEAS_A_W-1:0] measure_a;
      logic [MEAS_B_W-1:0] measure_b;
      logic [KEY_W-1:0] shown_key;
      int code;

      key = row[63:0];
      length = row[67:64];
      measure_a = row[131:68];
      measure_b = row[163:132];
      outcome = walk(key, length, 1);
      current.rows++;

      if (outcome.spill) begin
        shown_key = (length > 8) ? key : mask_key(key, length);
        outcome.spill_word = spill_word(shown_key, length, measure_a, measure_b, outcome.reason, outcome.level);
        current.spills++;
        current.level_spills[outcome.level]++;
        current.add_spill(outcome.spill_word);
      end else begin
        code = int'(outcome.code);
        if (!group_valid[code]) begin
          group_valid[code] = 1;
          group_key[code] = mask_key(key, length);
          group_length[code] = length;
          group_count[code] = '0;
          group_sum[code] = '0;
          group_max[code] = MAX_EMPTY;
        end else begin
          cache_bound++;
        end
        if (group_count[code] != '1) begin
          group_count[code] = group_count[code] + 1'b1;
        end
        group_sum[code] = group_sum[code] + measure_a;
        if ($signed(measure_b) > $signed(group_max[code])) begin
          group_max[code] = measure_b;
        end
        if (key_cache) begin
          cache_row(mask_key(key, length), length);
        end
      end

      if (row[164]) begin
        close_query();
      end
      return outcome;
    endfunction

    // Turn the groups into expected results and start the next query
    function void close_query();
      for (int code = 0; code < (1 << CODE_W); code++) begin
        if (group_valid[code]) begin
          current.add_result(result_word(group_key[code], group_length[code], CODE_W'(code),
                                         group_count[code], group_sum[code], group_max[code]));
          current.groups++;
        end
      end
      current.eoq = end_word(current.rows, current.spills, current.groups);
      current.closed = 1;
      clear_state();
      flush_cache();
      query_count++;
      current = new(query_count);
    endfunction
  endclass

endpackage
