// Accumulator merge rules

module merge_rules
  import gbe_pkg::*;
(
  input logic             clk,
  input logic             merge_valid,
  input logic [ACC_W-1:0] stored,
  input logic [ACC_W-1:0] partial,
  input logic [ACC_W-1:0] result
);

  localparam logic [COUNT_W-1:0] COUNT_FULL = '1;

  logic             checking = 1'b0;
  logic [ACC_W-1:0] stored_seen;
  logic [ACC_W-1:0] partial_seen;

  logic [COUNT_W-1:0] stored_count;
  logic [SUM_W-1:0]   stored_sum;
  logic [MAX_W-1:0]   stored_max;
  logic [COUNT_W-1:0] partial_count;
  logic [SUM_W-1:0]   partial_sum;
  logic [MAX_W-1:0]   partial_max;
  logic [COUNT_W-1:0] result_count;
  logic [SUM_W-1:0]   result_sum;
  logic [MAX_W-1:0]   result_max;
  logic [63:0]        count_total;

  // Keep the operands of the merge that the result register takes
  always_ff @(posedge clk) begin
    checking <= merge_valid;
    stored_seen <= stored;
    partial_seen <= partial;
  end

  assign {stored_max, stored_sum, stored_count} = stored_seen;
  assign {partial_max, partial_sum, partial_count} = partial_seen;
  assign {result_max, result_sum, result_count} = result;
  assign count_total = 64'(stored_count) + 64'(partial_count);

  always_comb begin
    if (checking) begin
      // Count adds and saturates
      if (count_total >= 64'(COUNT_FULL)) begin
        assert (result_count == COUNT_FULL);
      end else begin
        assert (64'(result_count) == count_total);
      end
      assert (result_count >= stored_count);
      assert (result_count >= partial_count);
      if ((stored_count == COUNT_FULL) || (partial_count == COUNT_FULL)) begin
        assert (result_count == COUNT_FULL);
      end

      // Sum wraps modulo 2^64
      assert (result_sum - stored_sum == partial_sum);

      // Maximum is the signed maximum
      assert ($signed(result_max) >= $signed(stored_max));
      assert ($signed(result_max) >= $signed(partial_max));
      assert ((result_max == stored_max) || (result_max == partial_max));

      // Empty value on either side changes nothing
      if (stored_seen == ACC_EMPTY) begin
        assert (result == partial_seen);
      end
      if (partial_seen == ACC_EMPTY) begin
        assert (result == stored_seen);
      end
    end
  end

endmodule
