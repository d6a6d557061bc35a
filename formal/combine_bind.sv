// Row update checker in the combining buffer

bind agg_combine combine_rules u_combine_rules (
  .base      (s3_base),
  .measure_a (s3_measure_a),
  .measure_b (s3_measure_b),
  .result    (s3_result)
);
