// Pass stream stage

module top_pass_stage (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       valid_in,
  input  logic [gbe_pkg::PASS_W-1:0] data_in,
  output logic                       valid_out,
  output logic [gbe_pkg::PASS_W-1:0] data_out,
  input  logic                       credit_in,
  output logic                       credit_out
);

  logic data_clk;

  // Gate the data register with the incoming valid
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

  // Valid and credit run on the free clock
  always_ff @(posedge clk) begin
    valid_out <= valid_in;
    credit_out <= credit_in;
  end

endmodule
