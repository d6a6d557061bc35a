// Merge checker in the accumulator update

bind agg_accum merge_rules u_merge_rules (
  .clk         (clk),
  .merge_valid (r2_valid && !r2_drain),
  .stored      (r2_stored),
  .partial     (r2_payload),
  .result      (r3_value)
);
