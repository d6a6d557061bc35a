// Accumulator SRAM, free read data

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Read data may take any value, so the proof covers every stored word
  (* anyseq *) logic [127:0] any_data;

  assign rd_out = any_data;

endmodule
