// Trie SRAM simulation model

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

  // Start from random contents, as silicon does
  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = {$urandom, $urandom};
    end
  end

  // Read data is only valid in the cycle after an enabled access, so
  // return noise after any other cycle to catch a late capture.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
