include = "signoff/aggregator.limits.toml"
design = "designs/aggregator.json"

[files]
synth = "build/aggregator/synth/aggregator.v"
def = "build/aggregator/final/aggregator.def"
gds = "build/aggregator/final/aggregator.gds"
[[macro]]
name = "fakeram_256x128"

# The top bench that tests this partition also holds the other partition's SRAM.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/aggregator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aggregator.shift.sdc"]

# Every partition port is one flop to one flop across a channel, and 500 ps
# of the 1.25 ns period lie outside the partition (constraints/partition_ports.sdc).
[[timing.port]]
name = ["rst_n", "in_*", "ctl_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition holds no reset synchronizer, so test_mode reaches nothing inside it. The port stays so that every level has the same scan ports."
