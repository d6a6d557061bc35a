// Registered 2:1 merge stage

module top_merge_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             left_valid,
  input  logic [WIDTH-1:0] left_word,
  input  logic             right_valid,
  input  logic [WIDTH-1:0] right_word,
  output logic             out_valid,
  output logic [WIDTH:0]   out_word
);

  // The grants upstream never give both sides a word in the same cycle,
  // so the select needs no priority state. The top bit records the side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= left_valid || right_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= left_valid ? {1'b0, left_word} : {1'b1, right_word};
  end

endmodule
