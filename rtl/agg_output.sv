// Aggregator output path

module agg_output
  import gbe_pkg::*;
#(
  localparam int WORD_W = 209,
  localparam int DEPTH = 6,
  localparam int RESERVE_W = $clog2(DEPTH + 1),
  localparam int CREDIT_W = $clog2(OUT_STAGE_DEPTH + 1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              direct_load,
  input  logic [WORD_W-1:0] direct_word,
  input  logic              result_issue,
  input  logic              result_valid,
  input  logic [WORD_W-1:0] result_word,
  output logic              direct_room,
  output logic              result_room,

  output logic              out_valid,
  output logic [OUT_W-1:0]  out_data,
  input  logic              out_credit,
  output logic              query_done,

  output logic              busy
);

  logic                 data_clk;
  logic [WORD_W-1:0]    out_word;
  logic                 push;
  logic [WORD_W-1:0]    push_word;
  logic [WORD_W-1:0]    head;
  logic                 empty;
  logic                 send;
  logic [RESERVE_W-1:0] reserved;
  logic [CREDIT_W-1:0]  credits;

  // Results and direct words never push in the same cycle
  assign push = result_valid || direct_load;
  assign push_word = result_valid ? result_word : direct_word;

  agg_fifo #(
    .WIDTH (WORD_W),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_word),
    .pop       (send),
    .head      (head),
    .empty     (empty),
    .count     ()
  );

  // Reserve a slot for every word from the moment it is committed, so a
  // result leaving the accumulator pipeline always finds room. A result
  // holds its slot for five cycles from issue to send, and one slot stays
  // free for a spill, so six entries let results stream at one per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVE_W'(direct_load) + RESERVE_W'(result_issue) - RESERVE_W'(send);
    end
  end

  assign direct_room = (reserved < RESERVE_W'(DEPTH));
  assign result_room = (reserved < RESERVE_W'(DEPTH - 1));

  // Send while holding a credit
  assign send = !empty && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(OUT_STAGE_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(out_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      query_done <= 1'b0;
    end else begin
      out_valid <= send;
      query_done <= send && (head[1:0] == OUT_EOQ);
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_word <= head;
  end

  assign out_data = OUT_W'(out_word);

  assign busy = !empty || out_valid;

endmodule
