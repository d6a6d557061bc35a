// Aggregator partition

module aggregator #(
  parameter int COMBINE_DEPTH = gbe_pkg::COMBINE_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                in_valid,
  input  logic [1:0]                          in_kind,
  input  logic [gbe_pkg::CODE_W-1:0]          in_code,
  input  logic [gbe_pkg::KEY_W-1:0]           in_key,
  input  logic [gbe_pkg::LEN_W-1:0]           in_length,
  input  logic [gbe_pkg::MEAS_A_W-1:0]        in_measure_a,
  input  logic [gbe_pkg::MEAS_B_W-1:0]        in_measure_b,
  input  logic [1:0]                          in_reason,
  input  logic [2:0]                          in_level,
  output logic                                in_credit,

  input  logic                                ctl_flush,
  output logic                                ctl_flush_done,
  output logic                                ctl_query_done,
  output logic                                ctl_idle,

  output logic                                out_valid,
  output logic [gbe_pkg::OUT_W-1:0]           out_data,
  input  logic                                out_credit,

  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [gbe_pkg::AGG_CHAINS-1:0]      scan_in,
  output logic [gbe_pkg::AGG_CHAINS-1:0]      scan_out
);

  localparam int QUEUE_COUNT_W = $clog2(COMBINE_DEPTH + 2);
  // Output words use bits 208:0, and the output register fills the rest with zeros
  localparam int WORD_W = 209;

  logic                                reset_n;

  logic                                pop;
  logic                                head_valid;
  logic [1:0]                          head_kind;
  logic [gbe_pkg::CODE_W-1:0]          head_code;
  logic [gbe_pkg::KEY_W-1:0]           head_key;
  logic [gbe_pkg::LEN_W-1:0]           head_length;
  logic [gbe_pkg::MEAS_A_W-1:0]        head_measure_a;
  logic [gbe_pkg::MEAS_B_W-1:0]        head_measure_b;
  logic [1:0]                          head_reason;
  logic [2:0]                          head_level;
  logic                                input_busy;

  logic                                row_load;
  logic                                key_load;
  logic                                accept_ready;
  logic                                combine_busy;

  logic                                evict_push;
  logic                                evict_drain;
  logic [gbe_pkg::CODE_W-1:0]          evict_code;
  logic [gbe_pkg::ACC_W-1:0]           evict_payload;
  logic [QUEUE_COUNT_W-1:0]            queue_count;

  logic                                result_room;
  logic                                result_issue;
  logic                                result_valid;
  logic [WORD_W-1:0]                   result_word;
  logic                                sweeping;
  logic                                accum_busy;

  logic                                direct_load;
  logic [WORD_W-1:0]                   direct_word;
  logic                                direct_room;
  logic                                output_busy;

  // Retime the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  agg_input u_input (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_code        (in_code),
    .in_key         (in_key),
    .in_length      (in_length),
    .in_measure_a   (in_measure_a),
    .in_measure_b   (in_measure_b),
    .in_reason      (in_reason),
    .in_level       (in_level),
    .in_credit      (in_credit),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_code      (head_code),
    .head_key       (head_key),
    .head_length    (head_length),
    .head_measure_a (head_measure_a),
    .head_measure_b (head_measure_b),
    .head_reason    (head_reason),
    .head_level     (head_level),
    .busy           (input_busy)
  );

  agg_control u_control (
    .clk            (clk),
    .rst_n          (reset_n),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_key       (head_key),
    .head_length    (head_length),
    .head_measure_a (head_measure_a),
    .head_measure_b (head_measure_b),
    .head_reason    (head_reason),
    .head_level     (head_level),
    .pop            (pop),
    .row_load       (row_load),
    .key_load       (key_load),
    .accept_ready   (accept_ready),
    .direct_room    (direct_room),
    .result_valid   (result_valid),
    .direct_load    (direct_load),
    .direct_word    (direct_word),
    .ctl_flush      (ctl_flush),
    .ctl_flush_done (ctl_flush_done),
    .ctl_idle       (ctl_idle),
    .input_busy     (input_busy),
    .combine_busy   (combine_busy),
    .accum_busy     (accum_busy),
    .output_busy    (output_busy),
    .sweeping       (sweeping)
  );

  agg_combine #(
    .DEPTH (COMBINE_DEPTH)
  ) u_combine (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .row_load       (row_load),
    .key_load       (key_load),
    .load_code      (head_code),
    .load_key       (head_key),
    .load_length    (head_length),
    .load_measure_a (head_measure_a),
    .load_measure_b (head_measure_b),
    .accept_ready   (accept_ready),
    .flush_start    (ctl_flush),
    .queue_count    (queue_count),
    .evict_push     (evict_push),
    .evict_drain    (evict_drain),
    .evict_code     (evict_code),
    .evict_payload  (evict_payload),
    .busy           (combine_busy)
  );

  agg_accum #(
    .DEPTH (COMBINE_DEPTH)
  ) u_accum (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .evict_push    (evict_push),
    .evict_drain   (evict_drain),
    .evict_code    (evict_code),
    .evict_payload (evict_payload),
    .queue_count   (queue_count),
    .result_room   (result_room),
    .result_issue  (result_issue),
    .result_valid  (result_valid),
    .result_word   (result_word),
    .sweeping      (sweeping),
    .busy          (accum_busy)
  );

  agg_output u_output (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .direct_load  (direct_load),
    .direct_word  (direct_word),
    .result_issue (result_issue),
    .result_valid (result_valid),
    .result_word  (result_word),
    .direct_room  (direct_room),
    .result_room  (result_room),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_credit   (out_credit),
    .query_done   (ctl_query_done),
    .busy         (output_busy)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
