include = "signoff/trie_bank.limits.toml"
design = "designs/trie_bank.json"

[files]
synth = "build/trie_bank/synth/trie_bank.v"
def = "build/trie_bank/final/trie_bank.def"
gds = "build/trie_bank/final/trie_bank.gds"

# Release 1.0's layout, as make reference builds it from its commit, fixes the outline and pins
[frozen]
start = "build/release-1.0/build/trie_bank/final/trie_bank.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.1 recovers cells and power and keeps release 1.0's outline, pins and pin order, so that the abstracts that chip integration holds stay valid"
[[macro]]
name = "fakeram_256x64"

# The top bench that tests this partition also holds the other partition's SRAM.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/trie_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trie_bank.shift.sdc"]

# Every partition port is one flop to one flop across a channel, and 500 ps
# of the 1.25 ns period lie outside the partition (constraints/partition_ports.sdc).
[[timing.port]]
name = ["rst_n", "in_*", "ctl_*", "ret_*"]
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
# Each SRAM counts 3 mW in total, and its Liberty gives 2.286 mW on the workload (flow/README.rst).
macro_mw.fakeram_256x64 = 0.714
# Feed points under the top's M7 columns, written by scripts/power_sources.py from the top's grid
sources.VDD = [
  ["M6", 3.184, 3.624], ["M6", 3.184, 7.944], ["M6", 3.184, 12.264], ["M6", 3.184, 16.584], ["M6", 3.184, 20.904], ["M6", 3.184, 25.224],
  ["M6", 3.184, 29.544], ["M6", 3.184, 33.864], ["M6", 3.184, 38.184], ["M6", 3.184, 42.504], ["M6", 3.184, 46.824], ["M6", 3.184, 51.144],
  ["M6", 3.184, 55.464], ["M6", 13.984, 3.624], ["M6", 13.984, 7.944], ["M6", 13.984, 12.264], ["M6", 13.984, 16.584], ["M6", 13.984, 20.904],
  ["M6", 13.984, 25.224], ["M6", 13.984, 29.544], ["M6", 13.984, 33.864], ["M6", 13.984, 38.184], ["M6", 13.984, 42.504], ["M6", 13.984, 46.824],
  ["M6", 13.984, 51.144], ["M6", 13.984, 55.464], ["M6", 24.784, 3.624], ["M6", 24.784, 7.944], ["M6", 24.784, 12.264], ["M6", 24.784, 16.584],
  ["M6", 24.784, 20.904], ["M6", 24.784, 25.224], ["M6", 24.784, 29.544], ["M6", 24.784, 33.864], ["M6", 24.784, 38.184], ["M6", 24.784, 42.504],
  ["M6", 24.784, 46.824], ["M6", 24.784, 51.144], ["M6", 24.784, 55.464], ["M6", 35.584, 3.624], ["M6", 35.584, 7.944], ["M6", 35.584, 12.264],
  ["M6", 35.584, 16.584], ["M6", 35.584, 20.904], ["M6", 35.584, 25.224], ["M6", 35.584, 29.544], ["M6", 35.584, 33.864], ["M6", 35.584, 38.184],
  ["M6", 35.584, 42.504], ["M6", 35.584, 46.824], ["M6", 35.584, 51.144], ["M6", 35.584, 55.464], ["M6", 46.384, 3.624], ["M6", 46.384, 7.944],
  ["M6", 46.384, 12.264], ["M6", 46.384, 16.584], ["M6", 46.384, 20.904], ["M6", 46.384, 25.224], ["M6", 46.384, 29.544], ["M6", 46.384, 33.864],
  ["M6", 46.384, 38.184], ["M6", 46.384, 42.504], ["M6", 46.384, 46.824], ["M6", 46.384, 51.144], ["M6", 46.384, 55.464], ["M6", 57.184, 3.624],
  ["M6", 57.184, 7.944], ["M6", 57.184, 12.264], ["M6", 57.184, 16.584], ["M6", 57.184, 20.904], ["M6", 57.184, 25.224], ["M6", 57.184, 29.544],
  ["M6", 57.184, 33.864], ["M6", 57.184, 38.184], ["M6", 57.184, 42.504], ["M6", 57.184, 46.824], ["M6", 57.184, 51.144], ["M6", 57.184, 55.464],
  ["M6", 67.984, 3.624], ["M6", 67.984, 7.944], ["M6", 67.984, 12.264], ["M6", 67.984, 16.584], ["M6", 67.984, 20.904], ["M6", 67.984, 25.224],
  ["M6", 67.984, 29.544], ["M6", 67.984, 33.864], ["M6", 67.984, 38.184], ["M6", 67.984, 42.504], ["M6", 67.984, 46.824], ["M6", 67.984, 51.144],
  ["M6", 67.984, 55.464], ["M6", 78.784, 3.624], ["M6", 78.784, 7.944], ["M6", 78.784, 12.264], ["M6", 78.784, 16.584], ["M6", 78.784, 20.904],
  ["M6", 78.784, 25.224], ["M6", 78.784, 29.544], ["M6", 78.784, 33.864], ["M6", 78.784, 38.184], ["M6", 78.784, 42.504], ["M6", 78.784, 46.824],
  ["M6", 78.784, 51.144], ["M6", 78.784, 55.464], ["M6", 89.584, 3.624], ["M6", 89.584, 7.944], ["M6", 89.584, 12.264], ["M6", 89.584, 16.584],
  ["M6", 89.584, 20.904], ["M6", 89.584, 25.224], ["M6", 89.584, 29.544], ["M6", 89.584, 33.864], ["M6", 89.584, 38.184], ["M6", 89.584, 42.504],
  ["M6", 89.584, 46.824], ["M6", 89.584, 51.144], ["M6", 89.584, 55.464], ["M6", 95.200, 3.624], ["M6", 95.200, 7.944], ["M6", 95.200, 12.264],
  ["M6", 95.200, 16.584], ["M6", 95.200, 20.904], ["M6", 95.200, 25.224], ["M6", 95.200, 29.544], ["M6", 95.200, 33.864], ["M6", 95.200, 38.184],
  ["M6", 95.200, 42.504], ["M6", 95.200, 46.824], ["M6", 95.200, 51.144], ["M6", 95.200, 55.464], ["M6", 100.384, 3.624], ["M6", 100.384, 7.944],
  ["M6", 100.384, 12.264], ["M6", 100.384, 16.584], ["M6", 100.384, 20.904], ["M6", 100.384, 25.224], ["M6", 100.384, 29.544], ["M6", 100.384, 33.864],
  ["M6", 100.384, 38.184], ["M6", 100.384, 42.504], ["M6", 100.384, 46.824], ["M6", 100.384, 51.144], ["M6", 100.384, 55.464], ["M6", 111.184, 3.624],
  ["M6", 111.184, 7.944], ["M6", 111.184, 12.264], ["M6", 111.184, 16.584], ["M6", 111.184, 20.904], ["M6", 111.184, 25.224], ["M6", 111.184, 29.544],
  ["M6", 111.184, 33.864], ["M6", 111.184, 38.184], ["M6", 111.184, 42.504], ["M6", 111.184, 46.824], ["M6", 111.184, 51.144], ["M6", 111.184, 55.464],
  ["M6", 121.984, 3.624], ["M6", 121.984, 7.944], ["M6", 121.984, 12.264], ["M6", 121.984, 16.584], ["M6", 121.984, 20.904], ["M6", 121.984, 25.224],
  ["M6", 121.984, 29.544], ["M6", 121.984, 33.864], ["M6", 121.984, 38.184], ["M6", 121.984, 42.504], ["M6", 121.984, 46.824], ["M6", 121.984, 51.144],
  ["M6", 121.984, 55.464], ["M6", 132.784, 3.624], ["M6", 132.784, 7.944], ["M6", 132.784, 12.264], ["M6", 132.784, 16.584], ["M6", 132.784, 20.904],
  ["M6", 132.784, 25.224], ["M6", 132.784, 29.544], ["M6", 132.784, 33.864], ["M6", 132.784, 38.184], ["M6", 132.784, 42.504], ["M6", 132.784, 46.824],
  ["M6", 132.784, 51.144], ["M6", 132.784, 55.464], ["M6", 143.584, 3.624], ["M6", 143.584, 7.944], ["M6", 143.584, 12.264], ["M6", 143.584, 16.584],
  ["M6", 143.584, 20.904], ["M6", 143.584, 25.224], ["M6", 143.584, 29.544], ["M6", 143.584, 33.864], ["M6", 143.584, 38.184], ["M6", 143.584, 42.504],
  ["M6", 143.584, 46.824], ["M6", 143.584, 51.144], ["M6", 143.584, 55.464], ["M6", 154.384, 3.624], ["M6", 154.384, 7.944], ["M6", 154.384, 12.264],
  ["M6", 154.384, 16.584], ["M6", 154.384, 20.904], ["M6", 154.384, 25.224], ["M6", 154.384, 29.544], ["M6", 154.384, 33.864], ["M6", 154.384, 38.184],
  ["M6", 154.384, 42.504], ["M6", 154.384, 46.824], ["M6", 154.384, 51.144], ["M6", 154.384, 55.464], ["M6", 165.184, 3.624], ["M6", 165.184, 7.944],
  ["M6", 165.184, 12.264], ["M6", 165.184, 16.584], ["M6", 165.184, 20.904], ["M6", 165.184, 25.224], ["M6", 165.184, 29.544], ["M6", 165.184, 33.864],
  ["M6", 165.184, 38.184], ["M6", 165.184, 42.504], ["M6", 165.184, 46.824], ["M6", 165.184, 51.144], ["M6", 165.184, 55.464], ["M6", 175.984, 3.624],
  ["M6", 175.984, 7.944], ["M6", 175.984, 12.264], ["M6", 175.984, 16.584], ["M6", 175.984, 20.904], ["M6", 175.984, 25.224], ["M6", 175.984, 29.544],
  ["M6", 175.984, 33.864], ["M6", 175.984, 38.184], ["M6", 175.984, 42.504], ["M6", 175.984, 46.824], ["M6", 175.984, 51.144], ["M6", 175.984, 55.464],
]
sources.VSS = [
  ["M6", 12.960, 3.240], ["M6", 12.960, 7.560], ["M6", 12.960, 11.880], ["M6", 12.960, 16.200], ["M6", 12.960, 20.520], ["M6", 12.960, 24.840],
  ["M6", 12.960, 29.160], ["M6", 12.960, 33.480], ["M6", 12.960, 37.800], ["M6", 12.960, 42.120], ["M6", 12.960, 46.440], ["M6", 12.960, 50.760],
  ["M6", 12.960, 55.080], ["M6", 23.760, 3.240], ["M6", 23.760, 7.560], ["M6", 23.760, 11.880], ["M6", 23.760, 16.200], ["M6", 23.760, 20.520],
  ["M6", 23.760, 24.840], ["M6", 23.760, 29.160], ["M6", 23.760, 33.480], ["M6", 23.760, 37.800], ["M6", 23.760, 42.120], ["M6", 23.760, 46.440],
  ["M6", 23.760, 50.760], ["M6", 23.760, 55.080], ["M6", 34.560, 3.240], ["M6", 34.560, 7.560], ["M6", 34.560, 11.880], ["M6", 34.560, 16.200],
  ["M6", 34.560, 20.520], ["M6", 34.560, 24.840], ["M6", 34.560, 29.160], ["M6", 34.560, 33.480], ["M6", 34.560, 37.800], ["M6", 34.560, 42.120],
  ["M6", 34.560, 46.440], ["M6", 34.560, 50.760], ["M6", 34.560, 55.080], ["M6", 45.360, 3.240], ["M6", 45.360, 7.560], ["M6", 45.360, 11.880],
  ["M6", 45.360, 16.200], ["M6", 45.360, 20.520], ["M6", 45.360, 24.840], ["M6", 45.360, 29.160], ["M6", 45.360, 33.480], ["M6", 45.360, 37.800],
  ["M6", 45.360, 42.120], ["M6", 45.360, 46.440], ["M6", 45.360, 50.760], ["M6", 45.360, 55.080], ["M6", 56.160, 3.240], ["M6", 56.160, 7.560],
  ["M6", 56.160, 11.880], ["M6", 56.160, 16.200], ["M6", 56.160, 20.520], ["M6", 56.160, 24.840], ["M6", 56.160, 29.160], ["M6", 56.160, 33.480],
  ["M6", 56.160, 37.800], ["M6", 56.160, 42.120], ["M6", 56.160, 46.440], ["M6", 56.160, 50.760], ["M6", 56.160, 55.080], ["M6", 66.960, 3.240],
  ["M6", 66.960, 7.560], ["M6", 66.960, 11.880], ["M6", 66.960, 16.200], ["M6", 66.960, 20.520], ["M6", 66.960, 24.840], ["M6", 66.960, 29.160],
  ["M6", 66.960, 33.480], ["M6", 66.960, 37.800], ["M6", 66.960, 42.120], ["M6", 66.960, 46.440], ["M6", 66.960, 50.760], ["M6", 66.960, 55.080],
  ["M6", 77.760, 3.240], ["M6", 77.760, 7.560], ["M6", 77.760, 11.880], ["M6", 77.760, 16.200], ["M6", 77.760, 20.520], ["M6", 77.760, 24.840],
  ["M6", 77.760, 29.160], ["M6", 77.760, 33.480], ["M6", 77.760, 37.800], ["M6", 77.760, 42.120], ["M6", 77.760, 46.440], ["M6", 77.760, 50.760],
  ["M6", 77.760, 55.080], ["M6", 88.560, 3.240], ["M6", 88.560, 7.560], ["M6", 88.560, 11.880], ["M6", 88.560, 16.200], ["M6", 88.560, 20.520],
  ["M6", 88.560, 24.840], ["M6", 88.560, 29.160], ["M6", 88.560, 33.480], ["M6", 88.560, 37.800], ["M6", 88.560, 42.120], ["M6", 88.560, 46.440],
  ["M6", 88.560, 50.760], ["M6", 88.560, 55.080], ["M6", 94.176, 3.240], ["M6", 94.176, 7.560], ["M6", 94.176, 11.880], ["M6", 94.176, 16.200],
  ["M6", 94.176, 20.520], ["M6", 94.176, 24.840], ["M6", 94.176, 29.160], ["M6", 94.176, 33.480], ["M6", 94.176, 37.800], ["M6", 94.176, 42.120],
  ["M6", 94.176, 46.440], ["M6", 94.176, 50.760], ["M6", 94.176, 55.080], ["M6", 99.360, 3.240], ["M6", 99.360, 7.560], ["M6", 99.360, 11.880],
  ["M6", 99.360, 16.200], ["M6", 99.360, 20.520], ["M6", 99.360, 24.840], ["M6", 99.360, 29.160], ["M6", 99.360, 33.480], ["M6", 99.360, 37.800],
  ["M6", 99.360, 42.120], ["M6", 99.360, 46.440], ["M6", 99.360, 50.760], ["M6", 99.360, 55.080], ["M6", 110.160, 3.240], ["M6", 110.160, 7.560],
  ["M6", 110.160, 11.880], ["M6", 110.160, 16.200], ["M6", 110.160, 20.520], ["M6", 110.160, 24.840], ["M6", 110.160, 29.160], ["M6", 110.160, 33.480],
  ["M6", 110.160, 37.800], ["M6", 110.160, 42.120], ["M6", 110.160, 46.440], ["M6", 110.160, 50.760], ["M6", 110.160, 55.080], ["M6", 120.960, 3.240],
  ["M6", 120.960, 7.560], ["M6", 120.960, 11.880], ["M6", 120.960, 16.200], ["M6", 120.960, 20.520], ["M6", 120.960, 24.840], ["M6", 120.960, 29.160],
  ["M6", 120.960, 33.480], ["M6", 120.960, 37.800], ["M6", 120.960, 42.120], ["M6", 120.960, 46.440], ["M6", 120.960, 50.760], ["M6", 120.960, 55.080],
  ["M6", 131.760, 3.240], ["M6", 131.760, 7.560], ["M6", 131.760, 11.880], ["M6", 131.760, 16.200], ["M6", 131.760, 20.520], ["M6", 131.760, 24.840],
  ["M6", 131.760, 29.160], ["M6", 131.760, 33.480], ["M6", 131.760, 37.800], ["M6", 131.760, 42.120], ["M6", 131.760, 46.440], ["M6", 131.760, 50.760],
  ["M6", 131.760, 55.080], ["M6", 142.560, 3.240], ["M6", 142.560, 7.560], ["M6", 142.560, 11.880], ["M6", 142.560, 16.200], ["M6", 142.560, 20.520],
  ["M6", 142.560, 24.840], ["M6", 142.560, 29.160], ["M6", 142.560, 33.480], ["M6", 142.560, 37.800], ["M6", 142.560, 42.120], ["M6", 142.560, 46.440],
  ["M6", 142.560, 50.760], ["M6", 142.560, 55.080], ["M6", 153.360, 3.240], ["M6", 153.360, 7.560], ["M6", 153.360, 11.880], ["M6", 153.360, 16.200],
  ["M6", 153.360, 20.520], ["M6", 153.360, 24.840], ["M6", 153.360, 29.160], ["M6", 153.360, 33.480], ["M6", 153.360, 37.800], ["M6", 153.360, 42.120],
  ["M6", 153.360, 46.440], ["M6", 153.360, 50.760], ["M6", 153.360, 55.080], ["M6", 164.160, 3.240], ["M6", 164.160, 7.560], ["M6", 164.160, 11.880],
  ["M6", 164.160, 16.200], ["M6", 164.160, 20.520], ["M6", 164.160, 24.840], ["M6", 164.160, 29.160], ["M6", 164.160, 33.480], ["M6", 164.160, 37.800],
  ["M6", 164.160, 42.120], ["M6", 164.160, 46.440], ["M6", 164.160, 50.760], ["M6", 164.160, 55.080], ["M6", 174.960, 3.240], ["M6", 174.960, 7.560],
  ["M6", 174.960, 11.880], ["M6", 174.960, 16.200], ["M6", 174.960, 20.520], ["M6", 174.960, 24.840], ["M6", 174.960, 29.160], ["M6", 174.960, 33.480],
  ["M6", 174.960, 37.800], ["M6", 174.960, 42.120], ["M6", 174.960, 46.440], ["M6", 174.960, 50.760], ["M6", 174.960, 55.080], ["M6", 185.760, 3.240],
  ["M6", 185.760, 7.560], ["M6", 185.760, 11.880], ["M6", 185.760, 16.200], ["M6", 185.760, 20.520], ["M6", 185.760, 24.840], ["M6", 185.760, 29.160],
  ["M6", 185.760, 33.480], ["M6", 185.760, 37.800], ["M6", 185.760, 42.120], ["M6", 185.760, 46.440], ["M6", 185.760, 50.760], ["M6", 185.760, 55.080],
]
