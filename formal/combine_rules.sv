// Row update rules

module combine_rules
  import gbe_pkg::*;
(
  input logic [ACC_W-1:0]    base,
  input logic [MEAS_A_W-1:0] measure_a,
  input logic [MEAS_B_W-1:0] measure_b,
  input logic [ACC_W-1:0]    result
);

  localparam logic [COUNT_W-1:0] COUNT_FULL = '1;

  logic [COUNT_W-1:0] base_count;
  logic [SUM_W-1:0]   base_sum;
  logic [MAX_W-1:0]   base_max;
  logic [COUNT_W-1:0] result_count;
  logic [SUM_W-1:0]   result_sum;
  logic [MAX_W-1:0]   result_max;

  assign {base_max, base_sum, base_count} = base;
  assign {result_max, result_sum, result_count} = result;

  always_comb begin
    // Empty value is count 0, sum 0 and maximum -2^31
    assert (ACC_EMPTY == {32'h8000_0000, 64'd0, 32'd0});

    // Count rises by one and saturates
    if (base_count == COUNT_FULL) begin
      assert (result_count == COUNT_FULL);
    end else begin
      assert (64'(result_count) == 64'(base_count) + 64'd1);
    end
    assert (result_count != '0);

    // Sum wraps modulo 2^64
    assert (result_sum - base_sum == measure_a);

    // Maximum is the signed maximum
    assert ($signed(result_max) >= $signed(base_max));
    assert ($signed(result_max) >= $signed(measure_b));
    assert ((result_max == base_max) || (result_max == measure_b));

    // Empty partial takes the row as it is
    if (base == ACC_EMPTY) begin
      assert (result == {measure_b, measure_a, 32'd1});
    end
  end

endmodule
