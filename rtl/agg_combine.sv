// Combining buffer

module agg_combine
  import gbe_pkg::*;
#(
  parameter int DEPTH = COMBINE_DEPTH,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int QUEUE_COUNT_W = $clog2(DEPTH + 2)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     row_load,
  input  logic                     key_load,
  input  logic [CODE_W-1:0]        load_code,
  input  logic [KEY_W-1:0]         load_key,
  input  logic [LEN_W-1:0]         load_length,
  input  logic [MEAS_A_W-1:0]      load_measure_a,
  input  logic [MEAS_B_W-1:0]      load_measure_b,
  output logic                     accept_ready,

  input  logic                     flush_start,

  input  logic [QUEUE_COUNT_W-1:0] queue_count,
  output logic                     evict_push,
  output logic                     evict_drain,
  output logic [CODE_W-1:0]        evict_code,
  output logic [ACC_W-1:0]         evict_payload,

  output logic                     busy
);

  // Buffer entries
  logic [CODE_W-1:0]  entry_code    [DEPTH];
  logic [DEPTH-1:0]   entry_valid;
  logic [INDEX_W-1:0] entry_age     [DEPTH];
  logic [ACC_W-1:0]   entry_partial [DEPTH];

  // Stage 1
  logic                s1_valid;
  logic                s1_key;
  logic [CODE_W-1:0]   s1_code;
  logic [MEAS_A_W-1:0] s1_measure_a;
  logic [MEAS_B_W-1:0] s1_measure_b;

  // Stage 2
  logic                s2_valid;
  logic                s2_update;
  logic                s2_key;
  logic                s2_walk;
  logic [INDEX_W-1:0]  s2_index;
  logic                s2_new;
  logic                s2_victim_valid;
  logic [CODE_W-1:0]   s2_code;
  logic [MEAS_A_W-1:0] s2_measure_a;
  logic [MEAS_B_W-1:0] s2_measure_b;

  // Stage 3
  logic                s3_valid;
  logic [INDEX_W-1:0]  s3_index;
  logic                s3_forward;
  logic [ACC_W-1:0]    s3_operand;
  logic [MEAS_A_W-1:0] s3_measure_a;
  logic [MEAS_B_W-1:0] s3_measure_b;
  logic [ACC_W-1:0]    last_result;

  // Flush walk
  logic                walk_pending;
  logic                walk_active;
  logic [INDEX_W-1:0]  walk_index;
  logic                walk_go;

  logic [DEPTH-1:0]    hit_vector;
  logic [DEPTH-1:0]    lru_vector;
  logic [DEPTH-1:0]    chosen_vector;
  logic [DEPTH-1:0]    victim_vector;
  logic                hit;
  logic [INDEX_W-1:0]  hit_age;
  logic [INDEX_W-1:0]  chosen_age;
  logic [INDEX_W-1:0]  chosen_index;
  logic                victim_valid;
  logic [CODE_W-1:0]   victim_code;
  logic                s1_update;

  logic [ACC_W-1:0]    selected_partial;
  logic [ACC_W-1:0]    s3_base;
  logic [ACC_W-1:0]    s3_result;

  logic [DEPTH-1:0]    code_write;
  logic [DEPTH-1:0]    code_clk;
  logic [DEPTH-1:0]    partial_write;
  logic [DEPTH-1:0]    partial_clk;
  logic                s1_clk;
  logic                s2_clk;
  logic                s3_clk;
  logic                result_clk;

  localparam logic [INDEX_W-1:0] OLDEST = INDEX_W'(DEPTH - 1);

  // Add one row into a partial
  function automatic logic [ACC_W-1:0] add_row(
    input logic [ACC_W-1:0]    partial,
    input logic [MEAS_A_W-1:0] measure_a,
    input logic [MEAS_B_W-1:0] measure_b
  );
    logic [COUNT_W-1:0] count;
    logic [SUM_W-1:0]   sum;
    logic [MAX_W-1:0]   maximum;
    count = partial[COUNT_W-1:0];
    sum = partial[COUNT_W +: SUM_W];
    maximum = partial[COUNT_W+SUM_W +: MAX_W];
    if (count != '1) begin
      count = count + 1'b1;
    end
    sum = sum + measure_a;
    if ($signed(measure_b) > $signed(maximum)) begin
      maximum = measure_b;
    end
    return {maximum, sum, count};
  endfunction

  // Compare with every entry
  always_comb begin
    hit_age = '0;
    for (int i = 0; i < DEPTH; i++) begin
      hit_vector[i] = entry_valid[i] && (entry_code[i] == s1_code);
      lru_vector[i] = (entry_age[i] == OLDEST);
      if (hit_vector[i]) begin
        hit_age = hit_age | entry_age[i];
      end
    end
    hit = |hit_vector;
    chosen_vector = hit ? hit_vector : lru_vector;
    chosen_age = hit ? hit_age : OLDEST;
  end

  // Encode the chosen entry
  always_comb begin
    chosen_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (chosen_vector[i]) begin
        chosen_index = chosen_index | INDEX_W'(i);
      end
    end
  end

  // Pick the victim, or the walked entry during a flush
  always_comb begin
    victim_valid = 1'b0;
    victim_code = '0;
    for (int i = 0; i < DEPTH; i++) begin
      victim_vector[i] = walk_active ? (walk_index == INDEX_W'(i)) : lru_vector[i];
      if (victim_vector[i]) begin
        victim_valid = victim_valid | entry_valid[i];
        victim_code = victim_code | entry_code[i];
      end
    end
  end

  assign s1_update = s1_valid && !s1_key;

  // Walk only with no row ahead and room in the queue
  assign walk_go = walk_active && !s1_valid && !(s2_valid && !s2_walk)
                   && ({1'b0, queue_count} + (QUEUE_COUNT_W+1)'(s2_valid) <= (QUEUE_COUNT_W+1)'(DEPTH));

  // Allocate, age and invalidate entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_age[i] <= INDEX_W'(i);
      end
    end else if (s1_update) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (chosen_vector[i]) begin
          entry_age[i] <= '0;
        end else if (entry_age[i] < chosen_age) begin
          entry_age[i] <= entry_age[i] + 1'b1;
        end
      end
      if (!hit) begin
        entry_valid <= entry_valid | lru_vector;
      end
    end else if (walk_go) begin
      entry_valid <= entry_valid & ~victim_vector;
    end
  end

  // Write the new code in the allocation cycle, so the next row already
  // matches it and a row of the victim's group misses.
  assign code_write = (s1_update && !hit) ? lru_vector : '0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_code
    clock_gate u_gate (
      .clk         (clk),
      .enable      (code_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (code_clk[entry])
    );

    logic [CODE_W-1:0] stored;

    always_ff @(posedge code_clk[entry]) begin
      stored <= s1_code;
    end

    assign entry_code[entry] = stored;
  end

  // Stage 1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= row_load || key_load;
    end
  end

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (row_load || key_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  // Carry a key word's key and length in the measure fields
  always_ff @(posedge s1_clk) begin
    s1_key <= key_load;
    s1_code <= load_code;
    s1_measure_a <= key_load ? load_key : load_measure_a;
    s1_measure_b <= key_load ? MEAS_B_W'(load_length) : load_measure_b;
  end

  // Stage 2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid || walk_go;
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid || walk_go),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // A walk step takes stage 2 only while stage 1 is empty
  always_ff @(posedge s2_clk) begin
    s2_update <= s1_valid && !s1_key;
    s2_key <= s1_valid && s1_key;
    s2_walk <= !s1_valid;
    s2_index <= s1_valid ? chosen_index : walk_index;
    s2_new <= s1_valid && !hit;
    s2_victim_valid <= s1_valid ? (s1_update && !hit && victim_valid) : victim_valid;
    s2_code <= (s1_valid && s1_key) ? s1_code : victim_code;
    s2_measure_a <= s1_measure_a;
    s2_measure_b <= s1_measure_b;
  end

  // Read the partial and hand the victim over. The victim is the oldest
  // entry and the row in stage 3 used the newest, so its partial is current.
  assign selected_partial = entry_partial[s2_index];

  assign evict_push = s2_valid && (s2_key || s2_victim_valid);
  assign evict_drain = s2_key;
  assign evict_code = s2_code;
  assign evict_payload = s2_key ? ACC_W'({s2_measure_b[LEN_W-1:0], s2_measure_a}) : selected_partial;

  // Stage 3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && s2_update;
    end
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid && s2_update),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  // Forward the previous result when it went to the same entry, so that
  // the loop through stage 3 is one add and one select. A new entry starts
  // from the empty value and never forwards.
  always_ff @(posedge s3_clk) begin
    s3_index <= s2_index;
    s3_forward <= s3_valid && (s3_index == s2_index) && !s2_new;
    s3_operand <= s2_new ? ACC_EMPTY : selected_partial;
    s3_measure_a <= s2_measure_a;
    s3_measure_b <= s2_measure_b;
  end

  // Add and write back
  assign s3_base = s3_forward ? last_result : s3_operand;
  assign s3_result = add_row(s3_base, s3_measure_a, s3_measure_b);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    last_result <= s3_result;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_partial
    assign partial_write[entry] = s3_valid && (s3_index == INDEX_W'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (partial_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (partial_clk[entry])
    );

    logic [ACC_W-1:0] stored;

    always_ff @(posedge partial_clk[entry]) begin
      stored <= s3_result;
    end

    assign entry_partial[entry] = stored;
  end

  // Flush walk over every entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_pending <= 1'b0;
      walk_active <= 1'b0;
      walk_index <= '0;
    end else begin
      if (flush_start) begin
        walk_pending <= 1'b1;
      end else if (walk_pending && !walk_active) begin
        walk_pending <= 1'b0;
      end
      if (walk_pending && !walk_active) begin
        walk_active <= 1'b1;
        walk_index <= '0;
      end else if (walk_go) begin
        walk_index <= walk_index + 1'b1;
        if (walk_index == OLDEST) begin
          walk_active <= 1'b0;
        end
      end
    end
  end

  // Admit a word only when every word ahead can still push a victim
  assign accept_ready = ({1'b0, queue_count} + (QUEUE_COUNT_W+1)'(s1_valid) + (QUEUE_COUNT_W+1)'(s2_valid)
                         <= (QUEUE_COUNT_W+1)'(DEPTH));

  assign busy = s1_valid || s2_valid || s3_valid || walk_pending || walk_active;

endmodule
