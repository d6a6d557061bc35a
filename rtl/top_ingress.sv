// Row ingress and dispatch

module top_ingress
  import gbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ready_clear_n,
  input  logic                 accepting,
  input  logic                 row_valid,
  input  logic [ROW_W-1:0]     row_data,
  output logic                 row_ready,
  output logic                 row_taken,
  output logic                 row_last,
  input  logic [BANKS-1:0]     bank_credit,
  output logic [BANKS-1:0]     bank_valid,
  output logic [KEY_W-1:0]     bank_key,
  output logic [LEN_W-1:0]     bank_length,
  output logic [MEAS_A_W-1:0]  bank_measure_a,
  output logic [MEAS_B_W-1:0]  bank_measure_b
);

  localparam int LAST_BIT = KEY_W + LEN_W + MEAS_A_W + MEAS_B_W;
  localparam int ROW_USED_W = LAST_BIT + 1;
  localparam int SLOT_W = BANKS + KEY_W + LEN_W + MEAS_A_W + MEAS_B_W;
  localparam int BUFFER_DEPTH = 3;
  localparam int FILL_W = $clog2(BUFFER_DEPTH + 1);
  localparam int CREDIT_W = $clog2(BANK_IN_DEPTH + 1);

  logic [ROW_USED_W-1:0] captured;
  logic                  captured_valid;
  logic [KEY_W-1:0]      captured_key;
  logic [LEN_W-1:0]      captured_length;
  logic [KEY_W-1:0]      masked_key;
  logic [BANK_W-1:0]     bank;
  logic [BANKS-1:0]      bank_select;
  logic [SLOT_W-1:0]     entry;
  logic [SLOT_W-1:0]     head;
  logic                  empty;
  logic [FILL_W-1:0]     count;
  logic [BANKS-1:0]      head_select;
  logic [BANKS-1:0]      credit_returned;
  logic [BANKS-1:0]      has_credit;
  logic                  dispatch;
  logic [FILL_W:0]       pending;
  logic [FILL_W:0]       held_next;
  logic                  last_now;
  logic [CREDIT_W-1:0]   credit [BANKS];

  // Capture next to the pins
  always_ff @(posedge clk) begin
    captured <= row_data[ROW_USED_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= row_valid && row_ready;
    end
  end

  assign captured_key = captured[KEY_W-1:0];
  assign captured_length = captured[KEY_W +: LEN_W];
  assign row_taken = captured_valid;
  assign row_last = captured_valid && captured[LAST_BIT];

  // Mask the key and pick the bank
  assign masked_key = mask_key(captured_key, captured_length);
  assign bank = bank_hash(masked_key, captured_length);

  always_comb begin
    bank_select = '0;
    bank_select[bank] = 1'b1;
  end

  assign entry = {bank_select, captured[LAST_BIT-1:KEY_W], masked_key};

  // Buffer rows ahead of dispatch
  flop_fifo #(
    .WIDTH (SLOT_W),
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (captured_valid),
    .push_data (entry),
    .pop       (dispatch),
    .head      (head),
    .empty     (empty),
    .full      (),
    .count     (count)
  );

  // Dispatch the head while its bank has credit
  assign head_select = head[SLOT_W-1 -: BANKS];
  assign dispatch = !empty && ((head_select & has_credit) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= dispatch ? head_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      {bank_measure_b, bank_measure_a, bank_length, bank_key} <= head[SLOT_W-BANKS-1:0];
    end
  end

  // Count credits per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= bank_credit;
    end
  end

  for (genvar index = 0; index < BANKS; index++) begin : g_credit
    logic sent;

    assign sent = dispatch && head_select[index];
    assign has_credit[index] = (credit[index] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[index] <= CREDIT_W'(BANK_IN_DEPTH);
      end else if (credit_returned[index] != sent) begin
        credit[index] <= sent ? credit[index] - 1'b1 : credit[index] + 1'b1;
      end
    end
  end

  // Rows in the buffer at the start of the next cycle
  assign pending = (FILL_W + 1)'(count) + (FILL_W + 1)'(captured_valid) - (FILL_W + 1)'(dispatch);

  // Take the last bit straight from the pins, so that row_ready is already
  // low in the cycle after the last row.
  assign last_now = row_valid && row_ready && row_data[LAST_BIT];

  // The registered ready acts a cycle late, so it counts the row now at the
  // pins with those already held: it stays high while the buffer, that row
  // included, holds at most two rows, and the row of the next cycle still
  // fits in the third entry. A dispatch stall of k cycles then lowers it for
  // k cycles, and the buffer keeps a row for dispatch when it rises again.
  assign held_next = pending + (FILL_W + 1)'(row_valid && row_ready);

  always_ff @(posedge clk) begin
    if (!ready_clear_n) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= accepting && !last_now && !row_last && (held_next <= (FILL_W + 1)'(BUFFER_DEPTH - 1));
    end
  end

endmodule
