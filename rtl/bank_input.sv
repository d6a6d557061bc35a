// Bank input FIFO

module bank_input
  import gbe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [KEY_W-1:0]    in_key,
  input  logic [LEN_W-1:0]    in_length,
  input  logic [MEAS_A_W-1:0] in_measure_a,
  input  logic [MEAS_B_W-1:0] in_measure_b,
  output logic                in_credit,

  input  logic                pop,
  output logic                head_valid,
  output logic [KEY_W-1:0]    head_key,
  output logic [LEN_W-1:0]    head_length,
  output logic [MEAS_A_W-1:0] head_measure_a,
  output logic [MEAS_B_W-1:0] head_measure_b,
  output logic                busy
);

  localparam int ROW_DATA_W = KEY_W + LEN_W + MEAS_A_W + MEAS_B_W;

  logic                  port_valid;
  logic [ROW_DATA_W-1:0] port_row;
  logic                  fifo_empty;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      port_row <= {in_key, in_length, in_measure_a, in_measure_b};
    end
  end

  // Queue the rows
  flop_fifo #(
    .WIDTH (ROW_DATA_W),
    .DEPTH (BANK_IN_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (port_valid),
    .push_data (port_row),
    .pop       (pop),
    .head      ({head_key, head_length, head_measure_a, head_measure_b}),
    .empty     (fifo_empty),
    .full      (),
    .count     ()
  );

  assign head_valid = !fifo_empty;
  assign busy = port_valid || !fifo_empty;

  // Return one credit per pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop;
    end
  end

endmodule
