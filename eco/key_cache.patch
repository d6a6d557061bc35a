Final revision of Songkhla-GBE: the key cache

This patch turns the base sources into the final revision. It adds the
eight-entry key cache with its hit queue (rtl/top_key_cache.sv, instance
u_key_cache), the hit queue as the merge's fifth source with the hit
arrival register, hit words joining merge stage 2 and the fill tap at its
output, CACHE_CTRL and CACHE_HITS in the register core, revision 1 in
CONFIG, and the testbench's cache runs (tb/gbe_tb_cache_tests.svh) with
the run list of the final revision. The Makefile applies it with patch -p1
to a copy of rtl, tb, model, designs and design.json.

diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-27 07:59:44.556664909 +0000
+++ b/design.json	2026-12-27 07:59:44.568391797 +0000
@@ -22,6 +22,7 @@
     "rtl/top_csr_counter.sv",
     "rtl/top_csr_front.sv",
     "rtl/top_ingress.sv",
+    "rtl/top_key_cache.sv",
     "rtl/top_merge_stage.sv",
     "rtl/top_output.sv",
     "rtl/top_pass_stage.sv",
@@ -71,18 +72,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=rotating",
-      "+test=single_hot",
-      "+test=back_to_back",
-      "+test=spills",
-      "+test=drain_full",
-      "+test=backpressure",
-      "+test=resets",
-      "+test=csr_resets",
-      "+test=registers",
-      "+test=pass",
-      "+test=queries"
+      "+test=workload +key_cache",
+      "+test=rotating +key_cache",
+      "+test=single_hot,cache_race +key_cache",
+      "+test=back_to_back +key_cache",
+      "+test=spills,cache_registers +key_cache",
+      "+test=drain_full +key_cache",
+      "+test=backpressure,cache_hits +key_cache",
+      "+test=resets,cache_resets +key_cache",
+      "+test=csr_resets +key_cache",
+      "+test=registers +key_cache",
+      "+test=pass,cache_flush +key_cache",
+      "+test=queries +key_cache"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/rtl/gbe_pkg.sv b/rtl/gbe_pkg.sv
--- a/rtl/gbe_pkg.sv	2026-12-27 07:59:44.553482409 +0000
+++ b/rtl/gbe_pkg.sv	2026-12-27 07:59:44.568739719 +0000
@@ -34,6 +34,12 @@
   localparam int AGG_IN_DEPTH = 12;
   localparam int OUT_STAGE_DEPTH = 6;
 
+  // Key cache and its hit queue, which holds a hit for the 11 cycles from
+  // its push to its pop
+  localparam int CACHE_ENTRIES = 8;
+  localparam int HIT_DEPTH = 13;
+  localparam int HIT_ANNOUNCE_DELAY = 6;
+
   // Scan chains per level
   localparam int BANK_CHAINS = 8;
   localparam int AGG_CHAINS = 20;
@@ -70,7 +76,9 @@
   localparam logic [15:0] REG_GROUPS = 16'h0010;
   localparam logic [15:0] REG_QUERIES = 16'h0014;
   localparam logic [15:0] REG_CONFIG = 16'h0018;
-  localparam logic [7:0] REVISION = 8'd0;
+  localparam logic [15:0] REG_CACHE_CTRL = 16'h001C;
+  localparam logic [15:0] REG_CACHE_HITS = 16'h0020;
+  localparam logic [7:0] REVISION = 8'd1;
 
   // Query phases
   localparam logic [2:0] PHASE_INIT = 3'd0;
diff -ruN a/rtl/gbe_top.sv b/rtl/gbe_top.sv
--- a/rtl/gbe_top.sv	2026-12-27 07:59:44.553642189 +0000
+++ b/rtl/gbe_top.sv	2026-12-27 07:59:44.569145100 +0000
@@ -69,6 +69,30 @@
   logic [1:0]          ret_reason [BANKS];
   logic [2:0]          ret_level [BANKS];
 
+  // Key cache, hit queue and fill tap
+  logic                cache_enable;
+  logic                cache_flush;
+  logic                hit_event;
+  logic [KEY_W-1:0]    lookup_key;
+  logic [LEN_W-1:0]    lookup_length;
+  logic                lookup_hit;
+  logic [CODE_W-1:0]   lookup_code;
+  logic                hit_room;
+  logic                hit_push;
+  logic [CODE_W-1:0]   hit_push_code;
+  logic [MEAS_A_W-1:0] hit_push_measure_a;
+  logic [MEAS_B_W-1:0] hit_push_measure_b;
+  logic                hit_avail;
+  logic                hit_grant;
+  logic                hit_valid;
+  logic [CODE_W-1:0]   hit_code;
+  logic [MEAS_A_W-1:0] hit_measure_a;
+  logic [MEAS_B_W-1:0] hit_measure_b;
+  logic                fill_valid;
+  logic [KEY_W-1:0]    fill_key;
+  logic [LEN_W-1:0]    fill_length;
+  logic [CODE_W-1:0]   fill_code;
+
   // Aggregator
   logic                agg_in_valid;
   logic [1:0]          agg_in_kind;
@@ -147,7 +171,46 @@
     .bank_key       (bank_in_key),
     .bank_length    (bank_in_length),
     .bank_measure_a (bank_in_measure_a),
-    .bank_measure_b (bank_in_measure_b)
+    .bank_measure_b (bank_in_measure_b),
+    .lookup_key     (lookup_key),
+    .lookup_length  (lookup_length),
+    .lookup_hit     (lookup_hit),
+    .lookup_code    (lookup_code),
+    .hit_room       (hit_room),
+    .hit_push       (hit_push),
+    .hit_code       (hit_push_code),
+    .hit_measure_a  (hit_push_measure_a),
+    .hit_measure_b  (hit_push_measure_b)
+  );
+
+  top_key_cache u_key_cache (
+    .clk            (clk),
+    .rst_n          (west_reset_n),
+    .scan_en        (scan_en),
+    .phase          (phase),
+    .cache_enable   (cache_enable),
+    .flush_command  (cache_flush),
+    .lookup_valid   (row_taken),
+    .lookup_key     (lookup_key),
+    .lookup_length  (lookup_length),
+    .lookup_hit     (lookup_hit),
+    .lookup_code    (lookup_code),
+    .hit_event      (hit_event),
+    .fill_valid     (fill_valid),
+    .fill_key       (fill_key),
+    .fill_length    (fill_length),
+    .fill_code      (fill_code),
+    .push           (hit_push),
+    .push_code      (hit_push_code),
+    .push_measure_a (hit_push_measure_a),
+    .push_measure_b (hit_push_measure_b),
+    .hit_room       (hit_room),
+    .hit_avail      (hit_avail),
+    .hit_grant      (hit_grant),
+    .hit_valid      (hit_valid),
+    .hit_code       (hit_code),
+    .hit_measure_a  (hit_measure_a),
+    .hit_measure_b  (hit_measure_b)
   );
 
   top_query u_query (
@@ -299,6 +362,16 @@
     .ret_measure_b       (ret_measure_b),
     .ret_reason          (ret_reason),
     .ret_level           (ret_level),
+    .hit_avail           (hit_avail),
+    .hit_grant           (hit_grant),
+    .hit_valid           (hit_valid),
+    .hit_code            (hit_code),
+    .hit_measure_a       (hit_measure_a),
+    .hit_measure_b       (hit_measure_b),
+    .fill_valid          (fill_valid),
+    .fill_key            (fill_key),
+    .fill_length         (fill_length),
+    .fill_code           (fill_code),
     .aggregator_credit   (agg_in_credit),
     .aggregator_credit_q (agg_credit_taken),
     .in_valid            (agg_in_valid),
@@ -392,7 +465,10 @@
     .spill_event        (spill_sent),
     .result_event       (result_sent),
     .end_event          (end_sent),
-    .enable_next        (enable_next)
+    .hit_event          (hit_event),
+    .enable_next        (enable_next),
+    .cache_enable       (cache_enable),
+    .cache_flush        (cache_flush)
   );
 
   // Pass stream, stage 1 south and stage 2 north
