// Counter rules on every event counter of the register port

bind top_csr_counter counter_rules u_counter_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .clear       (clear),
  .event_pulse (event_pulse),
  .value       (value)
);
