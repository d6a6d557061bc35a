include = "signoff/aggregator.limits.toml"
design = "designs/aggregator.json"

[files]
synth = "build/aggregator/synth/aggregator.v"
def = "build/aggregator/final/aggregator.def"
gds = "build/aggregator/final/aggregator.gds"

# Release 1.0's layout, as make reference builds it from its commit, fixes the outline and pins
[frozen]
start = "build/release-1.0/build/aggregator/final/aggregator.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.1 recovers cells and power and keeps release 1.0's outline, pins and pin order, so that the abstracts that chip integration holds stay valid"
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

[power]
# Activity of the sustained query only, ahead of the stress traffic of the same run
to_ns = "sustained_end_ns"
# Each SRAM counts 5 mW in total, and its Liberty gives 2.285 mW on the workload (flow/README.rst).
macro_mw.fakeram_256x128 = 2.715
# Feed points under the top's M7 columns, written by scripts/power_sources.py from the top's grid
sources.VDD = [
  ["M6", 9.232, 3.624], ["M6", 9.232, 7.944], ["M6", 9.232, 12.264], ["M6", 9.232, 16.584], ["M6", 9.232, 20.904], ["M6", 9.232, 25.224],
  ["M6", 9.232, 29.544], ["M6", 9.232, 33.864], ["M6", 9.232, 38.184], ["M6", 9.232, 42.504], ["M6", 9.232, 46.824], ["M6", 9.232, 51.144],
  ["M6", 9.232, 55.464], ["M6", 9.232, 59.784], ["M6", 9.232, 64.104], ["M6", 9.232, 68.424], ["M6", 9.232, 72.744], ["M6", 9.232, 77.064],
  ["M6", 9.232, 81.384], ["M6", 9.232, 85.704], ["M6", 9.232, 90.024], ["M6", 9.232, 94.344], ["M6", 9.232, 98.664], ["M6", 9.232, 102.984],
  ["M6", 9.232, 107.304], ["M6", 9.232, 111.624], ["M6", 9.232, 115.944], ["M6", 9.232, 120.264], ["M6", 9.232, 124.584], ["M6", 9.232, 128.904],
  ["M6", 9.232, 133.224], ["M6", 9.232, 137.544], ["M6", 9.232, 141.864], ["M6", 9.232, 146.184], ["M6", 9.232, 150.504], ["M6", 9.232, 154.824],
  ["M6", 9.232, 159.144], ["M6", 9.232, 163.464], ["M6", 9.232, 167.784], ["M6", 9.232, 172.104], ["M6", 9.232, 176.424], ["M6", 9.232, 180.744],
  ["M6", 9.232, 185.064], ["M6", 9.232, 189.384], ["M6", 9.232, 193.704], ["M6", 9.232, 198.024], ["M6", 9.232, 202.344], ["M6", 9.232, 206.664],
  ["M6", 9.232, 210.984], ["M6", 9.232, 215.304], ["M6", 9.232, 219.624], ["M6", 9.232, 223.944], ["M6", 9.232, 228.264], ["M6", 9.232, 232.584],
  ["M6", 9.232, 236.904], ["M6", 9.232, 241.224], ["M6", 9.232, 245.544], ["M6", 9.232, 249.864], ["M6", 9.232, 254.184], ["M6", 9.232, 258.504],
  ["M6", 9.232, 262.824], ["M6", 9.232, 267.144], ["M6", 9.232, 271.464], ["M6", 20.032, 3.624], ["M6", 20.032, 7.944], ["M6", 20.032, 12.264],
  ["M6", 20.032, 16.584], ["M6", 20.032, 20.904], ["M6", 20.032, 25.224], ["M6", 20.032, 29.544], ["M6", 20.032, 33.864], ["M6", 20.032, 38.184],
  ["M6", 20.032, 42.504], ["M6", 20.032, 46.824], ["M6", 20.032, 51.144], ["M6", 20.032, 55.464], ["M6", 20.032, 59.784], ["M6", 20.032, 64.104],
  ["M6", 20.032, 68.424], ["M6", 20.032, 72.744], ["M6", 20.032, 77.064], ["M6", 20.032, 81.384], ["M6", 20.032, 85.704], ["M6", 20.032, 90.024],
  ["M6", 20.032, 94.344], ["M6", 20.032, 98.664], ["M6", 20.032, 102.984], ["M6", 20.032, 107.304], ["M6", 20.032, 111.624], ["M6", 20.032, 115.944],
  ["M6", 20.032, 120.264], ["M6", 20.032, 124.584], ["M6", 20.032, 128.904], ["M6", 20.032, 133.224], ["M6", 20.032, 137.544], ["M6", 20.032, 141.864],
  ["M6", 20.032, 146.184], ["M6", 20.032, 150.504], ["M6", 20.032, 154.824], ["M6", 20.032, 159.144], ["M6", 20.032, 163.464], ["M6", 20.032, 167.784],
  ["M6", 20.032, 172.104], ["M6", 20.032, 176.424], ["M6", 20.032, 180.744], ["M6", 20.032, 185.064], ["M6", 20.032, 189.384], ["M6", 20.032, 193.704],
  ["M6", 20.032, 198.024], ["M6", 20.032, 202.344], ["M6", 20.032, 206.664], ["M6", 20.032, 210.984], ["M6", 20.032, 215.304], ["M6", 20.032, 219.624],
  ["M6", 20.032, 223.944], ["M6", 20.032, 228.264], ["M6", 20.032, 232.584], ["M6", 20.032, 236.904], ["M6", 20.032, 241.224], ["M6", 20.032, 245.544],
  ["M6", 20.032, 249.864], ["M6", 20.032, 254.184], ["M6", 20.032, 258.504], ["M6", 20.032, 262.824], ["M6", 20.032, 267.144], ["M6", 20.032, 271.464],
  ["M6", 30.832, 3.624], ["M6", 30.832, 7.944], ["M6", 30.832, 12.264], ["M6", 30.832, 16.584], ["M6", 30.832, 20.904], ["M6", 30.832, 25.224],
  ["M6", 30.832, 29.544], ["M6", 30.832, 33.864], ["M6", 30.832, 38.184], ["M6", 30.832, 42.504], ["M6", 30.832, 46.824], ["M6", 30.832, 51.144],
  ["M6", 30.832, 55.464], ["M6", 30.832, 59.784], ["M6", 30.832, 64.104], ["M6", 30.832, 68.424], ["M6", 30.832, 72.744], ["M6", 30.832, 77.064],
  ["M6", 30.832, 81.384], ["M6", 30.832, 85.704], ["M6", 30.832, 90.024], ["M6", 30.832, 94.344], ["M6", 30.832, 98.664], ["M6", 30.832, 102.984],
  ["M6", 30.832, 107.304], ["M6", 30.832, 111.624], ["M6", 30.832, 115.944], ["M6", 30.832, 120.264], ["M6", 30.832, 124.584], ["M6", 30.832, 128.904],
  ["M6", 30.832, 133.224], ["M6", 30.832, 137.544], ["M6", 30.832, 141.864], ["M6", 30.832, 146.184], ["M6", 30.832, 150.504], ["M6", 30.832, 154.824],
  ["M6", 30.832, 159.144], ["M6", 30.832, 163.464], ["M6", 30.832, 167.784], ["M6", 30.832, 172.104], ["M6", 30.832, 176.424], ["M6", 30.832, 180.744],
  ["M6", 30.832, 185.064], ["M6", 30.832, 189.384], ["M6", 30.832, 193.704], ["M6", 30.832, 198.024], ["M6", 30.832, 202.344], ["M6", 30.832, 206.664],
  ["M6", 30.832, 210.984], ["M6", 30.832, 215.304], ["M6", 30.832, 219.624], ["M6", 30.832, 223.944], ["M6", 30.832, 228.264], ["M6", 30.832, 232.584],
  ["M6", 30.832, 236.904], ["M6", 30.832, 241.224], ["M6", 30.832, 245.544], ["M6", 30.832, 249.864], ["M6", 30.832, 254.184], ["M6", 30.832, 258.504],
  ["M6", 30.832, 262.824], ["M6", 30.832, 267.144], ["M6", 30.832, 271.464], ["M6", 41.632, 3.624], ["M6", 41.632, 7.944], ["M6", 41.632, 12.264],
  ["M6", 41.632, 16.584], ["M6", 41.632, 20.904], ["M6", 41.632, 25.224], ["M6", 41.632, 29.544], ["M6", 41.632, 33.864], ["M6", 41.632, 38.184],
  ["M6", 41.632, 42.504], ["M6", 41.632, 46.824], ["M6", 41.632, 51.144], ["M6", 41.632, 55.464], ["M6", 41.632, 59.784], ["M6", 41.632, 64.104],
  ["M6", 41.632, 68.424], ["M6", 41.632, 72.744], ["M6", 41.632, 77.064], ["M6", 41.632, 81.384], ["M6", 41.632, 85.704], ["M6", 41.632, 90.024],
  ["M6", 41.632, 94.344], ["M6", 41.632, 98.664], ["M6", 41.632, 102.984], ["M6", 41.632, 107.304], ["M6", 41.632, 111.624], ["M6", 41.632, 115.944],
  ["M6", 41.632, 120.264], ["M6", 41.632, 124.584], ["M6", 41.632, 128.904], ["M6", 41.632, 133.224], ["M6", 41.632, 137.544], ["M6", 41.632, 141.864],
  ["M6", 41.632, 146.184], ["M6", 41.632, 150.504], ["M6", 41.632, 154.824], ["M6", 41.632, 159.144], ["M6", 41.632, 163.464], ["M6", 41.632, 167.784],
  ["M6", 41.632, 172.104], ["M6", 41.632, 176.424], ["M6", 41.632, 180.744], ["M6", 41.632, 185.064], ["M6", 41.632, 189.384], ["M6", 41.632, 193.704],
  ["M6", 41.632, 198.024], ["M6", 41.632, 202.344], ["M6", 41.632, 206.664], ["M6", 41.632, 210.984], ["M6", 41.632, 215.304], ["M6", 41.632, 219.624],
  ["M6", 41.632, 223.944], ["M6", 41.632, 228.264], ["M6", 41.632, 232.584], ["M6", 41.632, 236.904], ["M6", 41.632, 241.224], ["M6", 41.632, 245.544],
  ["M6", 41.632, 249.864], ["M6", 41.632, 254.184], ["M6", 41.632, 258.504], ["M6", 41.632, 262.824], ["M6", 41.632, 267.144], ["M6", 41.632, 271.464],
  ["M6", 52.432, 3.624], ["M6", 52.432, 7.944], ["M6", 52.432, 12.264], ["M6", 52.432, 16.584], ["M6", 52.432, 20.904], ["M6", 52.432, 25.224],
  ["M6", 52.432, 29.544], ["M6", 52.432, 33.864], ["M6", 52.432, 38.184], ["M6", 52.432, 42.504], ["M6", 52.432, 46.824], ["M6", 52.432, 51.144],
  ["M6", 52.432, 55.464], ["M6", 52.432, 59.784], ["M6", 52.432, 64.104], ["M6", 52.432, 68.424], ["M6", 52.432, 72.744], ["M6", 52.432, 77.064],
  ["M6", 52.432, 81.384], ["M6", 52.432, 85.704], ["M6", 52.432, 90.024], ["M6", 52.432, 94.344], ["M6", 52.432, 98.664], ["M6", 52.432, 102.984],
  ["M6", 52.432, 107.304], ["M6", 52.432, 111.624], ["M6", 52.432, 115.944], ["M6", 52.432, 120.264], ["M6", 52.432, 124.584], ["M6", 52.432, 128.904],
  ["M6", 52.432, 133.224], ["M6", 52.432, 137.544], ["M6", 52.432, 141.864], ["M6", 52.432, 146.184], ["M6", 52.432, 150.504], ["M6", 52.432, 154.824],
  ["M6", 52.432, 159.144], ["M6", 52.432, 163.464], ["M6", 52.432, 167.784], ["M6", 52.432, 172.104], ["M6", 52.432, 176.424], ["M6", 52.432, 180.744],
  ["M6", 52.432, 185.064], ["M6", 52.432, 189.384], ["M6", 52.432, 193.704], ["M6", 52.432, 198.024], ["M6", 52.432, 202.344], ["M6", 52.432, 206.664],
  ["M6", 52.432, 210.984], ["M6", 52.432, 215.304], ["M6", 52.432, 219.624], ["M6", 52.432, 223.944], ["M6", 52.432, 228.264], ["M6", 52.432, 232.584],
  ["M6", 52.432, 236.904], ["M6", 52.432, 241.224], ["M6", 52.432, 245.544], ["M6", 52.432, 249.864], ["M6", 52.432, 254.184], ["M6", 52.432, 258.504],
  ["M6", 52.432, 262.824], ["M6", 52.432, 267.144], ["M6", 52.432, 271.464], ["M6", 63.232, 3.624], ["M6", 63.232, 7.944], ["M6", 63.232, 12.264],
  ["M6", 63.232, 16.584], ["M6", 63.232, 20.904], ["M6", 63.232, 25.224], ["M6", 63.232, 29.544], ["M6", 63.232, 33.864], ["M6", 63.232, 38.184],
  ["M6", 63.232, 42.504], ["M6", 63.232, 46.824], ["M6", 63.232, 51.144], ["M6", 63.232, 55.464], ["M6", 63.232, 59.784], ["M6", 63.232, 64.104],
  ["M6", 63.232, 68.424], ["M6", 63.232, 72.744], ["M6", 63.232, 77.064], ["M6", 63.232, 81.384], ["M6", 63.232, 85.704], ["M6", 63.232, 90.024],
  ["M6", 63.232, 94.344], ["M6", 63.232, 98.664], ["M6", 63.232, 102.984], ["M6", 63.232, 107.304], ["M6", 63.232, 111.624], ["M6", 63.232, 115.944],
  ["M6", 63.232, 120.264], ["M6", 63.232, 124.584], ["M6", 63.232, 128.904], ["M6", 63.232, 133.224], ["M6", 63.232, 137.544], ["M6", 63.232, 141.864],
  ["M6", 63.232, 146.184], ["M6", 63.232, 150.504], ["M6", 63.232, 154.824], ["M6", 63.232, 159.144], ["M6", 63.232, 163.464], ["M6", 63.232, 167.784],
  ["M6", 63.232, 172.104], ["M6", 63.232, 176.424], ["M6", 63.232, 180.744], ["M6", 63.232, 185.064], ["M6", 63.232, 189.384], ["M6", 63.232, 193.704],
  ["M6", 63.232, 198.024], ["M6", 63.232, 202.344], ["M6", 63.232, 206.664], ["M6", 63.232, 210.984], ["M6", 63.232, 215.304], ["M6", 63.232, 219.624],
  ["M6", 63.232, 223.944], ["M6", 63.232, 228.264], ["M6", 63.232, 232.584], ["M6", 63.232, 236.904], ["M6", 63.232, 241.224], ["M6", 63.232, 245.544],
  ["M6", 63.232, 249.864], ["M6", 63.232, 254.184], ["M6", 63.232, 258.504], ["M6", 63.232, 262.824], ["M6", 63.232, 267.144], ["M6", 63.232, 271.464],
  ["M6", 74.032, 3.624], ["M6", 74.032, 7.944], ["M6", 74.032, 12.264], ["M6", 74.032, 16.584], ["M6", 74.032, 20.904], ["M6", 74.032, 25.224],
  ["M6", 74.032, 29.544], ["M6", 74.032, 33.864], ["M6", 74.032, 38.184], ["M6", 74.032, 42.504], ["M6", 74.032, 46.824], ["M6", 74.032, 51.144],
  ["M6", 74.032, 55.464], ["M6", 74.032, 59.784], ["M6", 74.032, 64.104], ["M6", 74.032, 68.424], ["M6", 74.032, 72.744], ["M6", 74.032, 77.064],
  ["M6", 74.032, 81.384], ["M6", 74.032, 85.704], ["M6", 74.032, 90.024], ["M6", 74.032, 94.344], ["M6", 74.032, 98.664], ["M6", 74.032, 102.984],
  ["M6", 74.032, 107.304], ["M6", 74.032, 111.624], ["M6", 74.032, 115.944], ["M6", 74.032, 120.264], ["M6", 74.032, 124.584], ["M6", 74.032, 128.904],
  ["M6", 74.032, 133.224], ["M6", 74.032, 137.544], ["M6", 74.032, 141.864], ["M6", 74.032, 146.184], ["M6", 74.032, 150.504], ["M6", 74.032, 154.824],
  ["M6", 74.032, 159.144], ["M6", 74.032, 163.464], ["M6", 74.032, 167.784], ["M6", 74.032, 172.104], ["M6", 74.032, 176.424], ["M6", 74.032, 180.744],
  ["M6", 74.032, 185.064], ["M6", 74.032, 189.384], ["M6", 74.032, 193.704], ["M6", 74.032, 198.024], ["M6", 74.032, 202.344], ["M6", 74.032, 206.664],
  ["M6", 74.032, 210.984], ["M6", 74.032, 215.304], ["M6", 74.032, 219.624], ["M6", 74.032, 223.944], ["M6", 74.032, 228.264], ["M6", 74.032, 232.584],
  ["M6", 74.032, 236.904], ["M6", 74.032, 241.224], ["M6", 74.032, 245.544], ["M6", 74.032, 249.864], ["M6", 74.032, 254.184], ["M6", 74.032, 258.504],
  ["M6", 74.032, 262.824], ["M6", 74.032, 267.144], ["M6", 74.032, 271.464], ["M6", 84.832, 3.624], ["M6", 84.832, 7.944], ["M6", 84.832, 12.264],
  ["M6", 84.832, 16.584], ["M6", 84.832, 20.904], ["M6", 84.832, 25.224], ["M6", 84.832, 29.544], ["M6", 84.832, 33.864], ["M6", 84.832, 38.184],
  ["M6", 84.832, 42.504], ["M6", 84.832, 46.824], ["M6", 84.832, 51.144], ["M6", 84.832, 55.464], ["M6", 84.832, 59.784], ["M6", 84.832, 64.104],
  ["M6", 84.832, 68.424], ["M6", 84.832, 72.744], ["M6", 84.832, 77.064], ["M6", 84.832, 81.384], ["M6", 84.832, 85.704], ["M6", 84.832, 90.024],
  ["M6", 84.832, 94.344], ["M6", 84.832, 98.664], ["M6", 84.832, 102.984], ["M6", 84.832, 107.304], ["M6", 84.832, 111.624], ["M6", 84.832, 115.944],
  ["M6", 84.832, 120.264], ["M6", 84.832, 124.584], ["M6", 84.832, 128.904], ["M6", 84.832, 133.224], ["M6", 84.832, 137.544], ["M6", 84.832, 141.864],
  ["M6", 84.832, 146.184], ["M6", 84.832, 150.504], ["M6", 84.832, 154.824], ["M6", 84.832, 159.144], ["M6", 84.832, 163.464], ["M6", 84.832, 167.784],
  ["M6", 84.832, 172.104], ["M6", 84.832, 176.424], ["M6", 84.832, 180.744], ["M6", 84.832, 185.064], ["M6", 84.832, 189.384], ["M6", 84.832, 193.704],
  ["M6", 84.832, 198.024], ["M6", 84.832, 202.344], ["M6", 84.832, 206.664], ["M6", 84.832, 210.984], ["M6", 84.832, 215.304], ["M6", 84.832, 219.624],
  ["M6", 84.832, 223.944], ["M6", 84.832, 228.264], ["M6", 84.832, 232.584], ["M6", 84.832, 236.904], ["M6", 84.832, 241.224], ["M6", 84.832, 245.544],
  ["M6", 84.832, 249.864], ["M6", 84.832, 254.184], ["M6", 84.832, 258.504], ["M6", 84.832, 262.824], ["M6", 84.832, 267.144], ["M6", 84.832, 271.464],
  ["M6", 95.632, 3.624], ["M6", 95.632, 7.944], ["M6", 95.632, 12.264], ["M6", 95.632, 16.584], ["M6", 95.632, 20.904], ["M6", 95.632, 25.224],
  ["M6", 95.632, 29.544], ["M6", 95.632, 33.864], ["M6", 95.632, 38.184], ["M6", 95.632, 42.504], ["M6", 95.632, 46.824], ["M6", 95.632, 51.144],
  ["M6", 95.632, 55.464], ["M6", 95.632, 59.784], ["M6", 95.632, 64.104], ["M6", 95.632, 68.424], ["M6", 95.632, 72.744], ["M6", 95.632, 77.064],
  ["M6", 95.632, 81.384], ["M6", 95.632, 85.704], ["M6", 95.632, 90.024], ["M6", 95.632, 94.344], ["M6", 95.632, 98.664], ["M6", 95.632, 102.984],
  ["M6", 95.632, 107.304], ["M6", 95.632, 111.624], ["M6", 95.632, 115.944], ["M6", 95.632, 120.264], ["M6", 95.632, 124.584], ["M6", 95.632, 128.904],
  ["M6", 95.632, 133.224], ["M6", 95.632, 137.544], ["M6", 95.632, 141.864], ["M6", 95.632, 146.184], ["M6", 95.632, 150.504], ["M6", 95.632, 154.824],
  ["M6", 95.632, 159.144], ["M6", 95.632, 163.464], ["M6", 95.632, 167.784], ["M6", 95.632, 172.104], ["M6", 95.632, 176.424], ["M6", 95.632, 180.744],
  ["M6", 95.632, 185.064], ["M6", 95.632, 189.384], ["M6", 95.632, 193.704], ["M6", 95.632, 198.024], ["M6", 95.632, 202.344], ["M6", 95.632, 206.664],
  ["M6", 95.632, 210.984], ["M6", 95.632, 215.304], ["M6", 95.632, 219.624], ["M6", 95.632, 223.944], ["M6", 95.632, 228.264], ["M6", 95.632, 232.584],
  ["M6", 95.632, 236.904], ["M6", 95.632, 241.224], ["M6", 95.632, 245.544], ["M6", 95.632, 249.864], ["M6", 95.632, 254.184], ["M6", 95.632, 258.504],
  ["M6", 95.632, 262.824], ["M6", 95.632, 267.144], ["M6", 95.632, 271.464], ["M6", 106.432, 3.624], ["M6", 106.432, 7.944], ["M6", 106.432, 12.264],
  ["M6", 106.432, 16.584], ["M6", 106.432, 20.904], ["M6", 106.432, 25.224], ["M6", 106.432, 29.544], ["M6", 106.432, 33.864], ["M6", 106.432, 38.184],
  ["M6", 106.432, 42.504], ["M6", 106.432, 46.824], ["M6", 106.432, 51.144], ["M6", 106.432, 55.464], ["M6", 106.432, 59.784], ["M6", 106.432, 64.104],
  ["M6", 106.432, 68.424], ["M6", 106.432, 72.744], ["M6", 106.432, 77.064], ["M6", 106.432, 81.384], ["M6", 106.432, 85.704], ["M6", 106.432, 90.024],
  ["M6", 106.432, 94.344], ["M6", 106.432, 98.664], ["M6", 106.432, 102.984], ["M6", 106.432, 107.304], ["M6", 106.432, 111.624], ["M6", 106.432, 115.944],
  ["M6", 106.432, 120.264], ["M6", 106.432, 124.584], ["M6", 106.432, 128.904], ["M6", 106.432, 133.224], ["M6", 106.432, 137.544], ["M6", 106.432, 141.864],
  ["M6", 106.432, 146.184], ["M6", 106.432, 150.504], ["M6", 106.432, 154.824], ["M6", 106.432, 159.144], ["M6", 106.432, 163.464], ["M6", 106.432, 167.784],
  ["M6", 106.432, 172.104], ["M6", 106.432, 176.424], ["M6", 106.432, 180.744], ["M6", 106.432, 185.064], ["M6", 106.432, 189.384], ["M6", 106.432, 193.704],
  ["M6", 106.432, 198.024], ["M6", 106.432, 202.344], ["M6", 106.432, 206.664], ["M6", 106.432, 210.984], ["M6", 106.432, 215.304], ["M6", 106.432, 219.624],
  ["M6", 106.432, 223.944], ["M6", 106.432, 228.264], ["M6", 106.432, 232.584], ["M6", 106.432, 236.904], ["M6", 106.432, 241.224], ["M6", 106.432, 245.544],
  ["M6", 106.432, 249.864], ["M6", 106.432, 254.184], ["M6", 106.432, 258.504], ["M6", 106.432, 262.824], ["M6", 106.432, 267.144], ["M6", 106.432, 271.464],
  ["M6", 117.232, 3.624], ["M6", 117.232, 7.944], ["M6", 117.232, 12.264], ["M6", 117.232, 16.584], ["M6", 117.232, 20.904], ["M6", 117.232, 25.224],
  ["M6", 117.232, 29.544], ["M6", 117.232, 33.864], ["M6", 117.232, 38.184], ["M6", 117.232, 42.504], ["M6", 117.232, 46.824], ["M6", 117.232, 51.144],
  ["M6", 117.232, 55.464], ["M6", 117.232, 59.784], ["M6", 117.232, 64.104], ["M6", 117.232, 68.424], ["M6", 117.232, 72.744], ["M6", 117.232, 77.064],
  ["M6", 117.232, 81.384], ["M6", 117.232, 85.704], ["M6", 117.232, 90.024], ["M6", 117.232, 94.344], ["M6", 117.232, 98.664], ["M6", 117.232, 102.984],
  ["M6", 117.232, 107.304], ["M6", 117.232, 111.624], ["M6", 117.232, 115.944], ["M6", 117.232, 120.264], ["M6", 117.232, 124.584], ["M6", 117.232, 128.904],
  ["M6", 117.232, 133.224], ["M6", 117.232, 137.544], ["M6", 117.232, 141.864], ["M6", 117.232, 146.184], ["M6", 117.232, 150.504], ["M6", 117.232, 154.824],
  ["M6", 117.232, 159.144], ["M6", 117.232, 163.464], ["M6", 117.232, 167.784], ["M6", 117.232, 172.104], ["M6", 117.232, 176.424], ["M6", 117.232, 180.744],
  ["M6", 117.232, 185.064], ["M6", 117.232, 189.384], ["M6", 117.232, 193.704], ["M6", 117.232, 198.024], ["M6", 117.232, 202.344], ["M6", 117.232, 206.664],
  ["M6", 117.232, 210.984], ["M6", 117.232, 215.304], ["M6", 117.232, 219.624], ["M6", 117.232, 223.944], ["M6", 117.232, 228.264], ["M6", 117.232, 232.584],
  ["M6", 117.232, 236.904], ["M6", 117.232, 241.224], ["M6", 117.232, 245.544], ["M6", 117.232, 249.864], ["M6", 117.232, 254.184], ["M6", 117.232, 258.504],
  ["M6", 117.232, 262.824], ["M6", 117.232, 267.144], ["M6", 117.232, 271.464],
]
sources.VSS = [
  ["M6", 8.208, 3.240], ["M6", 8.208, 7.560], ["M6", 8.208, 11.880], ["M6", 8.208, 16.200], ["M6", 8.208, 20.520], ["M6", 8.208, 24.840],
  ["M6", 8.208, 29.160], ["M6", 8.208, 33.480], ["M6", 8.208, 37.800], ["M6", 8.208, 42.120], ["M6", 8.208, 46.440], ["M6", 8.208, 50.760],
  ["M6", 8.208, 55.080], ["M6", 8.208, 59.400], ["M6", 8.208, 63.720], ["M6", 8.208, 68.040], ["M6", 8.208, 72.360], ["M6", 8.208, 76.680],
  ["M6", 8.208, 81.000], ["M6", 8.208, 85.320], ["M6", 8.208, 89.640], ["M6", 8.208, 93.960], ["M6", 8.208, 98.280], ["M6", 8.208, 102.600],
  ["M6", 8.208, 106.920], ["M6", 8.208, 111.240], ["M6", 8.208, 115.560], ["M6", 8.208, 119.880], ["M6", 8.208, 124.200], ["M6", 8.208, 128.520],
  ["M6", 8.208, 132.840], ["M6", 8.208, 137.160], ["M6", 8.208, 141.480], ["M6", 8.208, 145.800], ["M6", 8.208, 150.120], ["M6", 8.208, 154.440],
  ["M6", 8.208, 158.760], ["M6", 8.208, 163.080], ["M6", 8.208, 167.400], ["M6", 8.208, 171.720], ["M6", 8.208, 176.040], ["M6", 8.208, 180.360],
  ["M6", 8.208, 184.680], ["M6", 8.208, 189.000], ["M6", 8.208, 193.320], ["M6", 8.208, 197.640], ["M6", 8.208, 201.960], ["M6", 8.208, 206.280],
  ["M6", 8.208, 210.600], ["M6", 8.208, 214.920], ["M6", 8.208, 219.240], ["M6", 8.208, 223.560], ["M6", 8.208, 227.880], ["M6", 8.208, 232.200],
  ["M6", 8.208, 236.520], ["M6", 8.208, 240.840], ["M6", 8.208, 245.160], ["M6", 8.208, 249.480], ["M6", 8.208, 253.800], ["M6", 8.208, 258.120],
  ["M6", 8.208, 262.440], ["M6", 8.208, 266.760], ["M6", 8.208, 271.080], ["M6", 19.008, 3.240], ["M6", 19.008, 7.560], ["M6", 19.008, 11.880],
  ["M6", 19.008, 16.200], ["M6", 19.008, 20.520], ["M6", 19.008, 24.840], ["M6", 19.008, 29.160], ["M6", 19.008, 33.480], ["M6", 19.008, 37.800],
  ["M6", 19.008, 42.120], ["M6", 19.008, 46.440], ["M6", 19.008, 50.760], ["M6", 19.008, 55.080], ["M6", 19.008, 59.400], ["M6", 19.008, 63.720],
  ["M6", 19.008, 68.040], ["M6", 19.008, 72.360], ["M6", 19.008, 76.680], ["M6", 19.008, 81.000], ["M6", 19.008, 85.320], ["M6", 19.008, 89.640],
  ["M6", 19.008, 93.960], ["M6", 19.008, 98.280], ["M6", 19.008, 102.600], ["M6", 19.008, 106.920], ["M6", 19.008, 111.240], ["M6", 19.008, 115.560],
  ["M6", 19.008, 119.880], ["M6", 19.008, 124.200], ["M6", 19.008, 128.520], ["M6", 19.008, 132.840], ["M6", 19.008, 137.160], ["M6", 19.008, 141.480],
  ["M6", 19.008, 145.800], ["M6", 19.008, 150.120], ["M6", 19.008, 154.440], ["M6", 19.008, 158.760], ["M6", 19.008, 163.080], ["M6", 19.008, 167.400],
  ["M6", 19.008, 171.720], ["M6", 19.008, 176.040], ["M6", 19.008, 180.360], ["M6", 19.008, 184.680], ["M6", 19.008, 189.000], ["M6", 19.008, 193.320],
  ["M6", 19.008, 197.640], ["M6", 19.008, 201.960], ["M6", 19.008, 206.280], ["M6", 19.008, 210.600], ["M6", 19.008, 214.920], ["M6", 19.008, 219.240],
  ["M6", 19.008, 223.560], ["M6", 19.008, 227.880], ["M6", 19.008, 232.200], ["M6", 19.008, 236.520], ["M6", 19.008, 240.840], ["M6", 19.008, 245.160],
  ["M6", 19.008, 249.480], ["M6", 19.008, 253.800], ["M6", 19.008, 258.120], ["M6", 19.008, 262.440], ["M6", 19.008, 266.760], ["M6", 19.008, 271.080],
  ["M6", 29.808, 3.240], ["M6", 29.808, 7.560], ["M6", 29.808, 11.880], ["M6", 29.808, 16.200], ["M6", 29.808, 20.520], ["M6", 29.808, 24.840],
  ["M6", 29.808, 29.160], ["M6", 29.808, 33.480], ["M6", 29.808, 37.800], ["M6", 29.808, 42.120], ["M6", 29.808, 46.440], ["M6", 29.808, 50.760],
  ["M6", 29.808, 55.080], ["M6", 29.808, 59.400], ["M6", 29.808, 63.720], ["M6", 29.808, 68.040], ["M6", 29.808, 72.360], ["M6", 29.808, 76.680],
  ["M6", 29.808, 81.000], ["M6", 29.808, 85.320], ["M6", 29.808, 89.640], ["M6", 29.808, 93.960], ["M6", 29.808, 98.280], ["M6", 29.808, 102.600],
  ["M6", 29.808, 106.920], ["M6", 29.808, 111.240], ["M6", 29.808, 115.560], ["M6", 29.808, 119.880], ["M6", 29.808, 124.200], ["M6", 29.808, 128.520],
  ["M6", 29.808, 132.840], ["M6", 29.808, 137.160], ["M6", 29.808, 141.480], ["M6", 29.808, 145.800], ["M6", 29.808, 150.120], ["M6", 29.808, 154.440],
  ["M6", 29.808, 158.760], ["M6", 29.808, 163.080], ["M6", 29.808, 167.400], ["M6", 29.808, 171.720], ["M6", 29.808, 176.040], ["M6", 29.808, 180.360],
  ["M6", 29.808, 184.680], ["M6", 29.808, 189.000], ["M6", 29.808, 193.320], ["M6", 29.808, 197.640], ["M6", 29.808, 201.960], ["M6", 29.808, 206.280],
  ["M6", 29.808, 210.600], ["M6", 29.808, 214.920], ["M6", 29.808, 219.240], ["M6", 29.808, 223.560], ["M6", 29.808, 227.880], ["M6", 29.808, 232.200],
  ["M6", 29.808, 236.520], ["M6", 29.808, 240.840], ["M6", 29.808, 245.160], ["M6", 29.808, 249.480], ["M6", 29.808, 253.800], ["M6", 29.808, 258.120],
  ["M6", 29.808, 262.440], ["M6", 29.808, 266.760], ["M6", 29.808, 271.080], ["M6", 40.608, 3.240], ["M6", 40.608, 7.560], ["M6", 40.608, 11.880],
  ["M6", 40.608, 16.200], ["M6", 40.608, 20.520], ["M6", 40.608, 24.840], ["M6", 40.608, 29.160], ["M6", 40.608, 33.480], ["M6", 40.608, 37.800],
  ["M6", 40.608, 42.120], ["M6", 40.608, 46.440], ["M6", 40.608, 50.760], ["M6", 40.608, 55.080], ["M6", 40.608, 59.400], ["M6", 40.608, 63.720],
  ["M6", 40.608, 68.040], ["M6", 40.608, 72.360], ["M6", 40.608, 76.680], ["M6", 40.608, 81.000], ["M6", 40.608, 85.320], ["M6", 40.608, 89.640],
  ["M6", 40.608, 93.960], ["M6", 40.608, 98.280], ["M6", 40.608, 102.600], ["M6", 40.608, 106.920], ["M6", 40.608, 111.240], ["M6", 40.608, 115.560],
  ["M6", 40.608, 119.880], ["M6", 40.608, 124.200], ["M6", 40.608, 128.520], ["M6", 40.608, 132.840], ["M6", 40.608, 137.160], ["M6", 40.608, 141.480],
  ["M6", 40.608, 145.800], ["M6", 40.608, 150.120], ["M6", 40.608, 154.440], ["M6", 40.608, 158.760], ["M6", 40.608, 163.080], ["M6", 40.608, 167.400],
  ["M6", 40.608, 171.720], ["M6", 40.608, 176.040], ["M6", 40.608, 180.360], ["M6", 40.608, 184.680], ["M6", 40.608, 189.000], ["M6", 40.608, 193.320],
  ["M6", 40.608, 197.640], ["M6", 40.608, 201.960], ["M6", 40.608, 206.280], ["M6", 40.608, 210.600], ["M6", 40.608, 214.920], ["M6", 40.608, 219.240],
  ["M6", 40.608, 223.560], ["M6", 40.608, 227.880], ["M6", 40.608, 232.200], ["M6", 40.608, 236.520], ["M6", 40.608, 240.840], ["M6", 40.608, 245.160],
  ["M6", 40.608, 249.480], ["M6", 40.608, 253.800], ["M6", 40.608, 258.120], ["M6", 40.608, 262.440], ["M6", 40.608, 266.760], ["M6", 40.608, 271.080],
  ["M6", 51.408, 3.240], ["M6", 51.408, 7.560], ["M6", 51.408, 11.880], ["M6", 51.408, 16.200], ["M6", 51.408, 20.520], ["M6", 51.408, 24.840],
  ["M6", 51.408, 29.160], ["M6", 51.408, 33.480], ["M6", 51.408, 37.800], ["M6", 51.408, 42.120], ["M6", 51.408, 46.440], ["M6", 51.408, 50.760],
  ["M6", 51.408, 55.080], ["M6", 51.408, 59.400], ["M6", 51.408, 63.720], ["M6", 51.408, 68.040], ["M6", 51.408, 72.360], ["M6", 51.408, 76.680],
  ["M6", 51.408, 81.000], ["M6", 51.408, 85.320], ["M6", 51.408, 89.640], ["M6", 51.408, 93.960], ["M6", 51.408, 98.280], ["M6", 51.408, 102.600],
  ["M6", 51.408, 106.920], ["M6", 51.408, 111.240], ["M6", 51.408, 115.560], ["M6", 51.408, 119.880], ["M6", 51.408, 124.200], ["M6", 51.408, 128.520],
  ["M6", 51.408, 132.840], ["M6", 51.408, 137.160], ["M6", 51.408, 141.480], ["M6", 51.408, 145.800], ["M6", 51.408, 150.120], ["M6", 51.408, 154.440],
  ["M6", 51.408, 158.760], ["M6", 51.408, 163.080], ["M6", 51.408, 167.400], ["M6", 51.408, 171.720], ["M6", 51.408, 176.040], ["M6", 51.408, 180.360],
  ["M6", 51.408, 184.680], ["M6", 51.408, 189.000], ["M6", 51.408, 193.320], ["M6", 51.408, 197.640], ["M6", 51.408, 201.960], ["M6", 51.408, 206.280],
  ["M6", 51.408, 210.600], ["M6", 51.408, 214.920], ["M6", 51.408, 219.240], ["M6", 51.408, 223.560], ["M6", 51.408, 227.880], ["M6", 51.408, 232.200],
  ["M6", 51.408, 236.520], ["M6", 51.408, 240.840], ["M6", 51.408, 245.160], ["M6", 51.408, 249.480], ["M6", 51.408, 253.800], ["M6", 51.408, 258.120],
  ["M6", 51.408, 262.440], ["M6", 51.408, 266.760], ["M6", 51.408, 271.080], ["M6", 62.208, 3.240], ["M6", 62.208, 7.560], ["M6", 62.208, 11.880],
  ["M6", 62.208, 16.200], ["M6", 62.208, 20.520], ["M6", 62.208, 24.840], ["M6", 62.208, 29.160], ["M6", 62.208, 33.480], ["M6", 62.208, 37.800],
  ["M6", 62.208, 42.120], ["M6", 62.208, 46.440], ["M6", 62.208, 50.760], ["M6", 62.208, 55.080], ["M6", 62.208, 59.400], ["M6", 62.208, 63.720],
  ["M6", 62.208, 68.040], ["M6", 62.208, 72.360], ["M6", 62.208, 76.680], ["M6", 62.208, 81.000], ["M6", 62.208, 85.320], ["M6", 62.208, 89.640],
  ["M6", 62.208, 93.960], ["M6", 62.208, 98.280], ["M6", 62.208, 102.600], ["M6", 62.208, 106.920], ["M6", 62.208, 111.240], ["M6", 62.208, 115.560],
  ["M6", 62.208, 119.880], ["M6", 62.208, 124.200], ["M6", 62.208, 128.520], ["M6", 62.208, 132.840], ["M6", 62.208, 137.160], ["M6", 62.208, 141.480],
  ["M6", 62.208, 145.800], ["M6", 62.208, 150.120], ["M6", 62.208, 154.440], ["M6", 62.208, 158.760], ["M6", 62.208, 163.080], ["M6", 62.208, 167.400],
  ["M6", 62.208, 171.720], ["M6", 62.208, 176.040], ["M6", 62.208, 180.360], ["M6", 62.208, 184.680], ["M6", 62.208, 189.000], ["M6", 62.208, 193.320],
  ["M6", 62.208, 197.640], ["M6", 62.208, 201.960], ["M6", 62.208, 206.280], ["M6", 62.208, 210.600], ["M6", 62.208, 214.920], ["M6", 62.208, 219.240],
  ["M6", 62.208, 223.560], ["M6", 62.208, 227.880], ["M6", 62.208, 232.200], ["M6", 62.208, 236.520], ["M6", 62.208, 240.840], ["M6", 62.208, 245.160],
  ["M6", 62.208, 249.480], ["M6", 62.208, 253.800], ["M6", 62.208, 258.120], ["M6", 62.208, 262.440], ["M6", 62.208, 266.760], ["M6", 62.208, 271.080],
  ["M6", 73.008, 3.240], ["M6", 73.008, 7.560], ["M6", 73.008, 11.880], ["M6", 73.008, 16.200], ["M6", 73.008, 20.520], ["M6", 73.008, 24.840],
  ["M6", 73.008, 29.160], ["M6", 73.008, 33.480], ["M6", 73.008, 37.800], ["M6", 73.008, 42.120], ["M6", 73.008, 46.440], ["M6", 73.008, 50.760],
  ["M6", 73.008, 55.080], ["M6", 73.008, 59.400], ["M6", 73.008, 63.720], ["M6", 73.008, 68.040], ["M6", 73.008, 72.360], ["M6", 73.008, 76.680],
  ["M6", 73.008, 81.000], ["M6", 73.008, 85.320], ["M6", 73.008, 89.640], ["M6", 73.008, 93.960], ["M6", 73.008, 98.280], ["M6", 73.008, 102.600],
  ["M6", 73.008, 106.920], ["M6", 73.008, 111.240], ["M6", 73.008, 115.560], ["M6", 73.008, 119.880], ["M6", 73.008, 124.200], ["M6", 73.008, 128.520],
  ["M6", 73.008, 132.840], ["M6", 73.008, 137.160], ["M6", 73.008, 141.480], ["M6", 73.008, 145.800], ["M6", 73.008, 150.120], ["M6", 73.008, 154.440],
  ["M6", 73.008, 158.760], ["M6", 73.008, 163.080], ["M6", 73.008, 167.400], ["M6", 73.008, 171.720], ["M6", 73.008, 176.040], ["M6", 73.008, 180.360],
  ["M6", 73.008, 184.680], ["M6", 73.008, 189.000], ["M6", 73.008, 193.320], ["M6", 73.008, 197.640], ["M6", 73.008, 201.960], ["M6", 73.008, 206.280],
  ["M6", 73.008, 210.600], ["M6", 73.008, 214.920], ["M6", 73.008, 219.240], ["M6", 73.008, 223.560], ["M6", 73.008, 227.880], ["M6", 73.008, 232.200],
  ["M6", 73.008, 236.520], ["M6", 73.008, 240.840], ["M6", 73.008, 245.160], ["M6", 73.008, 249.480], ["M6", 73.008, 253.800], ["M6", 73.008, 258.120],
  ["M6", 73.008, 262.440], ["M6", 73.008, 266.760], ["M6", 73.008, 271.080], ["M6", 83.808, 3.240], ["M6", 83.808, 7.560], ["M6", 83.808, 11.880],
  ["M6", 83.808, 16.200], ["M6", 83.808, 20.520], ["M6", 83.808, 24.840], ["M6", 83.808, 29.160], ["M6", 83.808, 33.480], ["M6", 83.808, 37.800],
  ["M6", 83.808, 42.120], ["M6", 83.808, 46.440], ["M6", 83.808, 50.760], ["M6", 83.808, 55.080], ["M6", 83.808, 59.400], ["M6", 83.808, 63.720],
  ["M6", 83.808, 68.040], ["M6", 83.808, 72.360], ["M6", 83.808, 76.680], ["M6", 83.808, 81.000], ["M6", 83.808, 85.320], ["M6", 83.808, 89.640],
  ["M6", 83.808, 93.960], ["M6", 83.808, 98.280], ["M6", 83.808, 102.600], ["M6", 83.808, 106.920], ["M6", 83.808, 111.240], ["M6", 83.808, 115.560],
  ["M6", 83.808, 119.880], ["M6", 83.808, 124.200], ["M6", 83.808, 128.520], ["M6", 83.808, 132.840], ["M6", 83.808, 137.160], ["M6", 83.808, 141.480],
  ["M6", 83.808, 145.800], ["M6", 83.808, 150.120], ["M6", 83.808, 154.440], ["M6", 83.808, 158.760], ["M6", 83.808, 163.080], ["M6", 83.808, 167.400],
  ["M6", 83.808, 171.720], ["M6", 83.808, 176.040], ["M6", 83.808, 180.360], ["M6", 83.808, 184.680], ["M6", 83.808, 189.000], ["M6", 83.808, 193.320],
  ["M6", 83.808, 197.640], ["M6", 83.808, 201.960], ["M6", 83.808, 206.280], ["M6", 83.808, 210.600], ["M6", 83.808, 214.920], ["M6", 83.808, 219.240],
  ["M6", 83.808, 223.560], ["M6", 83.808, 227.880], ["M6", 83.808, 232.200], ["M6", 83.808, 236.520], ["M6", 83.808, 240.840], ["M6", 83.808, 245.160],
  ["M6", 83.808, 249.480], ["M6", 83.808, 253.800], ["M6", 83.808, 258.120], ["M6", 83.808, 262.440], ["M6", 83.808, 266.760], ["M6", 83.808, 271.080],
  ["M6", 94.608, 3.240], ["M6", 94.608, 7.560], ["M6", 94.608, 11.880], ["M6", 94.608, 16.200], ["M6", 94.608, 20.520], ["M6", 94.608, 24.840],
  ["M6", 94.608, 29.160], ["M6", 94.608, 33.480], ["M6", 94.608, 37.800], ["M6", 94.608, 42.120], ["M6", 94.608, 46.440], ["M6", 94.608, 50.760],
  ["M6", 94.608, 55.080], ["M6", 94.608, 59.400], ["M6", 94.608, 63.720], ["M6", 94.608, 68.040], ["M6", 94.608, 72.360], ["M6", 94.608, 76.680],
  ["M6", 94.608, 81.000], ["M6", 94.608, 85.320], ["M6", 94.608, 89.640], ["M6", 94.608, 93.960], ["M6", 94.608, 98.280], ["M6", 94.608, 102.600],
  ["M6", 94.608, 106.920], ["M6", 94.608, 111.240], ["M6", 94.608, 115.560], ["M6", 94.608, 119.880], ["M6", 94.608, 124.200], ["M6", 94.608, 128.520],
  ["M6", 94.608, 132.840], ["M6", 94.608, 137.160], ["M6", 94.608, 141.480], ["M6", 94.608, 145.800], ["M6", 94.608, 150.120], ["M6", 94.608, 154.440],
  ["M6", 94.608, 158.760], ["M6", 94.608, 163.080], ["M6", 94.608, 167.400], ["M6", 94.608, 171.720], ["M6", 94.608, 176.040], ["M6", 94.608, 180.360],
  ["M6", 94.608, 184.680], ["M6", 94.608, 189.000], ["M6", 94.608, 193.320], ["M6", 94.608, 197.640], ["M6", 94.608, 201.960], ["M6", 94.608, 206.280],
  ["M6", 94.608, 210.600], ["M6", 94.608, 214.920], ["M6", 94.608, 219.240], ["M6", 94.608, 223.560], ["M6", 94.608, 227.880], ["M6", 94.608, 232.200],
  ["M6", 94.608, 236.520], ["M6", 94.608, 240.840], ["M6", 94.608, 245.160], ["M6", 94.608, 249.480], ["M6", 94.608, 253.800], ["M6", 94.608, 258.120],
  ["M6", 94.608, 262.440], ["M6", 94.608, 266.760], ["M6", 94.608, 271.080], ["M6", 105.408, 3.240], ["M6", 105.408, 7.560], ["M6", 105.408, 11.880],
  ["M6", 105.408, 16.200], ["M6", 105.408, 20.520], ["M6", 105.408, 24.840], ["M6", 105.408, 29.160], ["M6", 105.408, 33.480], ["M6", 105.408, 37.800],
  ["M6", 105.408, 42.120], ["M6", 105.408, 46.440], ["M6", 105.408, 50.760], ["M6", 105.408, 55.080], ["M6", 105.408, 59.400], ["M6", 105.408, 63.720],
  ["M6", 105.408, 68.040], ["M6", 105.408, 72.360], ["M6", 105.408, 76.680], ["M6", 105.408, 81.000], ["M6", 105.408, 85.320], ["M6", 105.408, 89.640],
  ["M6", 105.408, 93.960], ["M6", 105.408, 98.280], ["M6", 105.408, 102.600], ["M6", 105.408, 106.920], ["M6", 105.408, 111.240], ["M6", 105.408, 115.560],
  ["M6", 105.408, 119.880], ["M6", 105.408, 124.200], ["M6", 105.408, 128.520], ["M6", 105.408, 132.840], ["M6", 105.408, 137.160], ["M6", 105.408, 141.480],
  ["M6", 105.408, 145.800], ["M6", 105.408, 150.120], ["M6", 105.408, 154.440], ["M6", 105.408, 158.760], ["M6", 105.408, 163.080], ["M6", 105.408, 167.400],
  ["M6", 105.408, 171.720], ["M6", 105.408, 176.040], ["M6", 105.408, 180.360], ["M6", 105.408, 184.680], ["M6", 105.408, 189.000], ["M6", 105.408, 193.320],
  ["M6", 105.408, 197.640], ["M6", 105.408, 201.960], ["M6", 105.408, 206.280], ["M6", 105.408, 210.600], ["M6", 105.408, 214.920], ["M6", 105.408, 219.240],
  ["M6", 105.408, 223.560], ["M6", 105.408, 227.880], ["M6", 105.408, 232.200], ["M6", 105.408, 236.520], ["M6", 105.408, 240.840], ["M6", 105.408, 245.160],
  ["M6", 105.408, 249.480], ["M6", 105.408, 253.800], ["M6", 105.408, 258.120], ["M6", 105.408, 262.440], ["M6", 105.408, 266.760], ["M6", 105.408, 271.080],
  ["M6", 116.208, 3.240], ["M6", 116.208, 7.560], ["M6", 116.208, 11.880], ["M6", 116.208, 16.200], ["M6", 116.208, 20.520], ["M6", 116.208, 24.840],
  ["M6", 116.208, 29.160], ["M6", 116.208, 33.480], ["M6", 116.208, 37.800], ["M6", 116.208, 42.120], ["M6", 116.208, 46.440], ["M6", 116.208, 50.760],
  ["M6", 116.208, 55.080], ["M6", 116.208, 59.400], ["M6", 116.208, 63.720], ["M6", 116.208, 68.040], ["M6", 116.208, 72.360], ["M6", 116.208, 76.680],
  ["M6", 116.208, 81.000], ["M6", 116.208, 85.320], ["M6", 116.208, 89.640], ["M6", 116.208, 93.960], ["M6", 116.208, 98.280], ["M6", 116.208, 102.600],
  ["M6", 116.208, 106.920], ["M6", 116.208, 111.240], ["M6", 116.208, 115.560], ["M6", 116.208, 119.880], ["M6", 116.208, 124.200], ["M6", 116.208, 128.520],
  ["M6", 116.208, 132.840], ["M6", 116.208, 137.160], ["M6", 116.208, 141.480], ["M6", 116.208, 145.800], ["M6", 116.208, 150.120], ["M6", 116.208, 154.440],
  ["M6", 116.208, 158.760], ["M6", 116.208, 163.080], ["M6", 116.208, 167.400], ["M6", 116.208, 171.720], ["M6", 116.208, 176.040], ["M6", 116.208, 180.360],
  ["M6", 116.208, 184.680], ["M6", 116.208, 189.000], ["M6", 116.208, 193.320], ["M6", 116.208, 197.640], ["M6", 116.208, 201.960], ["M6", 116.208, 206.280],
  ["M6", 116.208, 210.600], ["M6", 116.208, 214.920], ["M6", 116.208, 219.240], ["M6", 116.208, 223.560], ["M6", 116.208, 227.880], ["M6", 116.208, 232.200],
  ["M6", 116.208, 236.520], ["M6", 116.208, 240.840], ["M6", 116.208, 245.160], ["M6", 116.208, 249.480], ["M6", 116.208, 253.800], ["M6", 116.208, 258.120],
  ["M6", 116.208, 262.440], ["M6", 116.208, 266.760], ["M6", 116.208, 271.080],
]
[[allow]]
what = "constant_output"
names = ["out_data[209]", "out_data[210]", "out_data[211]", "out_data[212]", "out_data[213]", "out_data[214]", "out_data[215]", "out_data[216]", "out_data[217]", "out_data[218]", "out_data[219]", "out_data[220]", "out_data[221]", "out_data[222]", "out_data[223]", "out_data[224]", "out_data[225]", "out_data[226]", "out_data[227]", "out_data[228]", "out_data[229]", "out_data[230]", "out_data[231]", "out_data[232]", "out_data[233]", "out_data[234]", "out_data[235]", "out_data[236]", "out_data[237]", "out_data[238]", "out_data[239]", "out_data[240]", "out_data[241]", "out_data[242]", "out_data[243]", "out_data[244]", "out_data[245]", "out_data[246]", "out_data[247]", "out_data[248]", "out_data[249]", "out_data[250]", "out_data[251]", "out_data[252]", "out_data[253]", "out_data[254]", "out_data[255]"]
reason = "bits above the result's max field are zero in every output word (interface document, output words)"