diff -ruN a/rtl/top_csr_core.sv b/rtl/top_csr_core.sv
--- a/rtl/top_csr_core.sv	2026-12-27 07:59:44.554242304 +0000
+++ b/rtl/top_csr_core.sv	2026-12-27 07:59:44.569487933 +0000
@@ -20,7 +20,10 @@
   input  logic        spill_event,
   input  logic        result_event,
   input  logic        end_event,
-  output logic        enable_next
+  input  logic        hit_event,
+  output logic        enable_next,
+  output logic        cache_enable,
+  output logic        cache_flush
 );
 
   localparam int ACK_CLEAR_DELAY = 4;
@@ -36,6 +39,8 @@
   logic [31:0] spills;
   logic [31:0] groups;
   logic [31:0] queries;
+  logic [31:0] cache_hits;
+  logic        cache_write;
   logic [31:0] read_value;
   logic [7:0]  revision_low;
   logic [7:0]  revision_high;
@@ -95,6 +100,22 @@
     end
   end
 
+  // Cache control register. Every write sets enable from bit 0, and bit 1
+  // flushes at the end of the next cycle.
+  assign cache_write = write_access && (held_addr == REG_CACHE_CTRL);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cache_enable <= 1'b1;
+      cache_flush <= 1'b0;
+    end else begin
+      if (cache_write) begin
+        cache_enable <= held_wdata[0];
+      end
+      cache_flush <= cache_write && held_wdata[1];
+    end
+  end
+
   // Event counters, write to clear
   top_csr_counter u_rows (
     .clk   (clk),
@@ -128,6 +149,14 @@
     .value (queries)
   );
 
+  top_csr_counter u_cache_hits (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .clear (write_access && held_addr == REG_CACHE_HITS),
+    .event_pulse (hit_event),
+    .value (cache_hits)
+  );
+
   // Revision field of CONFIG. Each bit has a tie cell of each value side by
   // side, and the one that REVISION names drives the read select, so that a
   // later revision is set by a change of metal and vias alone
@@ -152,6 +181,8 @@
       REG_GROUPS: read_value = groups;
       REG_QUERIES: read_value = queries;
       REG_CONFIG: read_value = {16'd0, revision, 8'(COMBINE_DEPTH)};
+      REG_CACHE_CTRL: read_value = {31'd0, cache_enable};
+      REG_CACHE_HITS: read_value = cache_hits;
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/top_ingress.sv b/rtl/top_ingress.sv
--- a/rtl/top_ingress.sv	2026-12-27 07:59:44.554389170 +0000
+++ b/rtl/top_ingress.sv	2026-12-27 07:59:44.569825897 +0000
@@ -17,12 +17,22 @@
   output logic [KEY_W-1:0]     bank_key,
   output logic [LEN_W-1:0]     bank_length,
   output logic [MEAS_A_W-1:0]  bank_measure_a,
-  output logic [MEAS_B_W-1:0]  bank_measure_b
+  output logic [MEAS_B_W-1:0]  bank_measure_b,
+  output logic [KEY_W-1:0]     lookup_key,
+  output logic [LEN_W-1:0]     lookup_length,
+  input  logic                 lookup_hit,
+  input  logic [CODE_W-1:0]    lookup_code,
+  input  logic                 hit_room,
+  output logic                 hit_push,
+  output logic [CODE_W-1:0]    hit_code,
+  output logic [MEAS_A_W-1:0]  hit_measure_a,
+  output logic [MEAS_B_W-1:0]  hit_measure_b
 );
 
   localparam int LAST_BIT = KEY_W + LEN_W + MEAS_A_W + MEAS_B_W;
   localparam int ROW_USED_W = LAST_BIT + 1;
-  localparam int SLOT_W = BANKS + KEY_W + LEN_W + MEAS_A_W + MEAS_B_W;
+  localparam int ROW_PART_W = KEY_W + LEN_W + MEAS_A_W + MEAS_B_W;
+  localparam int SLOT_W = 1 + CODE_W + BANKS + ROW_PART_W;
   localparam int BUFFER_DEPTH = 3;
   localparam int FILL_W = $clog2(BUFFER_DEPTH + 1);
   localparam int CREDIT_W = $clog2(BANK_IN_DEPTH + 1);
@@ -38,10 +48,12 @@
   logic [SLOT_W-1:0]     head;
   logic                  empty;
   logic [FILL_W-1:0]     count;
+  logic                  head_hit;
   logic [BANKS-1:0]      head_select;
   logic [BANKS-1:0]      credit_returned;
   logic [BANKS-1:0]      has_credit;
   logic                  dispatch;
+  logic                  bank_dispatch;
   logic [FILL_W:0]       pending;
   logic [FILL_W:0]       held_next;
   logic                  last_now;
@@ -74,7 +86,10 @@
     bank_select[bank] = 1'b1;
   end
 
-  assign entry = {bank_select, captured[LAST_BIT-1:KEY_W], masked_key};
+  // Look the row up in the key cache in the capture cycle
+  assign lookup_key = masked_key;
+  assign lookup_length = captured_length;
+  assign entry = {lookup_hit, lookup_code, bank_select, captured[LAST_BIT-1:KEY_W], masked_key};
 
   // Buffer rows ahead of dispatch
   flop_fifo #(
@@ -92,24 +107,32 @@
     .count     (count)
   );
 
