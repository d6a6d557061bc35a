// Gated flop FIFO

module agg_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               empty,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [DEPTH-1:0]     entry_clk;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // Clock each entry only when it is written
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      stored <= push_data;
    end

    assign entries[entry] = stored;
  end

  // Read the head, or zero past the last entry
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_W'(entry)) begin
        head = entries[entry];
      end
    end
  end

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign empty = (count == '0);

endmodule
