# Songkhla-GBE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["row_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
load_ff = 5.0

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[goal]]
figure = "bench_row_rate_pct"
min = 99.0

# Outline at RTL freeze: die 390.528 x 326.160 um
[[goal]]
figure = "die_area_um2"
max = 127375.0
