include = "signoff/trie_bank.limits.toml"
design = "designs/trie_bank.json"

[files]
synth = "build/trie_bank/synth/trie_bank.v"
def = "build/trie_bank/final/trie_bank.def"
gds = "build/trie_bank/final/trie_bank.gds"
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
