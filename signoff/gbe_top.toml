include = "signoff/gbe_top.limits.toml"
design = "design.json"

[vars]
blocks = "build"

[files]
synth = "build/gbe_top/synth/gbe_top.v"
def = "build/gbe_top/final/gbe_top.def"
gds = "build/gbe_top/final/gbe_top.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Hardened partitions, placed in the top by their abstracts
[[macro]]
name = "trie_bank"
lef = "$blocks/trie_bank/blocks/trie_bank.lef"
lib = { slow = "$blocks/trie_bank/blocks/trie_bank_slow.lib", fast = "$blocks/trie_bank/blocks/trie_bank_fast.lib" }

[[macro]]
name = "aggregator"
lef = "$blocks/aggregator/blocks/aggregator.lef"
lib = { slow = "$blocks/aggregator/blocks/aggregator_slow.lib", fast = "$blocks/aggregator/blocks/aggregator_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/gbe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbe_top.shift.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "with test_mode high both reset pins act straight on the registers, and the tester times them like any other input"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
reason = "asynchronous reset pins, each entering through its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_front.request_toggle*", "u_csr_front.front_in_reset*", "u_csr_core.acknowledge_toggle*", "u_csr_core.core_in_reset*"]
reason = "request and acknowledge toggles and the in-reset flags of the register port, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_csr_front.held_write*", "u_csr_front.held_addr*", "u_csr_front.held_wdata*"]
reason = "held from the request toggle until the acknowledge returns, and read by the core only after the synchronized toggle differs"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.read_data*"]
reason = "held from the acknowledge toggle until the next access, and captured by the front end only after the synchronized toggle agrees"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains of the top, and scan_out[11:0] is tied low in the RTL"
