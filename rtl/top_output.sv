// East output stage

module top_output
  import gbe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             word_valid,
  input  logic [OUT_W-1:0] word_data,
  output logic             word_credit,
  output logic             out_valid,
  output logic [OUT_W-1:0] out_data,
  input  logic             out_ready,
  output logic             spill_sent,
  output logic             result_sent,
  output logic             end_sent
);

  // The head register is the last of the OUT_STAGE_DEPTH entries that the
  // aggregator holds credits for, and its credit returns at transfer.
  localparam int QUEUE_DEPTH = OUT_STAGE_DEPTH - 1;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int FILL_W = $clog2(QUEUE_DEPTH + 1);

  logic                  port_valid;
  logic [OUT_USED_W-1:0] port_data;
  logic [OUT_USED_W-1:0] entries [QUEUE_DEPTH];
  logic [OUT_USED_W-1:0] head_data;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [FILL_W-1:0]   count;
  logic                 queue_empty;
  logic                 head_free;
  logic                 take;
  logic                 push;
  logic [1:0]           sent_kind;

  // Register the aggregator word at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= word_valid;
    end
  end

  // Bits above the result's max field are zero in every word, so they are
  // tied at the pins rather than carried.
  always_ff @(posedge clk) begin
    port_data <= word_data[OUT_USED_W-1:0];
  end

  // Decide the moves of this cycle
  assign queue_empty = (count == '0);
  assign head_free = !out_valid || out_ready;
  assign take = head_free && !queue_empty;
  assign push = port_valid && !(head_free && queue_empty);

  // Write every arriving word into the free slot and keep out_ready off
  // these enables. A word that bypasses to the head is not counted.
  always_ff @(posedge clk) begin
    if (port_valid) begin
      entries[write_pointer] <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push != take) begin
        count <= push ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // Load the head register next to the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= !queue_empty || port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= queue_empty ? port_data : entries[read_pointer];
    end
  end

  assign out_data = {{(OUT_W - OUT_USED_W){1'b0}}, head_data};

  // Return a credit and note the kind at each transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_credit <= 1'b0;
    end else begin
      word_credit <= out_valid && out_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_kind <= head_data[1:0];
  end

  assign spill_sent = word_credit && (sent_kind == OUT_SPILL);
  assign result_sent = word_credit && (sent_kind == OUT_RESULT);
  assign end_sent = word_credit && (sent_kind == OUT_EOQ);

endmodule
