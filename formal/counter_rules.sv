// Event counter rules of the register port (interface document, section
// Register port): reset to 0, a write of any value clears, an event adds
// one and the count wraps at 2^32, and a counter cleared in the cycle in
// which it counts an event reads 1 afterwards

module counter_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        event_pulse,
  input logic [31:0] value
);

  // Inputs and count of the cycle before
  logic        past_valid = 1'b0;
  logic        past_rst_n;
  logic        past_clear;
  logic        past_event;
  logic [31:0] past_value;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst_n <= rst_n;
    past_clear <= clear;
    past_event <= event_pulse;
    past_value <= value;
  end

  always_comb begin
    if (past_valid) begin
      if (!past_rst_n) begin
        assert (value == 32'd0);
      end else if (past_clear) begin
        assert (value == {31'd0, past_event});
      end else if (past_event) begin
        assert (value == past_value + 32'd1);
      end else begin
        assert (value == past_value);
      end
    end
  end

endmodule
