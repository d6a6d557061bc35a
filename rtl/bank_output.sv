// Bank output FIFO and return port

module bank_output
  import gbe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push,
  input  logic [1:0]          push_kind,
  input  logic [NODE_W-1:0]   push_node,
  input  logic [KEY_W-1:0]    push_key,
  input  logic [LEN_W-1:0]    push_length,
  input  logic [MEAS_A_W-1:0] push_measure_a,
  input  logic [MEAS_B_W-1:0] push_measure_b,
  input  logic [1:0]          push_reason,
  input  logic [2:0]          push_level,
  output logic                full,
  output logic [$clog2(BANK_OUT_DEPTH+1)-1:0] count,
  output logic                busy,

  output logic                ret_avail,
  input  logic                ret_grant,
  output logic                ret_valid,
  output logic [1:0]          ret_kind,
  output logic [NODE_W-1:0]   ret_node,
  output logic [KEY_W-1:0]    ret_key,
  output logic [LEN_W-1:0]    ret_length,
  output logic [MEAS_A_W-1:0] ret_measure_a,
  output logic [MEAS_B_W-1:0] ret_measure_b,
  output logic [1:0]          ret_reason,
  output logic [2:0]          ret_level
);

  localparam int WORD_W = 2 + NODE_W + KEY_W + LEN_W + MEAS_A_W + MEAS_B_W + 2 + 3;

  logic              grant_q;
  logic              pop;
  logic              empty;
  logic [WORD_W-1:0] head_word;

  // Queue the words
  flop_fifo #(
    .WIDTH (WORD_W),
    .DEPTH (BANK_OUT_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data ({push_kind, push_node, push_key, push_length, push_measure_a, push_measure_b, push_reason, push_level}),
    .pop       (pop),
    .head      (head_word),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

  assign busy = !empty;

  // Announce each word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_avail <= 1'b0;
    end else begin
      ret_avail <= push;
    end
  end

  // Register the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= ret_grant;
    end
  end

  assign pop = grant_q && !empty;

  // Send the granted word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      {ret_kind, ret_node, ret_key, ret_length, ret_measure_a, ret_measure_b, ret_reason, ret_level} <= '0;
    end else begin
      ret_valid <= pop;
      if (pop) begin
        {ret_kind, ret_node, ret_key, ret_length, ret_measure_a, ret_measure_b, ret_reason, ret_level} <= head_word;
      end
    end
  end

endmodule
