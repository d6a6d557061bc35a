// Aggregator input FIFO

module agg_input
  import gbe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [1:0]          in_kind,
  input  logic [CODE_W-1:0]   in_code,
  input  logic [KEY_W-1:0]    in_key,
  input  logic [LEN_W-1:0]    in_length,
  input  logic [MEAS_A_W-1:0] in_measure_a,
  input  logic [MEAS_B_W-1:0] in_measure_b,
  input  logic [1:0]          in_reason,
  input  logic [2:0]          in_level,
  output logic                in_credit,

  input  logic                pop,
  output logic                head_valid,
  output logic [1:0]          head_kind,
  output logic [CODE_W-1:0]   head_code,
  output logic [KEY_W-1:0]    head_key,
  output logic [LEN_W-1:0]    head_length,
  output logic [MEAS_A_W-1:0] head_measure_a,
  output logic [MEAS_B_W-1:0] head_measure_b,
  output logic [1:0]          head_reason,
  output logic [2:0]          head_level,
  output logic                busy
);

  localparam int WORD_W = 2 + CODE_W + KEY_W + LEN_W + MEAS_A_W + MEAS_B_W + 2 + 3;

  logic              port_valid;
  logic [WORD_W-1:0] port_word;
  logic [WORD_W-1:0] head_word;
  logic              fifo_empty;
  logic              port_clk;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= {in_kind, in_code, in_key, in_length, in_measure_a, in_measure_b, in_reason, in_level};
  end

  // Queue the words
  agg_fifo #(
    .WIDTH (WORD_W),
    .DEPTH (AGG_IN_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (port_valid),
    .push_data (port_word),
    .pop       (pop),
    .head      (head_word),
    .empty     (fifo_empty),
    .count     ()
  );

  assign head_valid = !fifo_empty;
  assign {head_kind, head_code, head_key, head_length, head_measure_a, head_measure_b, head_reason, head_level} = head_word;

  // Return one credit per pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop;
    end
  end

  assign busy = port_valid || !fifo_empty || in_credit;

endmodule