-  // Dispatch the head while its bank has credit
-  assign head_select = head[SLOT_W-1 -: BANKS];
-  assign dispatch = !empty && ((head_select & has_credit) != '0);
+  // Dispatch a hit into the hit queue while it has room, and a miss to its
+  // bank while the bank has credit
+  assign head_hit = head[SLOT_W-1];
+  assign head_select = head[ROW_PART_W +: BANKS];
+  assign dispatch = !empty && (head_hit ? hit_room : ((head_select & has_credit) != '0));
+  assign bank_dispatch = dispatch && !head_hit;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bank_valid <= '0;
     end else begin
-      bank_valid <= dispatch ? head_select : '0;
+      bank_valid <= bank_dispatch ? head_select : '0;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (dispatch) begin
-      {bank_measure_b, bank_measure_a, bank_length, bank_key} <= head[SLOT_W-BANKS-1:0];
+    if (bank_dispatch) begin
+      {bank_measure_b, bank_measure_a, bank_length, bank_key} <= head[ROW_PART_W-1:0];
     end
   end
 
+  assign hit_push = dispatch && head_hit;
+  assign hit_code = head[SLOT_W-2 -: CODE_W];
+  assign hit_measure_a = head[KEY_W + LEN_W +: MEAS_A_W];
+  assign hit_measure_b = head[KEY_W + LEN_W + MEAS_A_W +: MEAS_B_W];
+
   // Count credits per bank
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -122,7 +145,7 @@
   for (genvar index = 0; index < BANKS; index++) begin : g_credit
     logic sent;
 
-    assign sent = dispatch && head_select[index];
+    assign sent = bank_dispatch && head_select[index];
     assign has_credit[index] = (credit[index] != '0);
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/top_key_cache.sv b/rtl/top_key_cache.sv
--- a/rtl/top_key_cache.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/top_key_cache.sv	2026-12-27 07:59:44.570024580 +0000
@@ -0,0 +1,217 @@
+// Key cache and hit queue
+
+module top_key_cache
+  import gbe_pkg::*;
+(
+  input  logic                clk,
+  input  logic                rst_n,
+  input  logic                scan_en,
+  input  logic [2:0]          phase,
+  input  logic                cache_enable,
+  input  logic                flush_command,
+  input  logic                lookup_valid,
+  input  logic [KEY_W-1:0]    lookup_key,
+  input  logic [LEN_W-1:0]    lookup_length,
+  output logic                lookup_hit,
+  output logic [CODE_W-1:0]   lookup_code,
+  output logic                hit_event,
+  input  logic                fill_valid,
+  input  logic [KEY_W-1:0]    fill_key,
+  input  logic [LEN_W-1:0]    fill_length,
+  input  logic [CODE_W-1:0]   fill_code,
+  input  logic                push,
+  input  logic [CODE_W-1:0]   push_code,
+  input  logic [MEAS_A_W-1:0] push_measure_a,
+  input  logic [MEAS_B_W-1:0] push_measure_b,
+  output logic                hit_room,
+  output logic                hit_avail,
+  input  logic                hit_grant,
+  output logic                hit_valid,
+  output logic [CODE_W-1:0]   hit_code,
+  output logic [MEAS_A_W-1:0] hit_measure_a,
+  output logic [MEAS_B_W-1:0] hit_measure_b
+);
+
+  localparam int INDEX_W = $clog2(CACHE_ENTRIES);
+  localparam int SLOT_W = $clog2(HIT_DEPTH);
+  localparam int QUEUE_W = $clog2(HIT_DEPTH + 1);
+  localparam int HIT_W = CODE_W + MEAS_A_W + MEAS_B_W;
+
+  logic                         was_run;
+  logic                         query_start;
+  logic                         flush;
+  logic [CACHE_ENTRIES-1:0]     valid;
+  logic [KEY_W-1:0]             entry_key [CACHE_ENTRIES];
+  logic [LEN_W-1:0]             entry_length [CACHE_ENTRIES];
+  logic [CODE_W-1:0]            entry_code [CACHE_ENTRIES];
+  logic [CACHE_ENTRIES-1:0]     match;
+  logic [CACHE_ENTRIES-1:0]     holds_code;
+  logic [CACHE_ENTRIES-1:0]     write;
+  logic [INDEX_W-1:0]           pointer;
+  logic                         fill_write;
+  logic [HIT_W-1:0]             slot_word [HIT_DEPTH];
+  logic [SLOT_W-1:0]            write_slot;
+  logic [SLOT_W-1:0]            read_slot;
+  logic [QUEUE_W-1:0]           queue_count;
+  logic [QUEUE_W-1:0]           queue_count_next;
+  logic [HIT_ANNOUNCE_DELAY:0]  announce;
+  logic                         grant_sample;
+  logic                         hit_clk;
+
+  // Find the first cycle of the run phase
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      was_run <= 1'b0;
+    end else begin
+      was_run <= (phase == PHASE_RUN);
+    end
+  end
+
+  assign query_start = (phase == PHASE_RUN) && !was_run;
+  assign flush = query_start || flush_command;
+
+  // Compare the row with every entry
+  for (genvar entry = 0; entry < CACHE_ENTRIES; entry++) begin : g_match
+    assign match[entry] = valid[entry] && (entry_key[entry] == lookup_key) && (entry_length[entry] == lookup_length);
+    assign holds_code[entry] = valid[entry] && (entry_code[entry] == fill_code);
+  end
+
+  // A key has one code in a query and a code one key, so at most one entry
+  // matches and the code is an OR of the matching entries.
+  always_comb begin
+    lookup_code = '0;
+    for (int entry = 0; entry < CACHE_ENTRIES; entry++) begin
+      lookup_code = lookup_code | (match[entry] ? entry_code[entry] : '0);
+    end
+  end
+
+  assign lookup_hit = cache_enable && (match != '0);
+
+  // Count the hits in the cycle after the lookup
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hit_event <= 1'b0;
+    end else begin
+      hit_event <= lookup_valid && lookup_hit;
+    end
+  end
+
+  // Write an update return of merge stage 2 whose code is not held, at the
+  // pointer. The return comes straight from the stage 2 register in the
+  // spine, without a register at this end, to keep the top's flops within
+  // its scan chains.
+  assign fill_write = fill_valid && (holds_code == '0) && !flush;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush) begin
+      pointer <= '0;
+    end else if (fill_write) begin
+      pointer <= pointer + 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || flush) begin
+      valid <= '0;
+    end else begin
+      valid <= valid | write;
+    end
+  end
+
+  for (genvar entry = 0; entry < CACHE_ENTRIES; entry++) begin : g_entry
+    logic              entry_clk;
+    logic [KEY_W-1:0]  stored_key;
+    logic [LEN_W-1:0]  stored_length;
+    logic [CODE_W-1:0] stored_code;
+
+    assign write[entry] = fill_write && (pointer == INDEX_W'(entry));
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (write[entry]),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      stored_key <= fill_key;
+      stored_length <= fill_length;
+      stored_code <= fill_code;
+    end
+
+    assign entry_key[entry] = stored_key;
+    assign entry_length[entry] = stored_length;
+    assign entry_code[entry] = stored_code;
+  end
+
+  // Hit queue words
+  for (genvar slot = 0; slot < HIT_DEPTH; slot++) begin : g_slot
+    logic             slot_clk;
+    logic [HIT_W-1:0] stored_word;
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (push && (write_slot == SLOT_W'(slot))),
+      .test_enable (scan_en),
+      .gated_clk   (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      stored_word <= {push_code, push_measure_a, push_measure_b};
+    end
+
+    assign slot_word[slot] = stored_word;
+  end
+
+  // Move the queue pointers and count
+  assign queue_count_next = queue_count + QUEUE_W'(push) - QUEUE_W'(grant_sample);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_slot <= '0;
+      read_slot <= '0;
+      queue_count <= '0;
+      hit_room <= 1'b1;
+    end else begin
+      if (push) begin
+        write_slot <= (write_slot == SLOT_W'(HIT_DEPTH - 1)) ? '0 : write_slot + 1'b1;
+      end
+      if (grant_sample) begin
+        read_slot <= (read_slot == SLOT_W'(HIT_DEPTH - 1)) ? '0 : read_slot + 1'b1;
+      end
+      queue_count <= queue_count_next;
+      hit_room <= (queue_count_next < QUEUE_W'(HIT_DEPTH));
+    end
+  end
+
+  // Announce each word six cycles after its push, a cycle before an idle
+  // bank announces the word of a miss dispatched with it, so that the merge
+  // does not fall idle at a switch from hits to misses. Pop it on the
+  // sampled grant, so that it reaches merge stage 2 as many cycles after
+  // the grant as a bank word does.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      announce <= '0;
+      grant_sample <= 1'b0;
+      hit_valid <= 1'b0;
+    end else begin
+      announce <= {announce[HIT_ANNOUNCE_DELAY-1:0], push};
+      grant_sample <= hit_grant;
+      hit_valid <= grant_sample;
+    end
+  end
+
+  assign hit_avail = announce[HIT_ANNOUNCE_DELAY];
+
+  clock_gate u_hit_gate (
+    .clk         (clk),
+    .enable      (grant_sample),
+    .test_enable (scan_en),
+    .gated_clk   (hit_clk)
+  );
+
+  always_ff @(posedge hit_clk) begin
+    {hit_code, hit_measure_a, hit_measure_b} <= slot_word[read_slot];
+  end
+
+endmodule
diff -ruN a/rtl/top_merge.sv b/rtl/top_merge.sv
--- a/rtl/top_merge.sv	2026-12-27 07:59:44.554440356 +0000
+++ b/rtl/top_merge.sv	2026-12-27 07:59:44.570319954 +0000
@@ -16,6 +16,16 @@
   input  logic [MEAS_B_W-1:0]   ret_measure_b [BANKS],
   input  logic [1:0]            ret_reason [BANKS],
   input  logic [2:0]            ret_level [BANKS],
+  input  logic                  hit_avail,
+  output logic                  hit_grant,
+  input  logic                  hit_valid,
+  input  logic [CODE_W-1:0]     hit_code,
+  input  logic [MEAS_A_W-1:0]   hit_measure_a,
+  input  logic [MEAS_B_W-1:0]   hit_measure_b,
+  output logic                  fill_valid,
+  output logic [KEY_W-1:0]      fill_key,
+  output logic [LEN_W-1:0]      fill_length,
+  output logic [CODE_W-1:0]     fill_code,
   input  logic                  aggregator_credit,
   output logic                  aggregator_credit_q,
   output logic                  in_valid,
@@ -30,12 +40,13 @@
 );
 
   localparam int WORD_W = 2 + NODE_W + KEY_W + LEN_W + MEAS_A_W + MEAS_B_W + 2 + 3;
-  localparam int INDEX_W = $clog2(BANKS);
-  localparam int AVAIL_W = $clog2(BANK_OUT_DEPTH + 1);
+  localparam int SOURCES = BANKS + 1;
+  localparam int INDEX_W = $clog2(SOURCES);
+  localparam int AVAIL_W = $clog2(((BANK_OUT_DEPTH > HIT_DEPTH) ? BANK_OUT_DEPTH : HIT_DEPTH) + 1);
   localparam int CREDIT_W = $clog2(AGG_IN_DEPTH + 1);
 
-  logic [BANKS-1:0]    avail_q;
-  logic [BANKS-1:0]    requesting;
+  logic [SOURCES-1:0]  avail_q;
+  logic [SOURCES-1:0]  requesting;
   logic [CREDIT_W-1:0] credit;
   logic [INDEX_W-1:0]  last;
   logic [INDEX_W-1:0]  upper_index;
@@ -47,8 +58,20 @@
   logic [WORD_W-1:0]   word [BANKS];
   logic                pair_valid [2];
   logic [WORD_W:0]     pair_word [2];
-  logic [WORD_W+1:0]   merged;
-  logic [NODE_W-1:0]   merged_node;
+  logic [WORD_W+1:0]   bank_word;
+  logic [1:0]          bank_kind;
+  logic [CODE_W-1:0]   bank_code;
+  logic [KEY_W-1:0]    bank_key;
+  logic [LEN_W-1:0]    bank_length;
+  logic [MEAS_A_W-1:0] bank_measure_a;
+  logic [MEAS_B_W-1:0] bank_measure_b;
+  logic [1:0]          bank_reason;
+  logic [2:0]          bank_level;
+  logic                stage2_hit;
+  logic                arrival_valid;
+  logic [CODE_W-1:0]   arrival_code;
+  logic [MEAS_A_W-1:0] arrival_measure_a;
+  logic [MEAS_B_W-1:0] arrival_measure_b;
 
   // Register the pulses at the ports
   always_ff @(posedge clk) begin
@@ -56,13 +79,13 @@
       avail_q <= '0;
       aggregator_credit_q <= 1'b0;
     end else begin
-      avail_q <= ret_avail;
+      avail_q <= {hit_avail, ret_avail};
       aggregator_credit_q <= aggregator_credit;
     end
   end
 
-  // Count words waiting in each bank
-  for (genvar index = 0; index < BANKS; index++) begin : g_avail
+  // Count words waiting in each bank and in the hit queue
+  for (genvar index = 0; index < SOURCES; index++) begin : g_avail
     logic [AVAIL_W-1:0] available;
     logic               granted;
 
@@ -93,7 +116,7 @@
     found_any = 1'b0;
     upper_index = '0;
     lowest_index = '0;
-    for (int index = BANKS - 1; index >= 0; index--) begin
+    for (int index = SOURCES - 1; index >= 0; index--) begin
       if (requesting[index]) begin
         found_any = 1'b1;
         lowest_index = INDEX_W'(index);
@@ -111,11 +134,13 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ret_grant <= '0;
+      hit_grant <= 1'b0;
       last <= '0;
     end else begin
       for (int index = 0; index < BANKS; index++) begin
         ret_grant[index] <= granting && (pick == INDEX_W'(index));
       end
+      hit_grant <= granting && (pick == INDEX_W'(BANKS));
       if (granting) begin
         last <= pick;
       end
@@ -128,7 +153,7 @@
                           ret_measure_a[index], ret_measure_b[index], ret_reason[index], ret_level[index]};
   end
 
-  // Merge in two registered levels
+  // Merge the banks in two registered levels
   for (genvar pair = 0; pair < 2; pair++) begin : g_pair
     top_merge_stage #(
       .WIDTH (WORD_W)
@@ -144,22 +169,55 @@
     );
   end
 
-  top_merge_stage #(
-    .WIDTH (WORD_W + 1)
-  ) u_final (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .left_valid  (pair_valid[0]),
-    .left_word   (pair_word[0]),
-    .right_valid (pair_valid[1]),
-    .right_word  (pair_word[1]),
-    .out_valid   (in_valid),
-    .out_word    (merged)
-  );
-
-  // Form the group code from the stage sides
-  assign {in_code[CODE_W-1:NODE_W], in_kind, merged_node, in_key, in_length,
-          in_measure_a, in_measure_b, in_reason, in_level} = merged;
-  assign in_code[NODE_W-1:0] = merged_node;
+  // Select the bank word of the two pairs
+  assign bank_word = pair_valid[0] ? {1'b0, pair_word[0]} : {1'b1, pair_word[1]};
+  assign {bank_code[CODE_W-1:NODE_W], bank_kind, bank_code[NODE_W-1:0], bank_key, bank_length,
+          bank_measure_a, bank_measure_b, bank_reason, bank_level} = bank_word;
+
+  // Take the hit word at the east end of the middle channel
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      arrival_valid <= 1'b0;
+    end else begin
+      arrival_valid <= hit_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    arrival_code <= hit_code;
+    arrival_measure_a <= hit_measure_a;
+    arrival_measure_b <= hit_measure_b;
+  end
+
+  // Merge the pairs and the hit word in stage 2. Every word reaches it four
+  // registers after its grant and the grants come one a cycle, so no two
+  // inputs hold a word together. A hit word carries whatever key, length,
+  // reason and level the pairs hold, which the aggregator ignores in an
+  // update.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      in_valid <= 1'b0;
+    end else begin
+      in_valid <= pair_valid[0] || pair_valid[1] || arrival_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    stage2_hit <= arrival_valid;
+    in_kind <= arrival_valid ? RET_UPDATE : bank_kind;
+    in_code <= arrival_valid ? arrival_code : bank_code;
+    in_measure_a <= arrival_valid ? arrival_measure_a : bank_measure_a;
+    in_measure_b <= arrival_valid ? arrival_measure_b : bank_measure_b;
+    in_key <= bank_key;
+    in_length <= bank_length;
+    in_reason <= bank_reason;
+    in_level <= bank_level;
+  end
+
+  // Send the update returns of the banks to the key cache
+  assign fill_valid = in_valid && !stage2_hit && (in_kind == RET_UPDATE);
+  assign fill_key = in_key;
+  assign fill_length = in_length;
+  assign fill_code = in_code;
 
 endmodule
diff -ruN a/tb/gbe_tb.sv b/tb/gbe_tb.sv
--- a/tb/gbe_tb.sv	2026-12-27 07:59:44.555006187 +0000
+++ b/tb/gbe_tb.sv	2026-12-27 07:59:44.570629084 +0000
@@ -108,6 +108,7 @@
   `include "gbe_tb_scoreboard.svh"
   `include "gbe_tb_drivers.svh"
   `include "gbe_tb_tests.svh"
+  `include "gbe_tb_cache_tests.svh"
 
   // Clock generators
   initial begin
@@ -141,29 +142,40 @@
     $finish;
   end
 
-  // Main sequence
+  // Main sequence, one test or a list separated by commas, each from reset
   initial begin
+    string test_list;
+    string next_name;
     $timeformat(-9, 1, " ns", 0);
     error_count = 0;
-    test_name = "workload";
-    void'($value$plusargs("test=%s", test_name));
-    $display("Run %s, clk period %0.3f ns", test_name, period_ns);
-    start_run();
-    case (test_name)
-      "workload": test_workload(0);
-      "rotating": test_workload(1);
-      "single_hot": test_single_hot();
-      "back_to_back": test_back_to_back();
-      "spills": test_spills();
-      "drain_full": test_drain_full();
-      "backpressure": test_backpressure();
-      "resets": test_resets();
-      "csr_resets": test_csr_resets();
-      "registers": test_registers();
-      "pass": test_pass();
-      "queries": test_queries();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    test_list = "workload";
+    void'($value$plusargs("test=%s", test_list));
+    while (next_test(test_list, next_name)) begin
+      test_name = next_name;
+      $display("Run %s, clk period %0.3f ns", test_name, period_ns);
+      start_run();
+      case (test_name)
+        "workload": test_workload(0);
+        "rotating": test_workload(1);
+        "single_hot": test_single_hot();
+        "back_to_back": test_back_to_back();
+        "spills": test_spills();
+        "drain_full": test_drain_full();
+        "backpressure": test_backpressure();
+        "resets": test_resets();
+        "csr_resets": test_csr_resets();
+        "registers": test_registers();
+        "pass": test_pass();
+        "queries": test_queries();
+        "cache_hits": test_cache_hits();
+        "cache_flush": test_cache_flush();
+        "cache_race": test_cache_race();
+        "cache_resets": test_cache_resets();
+        "cache_registers": test_cache_registers();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+      end_test();
+    end
     finish_run();
   end
 
diff -ruN a/tb/gbe_tb_cache_tests.svh b/tb/gbe_tb_cache_tests.svh
--- a/tb/gbe_tb_cache_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/gbe_tb_cache_tests.svh	2026-12-27 07:59:44.570837074 +0000
@@ -0,0 +1,537 @@
+// Key cache tests
+
+  longint hits_cleared;
+
+  // Take the next name off a list separated by commas
+  function automatic bit next_test(inout string list, output string name);
+    int comma;
+    if (list.len() == 0) begin
+      return 0;
+    end
+    comma = -1;
+    for (int i = list.len() - 1; i >= 0; i--) begin
+      if (list[i] == ",") begin
+        comma = i;
+      end
+    end
+    if (comma < 0) begin
+      name = list;
+      list = "";
+    end else begin
+      name = list.substr(0, comma - 1);
+      list = list.substr(comma + 1, list.len() - 1);
+    end
+    return 1;
+  endfunction
+
+  // Close one test of a list
+  task automatic end_test();
+    wait_cycles(20);
+    if (queries.size() != 1 || queries[0].rows != 0) begin
+      fail($sformatf("%0d queries left open at the end of %s", queries.size(), test_name));
+    end
+    if (model.key_cache) begin
+      check_hit_bound();
+    end
+  endtask
+
+  // CACHE_HITS never passes the rows that could have hit
+  task automatic check_hit_bound();
+    logic [31:0] hits;
+    csr_read_reg(CACHE_HITS_ADDRESS, hits);
+    $display("CACHE_HITS %0d, at most %0d", hits, model.cache_bound);
+    if (longint'(hits) > model.cache_bound) begin
+      fail($sformatf("CACHE_HITS %0d over the %0d rows that could hit", hits, model.cache_bound));
+    end
+  endtask
+
+  // Wait until every row has been sent and STATUS.busy reads 0
+  task automatic pace();
+    logic [31:0] status;
+    int reads;
+    wait_rows_sent(20000);
+    reads = 0;
+    forever begin
+      csr_read_reg(REG_STATUS, status);
+      if (status[8] == 1'b0) begin
+        break;
+      end
+      reads++;
+      if (reads > 50) begin
+        fail("STATUS.busy stayed high");
+        break;
+      end
+    end
+  endtask
+
+  // Send one row only while the engine is idle
+  task automatic send_paced(input logic [KEY_W-1:0] key, input logic [LEN_W-1:0] length, input bit last);
+    send_row(random_row(key, length, last));
+    pace();
+  endtask
+
+  // Write CACHE_CTRL and tell the model
+  task automatic cache_ctrl(input logic [31:0] data);
+    csr_write_reg(CACHE_CTRL_ADDRESS, data);
+    model.write_cache_ctrl(data);
+  endtask
+
+  // Compare CACHE_HITS with the shadow cache
+  task automatic expect_hits(input string where);
+    logic [31:0] hits;
+    csr_read_reg(CACHE_HITS_ADDRESS, hits);
+    if (longint'(hits) != model.cache_hits - hits_cleared) begin
+      fail($sformatf("%s: CACHE_HITS %0d, expected %0d", where, hits, model.cache_hits - hits_cleared));
+    end
+  endtask
+
+  // Read CACHE_HITS
+  task automatic read_hits(output longint hits);
+    logic [31:0] data;
+    csr_read_reg(CACHE_HITS_ADDRESS, data);
+    hits = longint'(data);
+  endtask
+
+  // Lengths 0 to 8 in turn
+  function automatic logic [LEN_W-1:0] pool_length(input int index);
+    return LEN_W'(index % 9);
+  endfunction
+
+  // Paced rows from a pool larger than the cache, with enable and flush writes
+  task automatic paced_stream(input int rows, input int pool_size, input bit writes);
+    logic [KEY_W-1:0] pool_key [$];
+    logic [LEN_W-1:0] pool_len [$];
+    int pick;
+    for (int i = 0; i < pool_size; i++) begin
+      pool_len.push_back(pool_length(i));
+      pool_key.push_back(random_key(pool_length(i)));
+    end
+
+    // Same bytes under another length are another group
+    pool_len.push_back(LEN_W'(8));
+    pool_key.push_back(mask_key(pool_key[pool_size - 1], 8));
+    pool_len.push_back(LEN_W'(7));
+    pool_key.push_back(mask_key(pool_key[pool_size - 1], 7));
+
+    for (int i = 0; i < rows; i++) begin
+      if (writes && i % 23 == 22) begin
+        case ($urandom_range(3))
+          0: cache_ctrl(32'h0);
+          1: cache_ctrl(32'h1);
+          2: cache_ctrl(32'h3);
+          default: cache_ctrl(32'h2);
+        endcase
+      end
+      if (i % 37 == 36) begin
+        send_paced(random_key(8), LEN_W'($urandom_range(15, 9)), 0);
+      end else begin
+        // Favour the first keys, so that some stay held and others are evicted
+        pick = $urandom_range(99) < 60 ? $urandom_range(5) : $urandom_range(pool_key.size() - 1);
+        send_paced(pool_key[pick], pool_len[pick], 0);
+      end
+      if (i % 8 == 7) begin
+        expect_hits($sformatf("paced row %0d", i));
+      end
+    end
+  endtask
+
+  // A fill whose code an entry holds is dropped, for the key in each entry
+  // A row of a held key sent with enable clear misses and returns the held
+  // code. Were that fill written again, the copy would take the next entry,
+  // and the last of the new keys that follow would evict entry 0 early.
+  task automatic held_code_fills();
+    logic [KEY_W-1:0] filler [$];
+    logic [KEY_W-1:0] held;
+    for (int entry = 0; entry < 8; entry++) begin
+      cache_ctrl(32'h3);
+      filler.delete();
+      for (int i = 0; i < entry; i++) begin
+        filler.push_back(random_key(8));
+        send_paced(filler[i], 8, 0);
+      end
+      held = random_key(8);
+      send_paced(held, 8, 0);
+      cache_ctrl(32'h0);
+      send_paced(held, 8, 0);
+      cache_ctrl(32'h1);
+      for (int i = entry + 1; i < 8; i++) begin
+        send_paced(random_key(8), 8, 0);
+      end
+      send_paced(entry == 0 ? held : filler[0], 8, 0);
+      send_paced(held, 8, 0);
+      expect_hits($sformatf("held code in entry %0d", entry));
+    end
+  endtask
+
+  // Hit and miss streams
+  task automatic test_cache_hits();
+    logic [KEY_W-1:0] hot [$];
+    longint hits_before;
+    longint hits_after;
+    longint bound_before;
+
+    $display("Paced rows from 14 keys, exact CACHE_HITS");
+    hits_cleared = 0;
+    paced_stream(120, 12, 0);
+    expect_hits("paced stream");
+
+    $display("Paced rows with enable and flush writes between them");
+    paced_stream(160, 10, 1);
+    expect_hits("paced stream with writes");
+    cache_ctrl(32'h1);
+
+    $display("Fills of held codes, one key in each entry");
+    held_code_fills();
+
+    // Miss stream: every key new
+    $display("Back-to-back miss stream");
+    read_hits(hits_before);
+    for (int i = 0; i < 300; i++) begin
+      send_row(random_row(random_key(8), 8, 0));
+    end
+    wait_rows_sent(20000);
+    read_hits(hits_after);
+    if (hits_after != hits_before) begin
+      fail($sformatf("%0d hits in a stream of new keys", hits_after - hits_before));
+    end
+
+    // Hit stream: four held keys back to back, nearly every row a hit
+    $display("Back-to-back hit stream of four keys");
+    for (int i = 0; i < 4; i++) begin
+      hot.push_back(random_key(6));
+      send_paced(hot[i], 6, 0);
+    end
+    read_hits(hits_before);
+    bound_before = model.cache_hits;
+    for (int i = 0; i < 800; i++) begin
+      send_row(random_row(hot[i % 4], 6, 0));
+    end
+    wait_rows_sent(20000);
+    pace();
+    read_hits(hits_after);
+    $display("Hit stream: %0d hits, %0d in the shadow cache", hits_after - hits_before, model.cache_hits - bound_before);
+    if (hits_after - hits_before != model.cache_hits - bound_before) begin
+      fail($sformatf("%0d hits in 800 rows of held keys, expected %0d", hits_after - hits_before,
+                     model.cache_hits - bound_before));
+    end
+
+    // Hits behind back-pressure fill the hit queue
+    $display("Hit stream behind out_ready");
+    out_low_pct = 40;
+    out_burst_max = 30;
+    for (int i = 0; i < 1500; i++) begin
+      if (i % 50 == 49) begin
+        send_row(random_row(random_key(8), 8, 0));
+      end else begin
+        send_row(random_row(hot[$urandom_range(3)], 6, 0));
+      end
+    end
+    send_row(random_row(hot[0], 6, 1));
+    wait_rows_sent(40000);
+    wait_queries(1, 40000);
+    out_low_pct = 0;
+    out_burst_max = 1;
+    check_hit_bound();
+  endtask
+
+  // A key of the same bank and length that takes the level 1 bucket of a
+  // given key first, so that the given key gets another way and code
+  function automatic logic [KEY_W-1:0] displacing_key(input logic [KEY_W-1:0] key, input logic [LEN_W-1:0] length,
+                                                     output bit found);
+    gbe_model probe;
+    outcome_t alone;
+    outcome_t after;
+    logic [KEY_W-1:0] other;
+    logic [NODE_W-1:0] root;
+    root = NODE_W'(length);
+    found = 0;
+    for (int attempt = 0; attempt < 100000 && !found; attempt++) begin
+      other = random_key(length);
+      found = bank_hash(other, length) == bank_hash(key, length) && other[15:0] != key[15:0] &&
+              level_hash(1, root, other[15:0]) == level_hash(1, root, key[15:0]);
+    end
+    if (found) begin
+      probe = new();
+      alone = probe.walk(key, length, 0);
+      void'(probe.walk(other, length, 1));
+      after = probe.walk(key, length, 0);
+      found = !after.spill && after.code != alone.code;
+    end
+    return other;
+  endfunction
+
+  // Flush at the query start, refill with a new code, and flush commands
+  task automatic test_cache_flush();
+    logic [KEY_W-1:0] key;
+    logic [KEY_W-1:0] other;
+    logic [KEY_W-1:0] hot [$];
+    bit found;
+    logic [31:0] data;
+
+    hits_cleared = 0;
+    key = random_key(8);
+    other = displacing_key(key, 8, found);
+    if (!found) begin
+      fail("no key found that moves the test key to another code");
+    end
+
+    // The key is held at the end of the first query, and the second query
+    // gives it another code
+    $display("Key held across a query end, then given another code");
+    send_paced(key, 8, 0);
+    send_paced(key, 8, 0);
+    send_paced(key, 8, 1);
+    wait_queries(1, 20000);
+    expect_hits("first query");
+    send_paced(other, 8, 0);
+    send_paced(key, 8, 0);
+    expect_hits("first row of the key in the second query");
+    send_paced(key, 8, 0);
+    send_paced(key, 8, 1);
+    wait_queries(2, 20000);
+    expect_hits("second query");
+
+    // The same with the next query's rows queued behind the last row, so
+    // that its first lookup comes right after the flush
+    $display("Queries back to back with the key held at the end");
+    for (int i = 0; i < 40; i++) begin
+      send_row(random_row(key, 8, i == 39));
+    end
+    send_row(random_row(other, 8, 0));
+    for (int i = 0; i < 40; i++) begin
+      send_row(random_row(key, 8, i == 39));
+    end
+    wait_rows_sent(40000);
+    wait_queries(4, 40000);
+    pace();
+    hits_cleared = model.cache_hits;
+    csr_write_reg(CACHE_HITS_ADDRESS, 32'h0);
+
+    // Flush commands, with enable kept (0x3) and cleared (0x2)
+    $display("Flush commands 0x3 and 0x2");
+    send_paced(key, 8, 0);
+    send_paced(key, 8, 0);
+    expect_hits("before the flush");
+    cache_ctrl(32'h3);
+    csr_expect(CACHE_CTRL_ADDRESS, 32'h1);
+    send_paced(key, 8, 0);
+    expect_hits("after 0x3");
+    send_paced(key, 8, 0);
+    expect_hits("after 0x3, second row");
+    cache_ctrl(32'h2);
+    csr_expect(CACHE_CTRL_ADDRESS, 32'h0);
+    send_paced(key, 8, 0);
+    send_paced(key, 8, 0);
+    expect_hits("after 0x2");
+    cache_ctrl(32'h1);
+    send_paced(key, 8, 0);
+    expect_hits("enabled again");
+
+    // Flush commands while hits wait in the ingress buffer and the hit queue
+    $display("Flush commands during held-back hit traffic");
+    for (int i = 0; i < 6; i++) begin
+      hot.push_back(random_key(5));
+      send_paced(hot[i], 5, 0);
+    end
+    out_low_pct = 50;
+    out_burst_max = 40;
+    for (int round = 0; round < 6; round++) begin
+      for (int i = 0; i < 150; i++) begin
+        send_row(random_row(hot[$urandom_range(5)], 5, 0));
+      end
+      wait_cycles($urandom_range(120, 20));
+      csr_write_reg(CACHE_CTRL_ADDRESS, round % 2 == 0 ? 32'h3 : 32'h1);
+      wait_rows_sent(40000);
+    end
+    send_row(random_row(hot[0], 5, 1));
+    wait_rows_sent(40000);
+    wait_queries(5, 40000);
+    out_low_pct = 0;
+    out_burst_max = 1;
+    csr_read_reg(CACHE_CTRL_ADDRESS, data);
+    if (data !== 32'h1) begin
+      fail($sformatf("CACHE_CTRL read %08h after writes of 0x3 and 0x1", data));
+    end
+  endtask
+
+  // A fill racing a lookup of the same key
+  // The second row of a new key follows the first after a growing gap. It
+  // misses while the first row's fill is on its way, its own fill is then
+  // dropped, and from some gap on it hits. A third row always hits.
+  task automatic test_cache_race();
+    logic [KEY_W-1:0] key;
+    longint hits_before;
+    longint hits_after;
+    int first_hit;
+
+    first_hit = -1;
+    for (int gap = 0; gap <= 40; gap++) begin
+      key = random_key(8);
+      read_hits(hits_before);
+      send_row(random_row(key, 8, 0));
+      wait_rows_sent(2000);
+      wait_cycles(gap);
+      send_row(random_row(key, 8, 0));
+      pace();
+      send_paced(key, 8, 0);
+      read_hits(hits_after);
+      if (hits_after - hits_before == 2) begin
+        if (first_hit < 0) begin
+          first_hit = gap;
+        end
+      end else if (hits_after - hits_before == 1) begin
+        if (first_hit >= 0) begin
+          fail($sformatf("second row missed at gap %0d after hitting at gap %0d", gap, first_hit));
+        end
+      end else begin
+        fail($sformatf("gap %0d: %0d hits for three rows of one key", gap, hits_after - hits_before));
+      end
+    end
+    $display("The second row of a key hits from a gap of %0d cycles on", first_hit);
+    if (first_hit < 0) begin
+      fail("the second row never hit");
+    end
+    send_row(random_row(key, 8, 1));
+    wait_rows_sent(2000);
+    wait_queries(1, 20000);
+  endtask
+
+  // Each reset alone during cache traffic
+  task automatic test_cache_resets();
+    logic [KEY_W-1:0] hot [$];
+    longint hits_before;
+    longint hits_after;
+
+    for (int i = 0; i < 4; i++) begin
+      hot.push_back(random_key(7));
+      send_paced(hot[i], 7, 0);
+    end
+
+    // rst_n alone with hits in the queue
+    $display("rst_n alone during hit traffic");
+    out_low_pct = 40;
+    out_burst_max = 20;
+    for (int i = 0; i < 600; i++) begin
+      send_row(random_row(hot[i % 4], 7, 0));
+    end
+    wait_cycles(300);
+    pulse_core_reset(CORE_RESET_NS);
+    flush_rows();
+    out_low_pct = 0;
+    out_burst_max = 1;
+    hits_cleared = 0;
+    csr_expect(CACHE_CTRL_ADDRESS, 32'h1);
+    csr_expect(CACHE_HITS_ADDRESS, 32'h0);
+    csr_write_reg(REG_CTRL, 32'h1);
+    wait_row_ready(2000);
+    send_paced(hot[0], 7, 0);
+    expect_hits("first row after rst_n");
+    send_paced(hot[0], 7, 0);
+    expect_hits("second row after rst_n");
+
+    // csr_rst_n alone: the cache keeps running and counting
+    $display("csr_rst_n alone during hit traffic");
+    for (int i = 1; i < 4; i++) begin
+      send_paced(hot[i], 7, 0);
+    end
+    read_hits(hits_before);
+    for (int i = 0; i < 1500; i++) begin
+      send_row(random_row(hot[i % 4], 7, 0));
+    end
+    wait_cycles(200);
+    background_access(1, CACHE_CTRL_ADDRESS, 32'h3);
+    wait_cycles(30);
+    pulse_csr_reset(CSR_RESET_NS);
+    wait_background();
+    csr_expect(CACHE_CTRL_ADDRESS, 32'h1);
+    wait_rows_sent(20000);
+    pace();
+    read_hits(hits_after);
+    $display("%0d hits across csr_rst_n", hits_after - hits_before);
+    if (hits_after - hits_before < 1400) begin
+      fail($sformatf("only %0d hits in 1500 rows of held keys across csr_rst_n", hits_after - hits_before));
+    end
+
+    // An access in the first csr_clk cycle after csr_rst_n
+    pulse_csr_reset(CSR_RESET_NS);
+    background_access(0, CACHE_CTRL_ADDRESS, '0);
+    wait_background();
+    if (!background_done || background_data !== 32'h1) begin
+      fail($sformatf("first read after csr_rst_n: done %0d, CACHE_CTRL %08h", background_done, background_data));
+    end
+    send_row(random_row(hot[0], 7, 1));
+    wait_rows_sent(2000);
+    wait_queries(1, 20000);
+  endtask
+
+  // Cache registers: reset values, access rules and counting
+  task automatic test_cache_registers();
+    logic [KEY_W-1:0] hot [$];
+    logic [31:0] data;
+    longint bound_cleared;
+    logic [15:0] unmapped [4];
+    unmapped = '{16'h001D, 16'h001E, 16'h0021, 16'h0024};
+
+    $display("Cache register reset values and access rules");
+    csr_expect(REG_CONFIG, 32'h0000_0110);
+    csr_expect(CACHE_CTRL_ADDRESS, 32'h1);
+    csr_expect(CACHE_HITS_ADDRESS, 32'h0);
+    csr_write_reg(CACHE_CTRL_ADDRESS, 32'hFFFF_FFFC);
+    csr_expect(CACHE_CTRL_ADDRESS, 32'h0);
+    csr_write_reg(CACHE_CTRL_ADDRESS, 32'hFFFF_FFFF);
+    csr_expect(CACHE_CTRL_ADDRESS, 32'h1);
+    foreach (unmapped[i]) begin
+      csr_expect(unmapped[i], 32'h0);
+    end
+
+    // No hit while enable is clear, and hits again once it is set
+    for (int i = 0; i < 4; i++) begin
+      hot.push_back(random_key(8));
+      send_paced(hot[i], 8, 0);
+    end
+    csr_write_reg(CACHE_CTRL_ADDRESS, 32'h0);
+    for (int i = 0; i < 200; i++) begin
+      send_row(random_row(hot[i % 4], 8, 0));
+    end
+    wait_rows_sent(20000);
+    pace();
+    csr_expect(CACHE_HITS_ADDRESS, 32'h0);
+    csr_write_reg(CACHE_CTRL_ADDRESS, 32'h1);
+    for (int i = 0; i < 200; i++) begin
+      send_row(random_row(hot[i % 4], 8, 0));
+    end
+    wait_rows_sent(20000);
+    pace();
+    csr_expect(CACHE_HITS_ADDRESS, 32'd200);
+
+    // Count past 4,096 so that every low bit of CACHE_HITS has carried
+    for (int i = 0; i < 4000; i++) begin
+      send_row(random_row(hot[i % 4], 8, 0));
+    end
+    wait_rows_sent(20000);
+    pace();
+    csr_expect(CACHE_HITS_ADDRESS, 32'd4200);
+
+    // Clear while hits are counted
+    $display("CACHE_HITS cleared while it counts");
+    for (int i = 0; i < 3000; i++) begin
+      send_row(random_row(hot[i % 4], 8, 0));
+    end
+    wait_cycles(200);
+    bound_cleared = model.cache_bound;
+    csr_write_reg(CACHE_HITS_ADDRESS, $urandom);
+    csr_read_reg(CACHE_HITS_ADDRESS, data);
+    if (longint'(data) > model.cache_bound - bound_cleared || data == 32'h0) begin
+      fail($sformatf("CACHE_HITS read %0d after a clear, expected 1 to %0d", data, model.cache_bound - bound_cleared));
+    end
+
+    // Enable cleared while hits are on their way
+    csr_write_reg(CACHE_CTRL_ADDRESS, 32'h0);
+    csr_read_reg(CACHE_HITS_ADDRESS, data);
+    wait_cycles(50);
+    csr_expect(CACHE_HITS_ADDRESS, data);
+    csr_write_reg(CACHE_CTRL_ADDRESS, 32'h1);
+    send_row(random_row(hot[0], 8, 1));
+    wait_rows_sent(20000);
+    wait_queries(1, 20000);
+  endtask
diff -ruN a/tb/gbe_tb_tests.svh b/tb/gbe_tb_tests.svh
--- a/tb/gbe_tb_tests.svh	2026-12-27 07:59:44.555198758 +0000
+++ b/tb/gbe_tb_tests.svh	2026-12-27 07:59:44.571619452 +0000
@@ -1197,7 +1197,7 @@
       fail("access completed across csr_rst_n");
     end
     csr_expect(REG_CTRL, 32'h1);
-    csr_expect(REG_CONFIG, 32'h0000_0010);
+    csr_expect(REG_CONFIG, model.config_value());
     send_mixed(100, hot, 1);
     wait_rows_sent(20000);
     wait_queries(2, 20000);
@@ -1306,7 +1306,7 @@
   // Bring the completed access count to a parity
   task automatic align_parity(input int parity, input logic [15:0] address, input logic [31:0] data);
     if ((csr_done_count % 2) == parity) begin
-      csr_expect(REG_CONFIG, 32'h0000_0010);
+      csr_expect(REG_CONFIG, model.config_value());
     end
     csr_write_reg(address, data);
   endtask
@@ -1425,7 +1425,7 @@
     csr_expect(REG_SPILLS, 32'h0);
     csr_expect(REG_GROUPS, 32'h0);
     csr_expect(REG_QUERIES, 32'h0);
-    csr_expect(REG_CONFIG, 32'h0000_0010);
+    csr_expect(REG_CONFIG, model.config_value());
     wait_cycles(400);
     csr_expect(REG_STATUS, 32'h0000_0001);
 
@@ -1437,7 +1437,7 @@
     csr_expect(REG_CTRL, 32'h1);
     csr_write_reg(REG_CONFIG, 32'h0);
     csr_write_reg(REG_STATUS, 32'hFFFF_FFFF);
-    csr_expect(REG_CONFIG, 32'h0000_0010);
+    csr_expect(REG_CONFIG, model.config_value());
     csr_expect(REG_STATUS, 32'h0000_0001);
     send_mixed(50, hot, 0);
     wait_rows_sent(2000);
