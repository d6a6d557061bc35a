// Trie bank

module trie_bank
  import gbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [KEY_W-1:0]     in_key,
  input  logic [LEN_W-1:0]     in_length,
  input  logic [MEAS_A_W-1:0]  in_measure_a,
  input  logic [MEAS_B_W-1:0]  in_measure_b,
  output logic                 in_credit,

  input  logic                 ctl_drain,
  input  logic                 ctl_clear,
  output logic                 ctl_idle,

  output logic                 ret_avail,
  input  logic                 ret_grant,
  output logic                 ret_valid,
  output logic [1:0]           ret_kind,
  output logic [NODE_W-1:0]    ret_node,
  output logic [KEY_W-1:0]     ret_key,
  output logic [LEN_W-1:0]     ret_length,
  output logic [MEAS_A_W-1:0]  ret_measure_a,
  output logic [MEAS_B_W-1:0]  ret_measure_b,
  output logic [1:0]           ret_reason,
  output logic [2:0]           ret_level,

  /* verilator lint_off UNUSEDSIGNAL */
  // The layout flow connects the scan chains and the bank has no clock gate.
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0] scan_out
);

  localparam logic [1:0] WALK_SEARCH = 2'd0;
  localparam logic [1:0] WALK_SPILL_LENGTH = 2'd3;

  logic rst_q;

  logic                input_busy;
  logic                head_valid;
  logic                head_pop;

  logic                drain_start;
  logic                drain_active;
  logic                clear_active;
  logic [BUCKET_W-1:0] clear_address;
  logic                rows_blocked;

  logic [LEVELS-1:0]                drain_read;
  logic [LEVELS-1:0][BUCKET_W-1:0]  drain_address;
  logic [LEVELS-1:0][2*ENTRY_W-1:0] level_data;
  logic [LEVELS-1:0]                level_busy;

  logic                drain_push;
  logic                drain_done;
  logic [NODE_W-1:0]   drain_node;
  logic [KEY_W-1:0]    drain_key;
  logic [LEN_W-1:0]    drain_length;

  logic                out_full;
  logic                out_busy;
  logic [$clog2(BANK_OUT_DEPTH+1)-1:0] out_count;
  logic                push;
  logic [1:0]          push_kind;
  logic [NODE_W-1:0]   push_node;
  logic [KEY_W-1:0]    push_key;
  logic [LEN_W-1:0]    push_length;
  logic [MEAS_A_W-1:0] push_measure_a;
  logic [MEAS_B_W-1:0] push_measure_b;
  logic [1:0]          push_reason;
  logic [2:0]          push_level;

  // Row at each level boundary, index 0 at the input FIFO head
  logic                stage_valid [LEVELS+1];
  logic                stage_block [LEVELS+1];
  logic [KEY_W-1:0]    stage_key [LEVELS+1];
  logic [LEN_W-1:0]    stage_length [LEVELS+1];
  logic [MEAS_A_W-1:0] stage_measure_a [LEVELS+1];
  logic [MEAS_B_W-1:0] stage_measure_b [LEVELS+1];
  logic [NODE_W-1:0]   stage_node [LEVELS+1];
  logic [1:0]          stage_walk [LEVELS+1];
  logic [2:0]          stage_spill_level [LEVELS+1];

  // Retime the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Take rows in
  bank_input u_input (
    .clk            (clk),
    .rst_n          (rst_q),
    .in_valid       (in_valid),
    .in_key         (in_key),
    .in_length      (in_length),
    .in_measure_a   (in_measure_a),
    .in_measure_b   (in_measure_b),
    .in_credit      (in_credit),
    .pop            (head_pop),
    .head_valid     (head_valid),
    .head_key       (stage_key[0]),
    .head_length    (stage_length[0]),
    .head_measure_a (stage_measure_a[0]),
    .head_measure_b (stage_measure_b[0]),
    .busy           (input_busy)
  );

  // Start the walk at level 1
  // A row longer than eight bytes enters as a spill and reads no level.
  assign stage_valid[0] = head_valid && !rows_blocked;
  assign head_pop = stage_valid[0] && !stage_block[0];
  assign stage_node[0] = {{(NODE_W-LEN_W){1'b0}}, stage_length[0]};
  assign stage_walk[0] = (stage_length[0] > LEN_W'(8)) ? WALK_SPILL_LENGTH : WALK_SEARCH;
  assign stage_spill_level[0] = '0;

  // Walk the four levels
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    bank_level #(
      .LEVEL (level)
    ) u_level (
      .clk              (clk),
      .rst_n            (rst_q),
      .clear_active     (clear_active),
      .clear_address    (clear_address),
      .drain_read       (drain_read[level-1]),
      .drain_address    (drain_address[level-1]),
      .read_data        (level_data[level-1]),
      .up_valid         (stage_valid[level-1]),
      .up_block         (stage_block[level-1]),
      .up_key           (stage_key[level-1]),
      .up_length        (stage_length[level-1]),
      .up_measure_a     (stage_measure_a[level-1]),
      .up_measure_b     (stage_measure_b[level-1]),
      .up_parent        (stage_node[level-1]),
      .up_walk          (stage_walk[level-1]),
      .up_spill_level   (stage_spill_level[level-1]),
      .down_valid       (stage_valid[level]),
      .down_block       (stage_block[level]),
      .down_key         (stage_key[level]),
      .down_length      (stage_length[level]),
      .down_measure_a   (stage_measure_a[level]),
      .down_measure_b   (stage_measure_b[level]),
      .down_node        (stage_node[level]),
      .down_walk        (stage_walk[level]),
      .down_spill_level (stage_spill_level[level]),
      .busy             (level_busy[level-1])
    );
  end

  // Hold the last level while the output FIFO is full
  assign stage_block[LEVELS] = out_full;

  // Rebuild keys on drain
  bank_drain u_drain (
    .clk          (clk),
    .rst_n        (rst_q),
    .start        (drain_start),
    .active       (drain_active),
    .read_enable  (drain_read),
    .read_address (drain_address),
    .read_data    (level_data),
    .out_count    (out_count),
    .out_full     (out_full),
    .push         (drain_push),
    .push_done    (drain_done),
    .push_node    (drain_node),
    .push_key     (drain_key),
    .push_length  (drain_length)
  );

  // Form the return word
  // Rows and the drain never run together, so the drain owns the push while active.
  always_comb begin
    if (drain_active) begin
      push = drain_push;
      push_kind = drain_done ? RET_DONE : RET_KEY;
      push_node = drain_done ? '0 : drain_node;
      push_key = drain_done ? '0 : drain_key;
      push_length = drain_done ? '0 : drain_length;
      push_measure_a = '0;
      push_measure_b = '0;
      push_reason = '0;
      push_level = '0;
    end else begin
      push = stage_valid[LEVELS] && !out_full;
      push_kind = stage_walk[LEVELS][1] ? RET_SPILL : RET_UPDATE;
      push_node = stage_walk[LEVELS][1] ? '0 : stage_node[LEVELS];
      push_key = stage_key[LEVELS];
      push_length = stage_length[LEVELS];
      push_measure_a = stage_measure_a[LEVELS];
      push_measure_b = stage_measure_b[LEVELS];
      push_reason = (stage_walk[LEVELS] == WALK_SPILL_LENGTH) ? SPILL_LENGTH : SPILL_FULL;
      push_level = stage_spill_level[LEVELS];
    end
  end

  bank_output u_output (
    .clk            (clk),
    .rst_n          (rst_q),
    .push           (push),
    .push_kind      (push_kind),
    .push_node      (push_node),
    .push_key       (push_key),
    .push_length    (push_length),
    .push_measure_a (push_measure_a),
    .push_measure_b (push_measure_b),
    .push_reason    (push_reason),
    .push_level     (push_level),
    .full           (out_full),
    .count          (out_count),
    .busy           (out_busy),
    .ret_avail      (ret_avail),
    .ret_grant      (ret_grant),
    .ret_valid      (ret_valid),
    .ret_kind       (ret_kind),
    .ret_node       (ret_node),
    .ret_key        (ret_key),
    .ret_length     (ret_length),
    .ret_measure_a  (ret_measure_a),
    .ret_measure_b  (ret_measure_b),
    .ret_reason     (ret_reason),
    .ret_level      (ret_level)
  );

  // Sequence clear and drain
  bank_control u_control (
    .clk           (clk),
    .rst_n         (rst_q),
    .ctl_drain     (ctl_drain),
    .ctl_clear     (ctl_clear),
    .ctl_idle      (ctl_idle),
    .input_busy    (input_busy),
    .levels_busy   (|level_busy),
    .output_busy   (out_busy),
    .drain_active  (drain_active),
    .drain_start   (drain_start),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .rows_blocked  (rows_blocked)
  );

  assign scan_out = '0;

endmodule
