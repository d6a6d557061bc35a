# Parts of the top's configuration that both revisions share

[vars]
blocks = "build"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Hardened partitions, placed in the top by their abstracts
[[macro]]
name = "trie_bank"
lef = "$blocks/trie_bank/blocks/trie_bank.lef"
gds = "$blocks/trie_bank/blocks/trie_bank.gds"
lib = { slow = "$blocks/trie_bank/blocks/trie_bank_slow.lib", typical = "$blocks/trie_bank/blocks/trie_bank_typical.lib", fast = "$blocks/trie_bank/blocks/trie_bank_fast.lib" }

[[macro]]
name = "aggregator"
lef = "$blocks/aggregator/blocks/aggregator.lef"
gds = "$blocks/aggregator/blocks/aggregator.gds"
lib = { slow = "$blocks/aggregator/blocks/aggregator_slow.lib", typical = "$blocks/aggregator/blocks/aggregator_typical.lib", fast = "$blocks/aggregator/blocks/aggregator_fast.lib" }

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

[[allow]]
what = "constant_output"
names = ["out_data[209]", "out_data[210]", "out_data[211]", "out_data[212]", "out_data[213]", "out_data[214]", "out_data[215]", "out_data[216]", "out_data[217]", "out_data[218]", "out_data[219]", "out_data[220]", "out_data[221]", "out_data[222]", "out_data[223]", "out_data[224]", "out_data[225]", "out_data[226]", "out_data[227]", "out_data[228]", "out_data[229]", "out_data[230]", "out_data[231]", "out_data[232]", "out_data[233]", "out_data[234]", "out_data[235]", "out_data[236]", "out_data[237]", "out_data[238]", "out_data[239]", "out_data[240]", "out_data[241]", "out_data[242]", "out_data[243]", "out_data[244]", "out_data[245]", "out_data[246]", "out_data[247]", "out_data[248]", "out_data[249]", "out_data[250]", "out_data[251]", "out_data[252]", "out_data[253]", "out_data[254]", "out_data[255]"]
reason = "bits above the result's max field are zero in every output word and are tied at the pins (interface document, output words)"

[[allow]]
what = "unread_input"
names = ["row_data[165]", "row_data[166]", "row_data[167]", "row_data[168]", "row_data[169]", "row_data[170]", "row_data[171]", "row_data[172]", "row_data[173]", "row_data[174]", "row_data[175]", "row_data[176]", "row_data[177]", "row_data[178]", "row_data[179]", "row_data[180]", "row_data[181]", "row_data[182]", "row_data[183]", "row_data[184]", "row_data[185]", "row_data[186]", "row_data[187]", "row_data[188]", "row_data[189]", "row_data[190]", "row_data[191]"]
reason = "row bits 191:165 are reserved and ignored (interface document, rows)"
