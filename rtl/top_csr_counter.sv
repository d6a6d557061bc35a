// Event counter with write clear

module top_csr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [31:0] value
);

  // Keep an event of the clearing cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= {31'd0, event_pulse};
    end else if (event_pulse) begin
      value <= value + 1'b1;
    end
  end

endmodule
