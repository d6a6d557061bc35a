// Trie SRAM model with unknown contents

`timescale 1ns / 1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // Start unknown and read unknown after an idle cycle
  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = 'x;
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= 'x;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
