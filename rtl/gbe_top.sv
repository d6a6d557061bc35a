// Group-by engine top level

module gbe_top
  import gbe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  row_valid,
  input  logic [ROW_W-1:0]      row_data,
  output logic                  row_ready,
  output logic                  out_valid,
  output logic [OUT_W-1:0]      out_data,
  input  logic                  out_ready,
  input  logic                  csr_clk,
  input  logic                  csr_rst_n,
  input  logic                  csr_req,
  input  logic                  csr_write,
  input  logic [15:0]           csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic                  csr_ack,
  output logic [31:0]           csr_rdata,
  input  logic                  pass_in_valid,
  input  logic [PASS_W-1:0]     pass_in_data,
  output logic                  pass_credit_out,
  output logic                  pass_out_valid,
  output logic [PASS_W-1:0]     pass_out_data,
  input  logic                  pass_credit_in,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Resets
  logic             core_early_n;
  logic             west_reset_n;
  logic             spine_reset_n;
  logic             east_reset_n;
  logic             register_reset_n;
  logic [BANKS-1:0] bank_reset_n;
  logic             aggregator_reset_n;
  logic             csr_early_n;
  logic             csr_reset_n;

  // Ingress to banks
  logic             accepting;
  logic             row_taken;
  logic             row_last;
  logic [BANKS-1:0] bank_in_valid;
  logic [KEY_W-1:0] bank_in_key;
  logic [LEN_W-1:0] bank_in_length;
  logic [MEAS_A_W-1:0] bank_in_measure_a;
  logic [MEAS_B_W-1:0] bank_in_measure_b;
  logic [BANKS-1:0] bank_in_credit;
  logic [BANKS-1:0] bank_ctl_drain;
  logic [BANKS-1:0] bank_ctl_clear;
  logic [BANKS-1:0] bank_ctl_idle;

  // Bank returns
  logic [BANKS-1:0] ret_avail;
  logic [BANKS-1:0] ret_grant;
  logic [BANKS-1:0] ret_valid;
  logic [1:0]          ret_kind [BANKS];
  logic [NODE_W-1:0]   ret_node [BANKS];
  logic [KEY_W-1:0]    ret_key [BANKS];
  logic [LEN_W-1:0]    ret_length [BANKS];
  logic [MEAS_A_W-1:0] ret_measure_a [BANKS];
  logic [MEAS_B_W-1:0] ret_measure_b [BANKS];
  logic [1:0]          ret_reason [BANKS];
  logic [2:0]          ret_level [BANKS];

  // Aggregator
  logic                agg_in_valid;
  logic [1:0]          agg_in_kind;
  logic [CODE_W-1:0]   agg_in_code;
  logic [KEY_W-1:0]    agg_in_key;
  logic [LEN_W-1:0]    agg_in_length;
  logic [MEAS_A_W-1:0] agg_in_measure_a;
  logic [MEAS_B_W-1:0] agg_in_measure_b;
  logic [1:0]          agg_in_reason;
  logic [2:0]          agg_in_level;
  logic                agg_in_credit;
  logic                agg_credit_taken;
  logic                agg_ctl_flush;
  logic                agg_ctl_flush_done;
  logic                agg_ctl_query_done;
  logic                agg_ctl_idle;
  logic                agg_out_valid;
  logic [OUT_W-1:0]    agg_out_data;
  logic                agg_out_credit;

  // Status and events
  logic [2:0] phase;
  logic       busy;
  logic       enable_next;
  logic       spill_sent;
  logic       result_sent;
  logic       end_sent;

  // Register port crossing
  logic        request_toggle;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        front_in_reset;
  logic        acknowledge_toggle;
  logic        core_in_reset;
  logic [31:0] core_rdata;

  // Pass stream between strips
  logic              pass_mid_valid;
  logic [PASS_W-1:0] pass_mid_data;
  logic              pass_mid_credit;

  top_reset u_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .csr_clk            (csr_clk),
    .csr_rst_n          (csr_rst_n),
    .test_mode          (test_mode),
    .core_early_n       (core_early_n),
    .west_reset_n       (west_reset_n),
    .spine_reset_n      (spine_reset_n),
    .east_reset_n       (east_reset_n),
    .register_reset_n   (register_reset_n),
    .bank_reset_n       (bank_reset_n),
    .aggregator_reset_n (aggregator_reset_n),
    .csr_early_n        (csr_early_n),
    .csr_reset_n        (csr_reset_n)
  );

  // West strip
  assign accepting = (phase == PHASE_RUN) && enable_next;

  top_ingress u_ingress (
    .clk            (clk),
    .rst_n          (west_reset_n),
    .ready_clear_n  (core_early_n),
    .accepting      (accepting),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_ready      (row_ready),
    .row_taken      (row_taken),
    .row_last       (row_last),
    .bank_credit    (bank_in_credit),
    .bank_valid     (bank_in_valid),
    .bank_key       (bank_in_key),
    .bank_length    (bank_in_length),
    .bank_measure_a (bank_in_measure_a),
    .bank_measure_b (bank_in_measure_b)
  );

  top_query u_query (
    .clk               (clk),
    .rst_n             (west_reset_n),
    .row_taken         (row_taken),
    .row_last          (row_last),
    .aggregator_credit (agg_credit_taken),
    .bank_idle         (bank_ctl_idle),
    .aggregator_idle   (agg_ctl_idle),
    .flush_done        (agg_ctl_flush_done),
    .query_done        (agg_ctl_query_done),
    .ctl_flush         (agg_ctl_flush),
    .ctl_drain         (bank_ctl_drain),
    .ctl_clear         (bank_ctl_clear),
    .phase             (phase),
    .busy              (busy)
  );

  // Trie banks
  trie_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_reset_n[0]),
    .in_valid      (bank_in_valid[0]),
    .in_key        (bank_in_key),
    .in_length     (bank_in_length),
    .in_measure_a  (bank_in_measure_a),
    .in_measure_b  (bank_in_measure_b),
    .in_credit     (bank_in_credit[0]),
    .ctl_drain     (bank_ctl_drain[0]),
    .ctl_clear     (bank_ctl_clear[0]),
    .ctl_idle      (bank_ctl_idle[0]),
    .ret_avail     (ret_avail[0]),
    .ret_grant     (ret_grant[0]),
    .ret_valid     (ret_valid[0]),
    .ret_kind      (ret_kind[0]),
    .ret_node      (ret_node[0]),
    .ret_key       (ret_key[0]),
    .ret_length    (ret_length[0]),
    .ret_measure_a (ret_measure_a[0]),
    .ret_measure_b (ret_measure_b[0]),
    .ret_reason    (ret_reason[0]),
    .ret_level     (ret_level[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:12]),
    .scan_out      (scan_out[19:12])
  );

  trie_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_reset_n[1]),
    .in_valid      (bank_in_valid[1]),
    .in_key        (bank_in_key),
    .in_length     (bank_in_length),
    .in_measure_a  (bank_in_measure_a),
    .in_measure_b  (bank_in_measure_b),
    .in_credit     (bank_in_credit[1]),
    .ctl_drain     (bank_ctl_drain[1]),
    .ctl_clear     (bank_ctl_clear[1]),
    .ctl_idle      (bank_ctl_idle[1]),
    .ret_avail     (ret_avail[1]),
    .ret_grant     (ret_grant[1]),
    .ret_valid     (ret_valid[1]),
    .ret_kind      (ret_kind[1]),
    .ret_node      (ret_node[1]),
    .ret_key       (ret_key[1]),
    .ret_length    (ret_length[1]),
    .ret_measure_a (ret_measure_a[1]),
    .ret_measure_b (ret_measure_b[1]),
    .ret_reason    (ret_reason[1]),
    .ret_level     (ret_level[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:20]),
    .scan_out      (scan_out[27:20])
  );

  trie_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_reset_n[2]),
    .in_valid      (bank_in_valid[2]),
    .in_key        (bank_in_key),
    .in_length     (bank_in_length),
    .in_measure_a  (bank_in_measure_a),
    .in_measure_b  (bank_in_measure_b),
    .in_credit     (bank_in_credit[2]),
    .ctl_drain     (bank_ctl_drain[2]),
    .ctl_clear     (bank_ctl_clear[2]),
    .ctl_idle      (bank_ctl_idle[2]),
    .ret_avail     (ret_avail[2]),
    .ret_grant     (ret_grant[2]),
    .ret_valid     (ret_valid[2]),
    .ret_kind      (ret_kind[2]),
    .ret_node      (ret_node[2]),
    .ret_key       (ret_key[2]),
    .ret_length    (ret_length[2]),
    .ret_measure_a (ret_measure_a[2]),
    .ret_measure_b (ret_measure_b[2]),
    .ret_reason    (ret_reason[2]),
    .ret_level     (ret_level[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[35:28]),
    .scan_out      (scan_out[35:28])
  );

  trie_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_reset_n[3]),
    .in_valid      (bank_in_valid[3]),
    .in_key        (bank_in_key),
    .in_length     (bank_in_length),
    .in_measure_a  (bank_in_measure_a),
    .in_measure_b  (bank_in_measure_b),
    .in_credit     (bank_in_credit[3]),
    .ctl_drain     (bank_ctl_drain[3]),
    .ctl_clear     (bank_ctl_clear[3]),
    .ctl_idle      (bank_ctl_idle[3]),
    .ret_avail     (ret_avail[3]),
    .ret_grant     (ret_grant[3]),
    .ret_valid     (ret_valid[3]),
    .ret_kind      (ret_kind[3]),
    .ret_node      (ret_node[3]),
    .ret_key       (ret_key[3]),
    .ret_length    (ret_length[3]),
    .ret_measure_a (ret_measure_a[3]),
    .ret_measure_b (ret_measure_b[3]),
    .ret_reason    (ret_reason[3]),
    .ret_level     (ret_level[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[43:36]),
    .scan_out      (scan_out[43:36])
  );

  // Spine
  top_merge u_merge (
    .clk                 (clk),
    .rst_n               (spine_reset_n),
    .ret_avail           (ret_avail),
    .ret_grant           (ret_grant),
    .ret_valid           (ret_valid),
    .ret_kind            (ret_kind),
    .ret_node            (ret_node),
    .ret_key             (ret_key),
    .ret_length          (ret_length),
    .ret_measure_a       (ret_measure_a),
    .ret_measure_b       (ret_measure_b),
    .ret_reason          (ret_reason),
    .ret_level           (ret_level),
    .aggregator_credit   (agg_in_credit),
    .aggregator_credit_q (agg_credit_taken),
    .in_valid            (agg_in_valid),
    .in_kind             (agg_in_kind),
    .in_code             (agg_in_code),
    .in_key              (agg_in_key),
    .in_length           (agg_in_length),
    .in_measure_a        (agg_in_measure_a),
    .in_measure_b        (agg_in_measure_b),
    .in_reason           (agg_in_reason),
    .in_level            (agg_in_level)
  );

  aggregator u_aggregator (
    .clk            (clk),
    .rst_n          (aggregator_reset_n),
    .in_valid       (agg_in_valid),
    .in_kind        (agg_in_kind),
    .in_code        (agg_in_code),
    .in_key         (agg_in_key),
    .in_length      (agg_in_length),
    .in_measure_a   (agg_in_measure_a),
    .in_measure_b   (agg_in_measure_b),
    .in_reason      (agg_in_reason),
    .in_level       (agg_in_level),
    .in_credit      (agg_in_credit),
    .ctl_flush      (agg_ctl_flush),
    .ctl_flush_done (agg_ctl_flush_done),
    .ctl_query_done (agg_ctl_query_done),
    .ctl_idle       (agg_ctl_idle),
    .out_valid      (agg_out_valid),
    .out_data       (agg_out_data),
    .out_credit     (agg_out_credit),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:44]),
    .scan_out       (scan_out[63:44])
  );

  // East strip
  top_output u_output (
    .clk         (clk),
    .rst_n       (east_reset_n),
    .word_valid  (agg_out_valid),
    .word_data   (agg_out_data),
    .word_credit (agg_out_credit),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .spill_sent  (spill_sent),
    .result_sent (result_sent),
    .end_sent    (end_sent)
  );

  // North strip
  top_csr_front u_csr_front (
    .csr_clk            (csr_clk),
    .rst_n              (csr_reset_n),
    .ack_clear_n        (csr_early_n),
    .csr_req            (csr_req),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
    .request_toggle     (request_toggle),
    .held_write         (held_write),
    .held_addr          (held_addr),
    .held_wdata         (held_wdata),
    .front_in_reset     (front_in_reset),
    .acknowledge_toggle (acknowledge_toggle),
    .core_in_reset      (core_in_reset),
    .core_rdata         (core_rdata)
  );

  top_csr_core u_csr_core (
    .clk                (clk),
    .rst_n              (register_reset_n),
    .flag_set_n         (core_early_n),
    .request_toggle     (request_toggle),
    .held_write         (held_write),
    .held_addr          (held_addr),
    .held_wdata         (held_wdata),
    .front_in_reset     (front_in_reset),
    .acknowledge_toggle (acknowledge_toggle),
    .core_in_reset      (core_in_reset),
    .read_data          (core_rdata),
    .phase              (phase),
    .busy               (busy),
    .row_event          (row_taken),
    .spill_event        (spill_sent),
    .result_event       (result_sent),
    .end_event          (end_sent),
    .enable_next        (enable_next)
  );

  // Pass stream, stage 1 south and stage 2 north
  top_pass_stage u_pass_south (
    .clk        (clk),
    .scan_en    (scan_en),
    .valid_in   (pass_in_valid),
    .data_in    (pass_in_data),
    .valid_out  (pass_mid_valid),
    .data_out   (pass_mid_data),
    .credit_in  (pass_mid_credit),
    .credit_out (pass_credit_out)
  );

  top_pass_stage u_pass_north (
    .clk        (clk),
    .scan_en    (scan_en),
    .valid_in   (pass_mid_valid),
    .data_in    (pass_mid_data),
    .valid_out  (pass_out_valid),
    .data_out   (pass_out_data),
    .credit_in  (pass_credit_in),
    .credit_out (pass_mid_credit)
  );

  // The layout flow stitches the top's own chains
  assign scan_out[11:0] = '0;

endmodule
