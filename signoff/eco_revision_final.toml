# Rehearsal of a metal-only ECO on the final top: CONFIG's revision set by
# tie swaps alone (make eco-revision_final). Checks that the rehearsal runs: frozen,
# equiv, rtl, timing, drc and lvs, each with --only and its own --out.
include = ["signoff/gbe_top.limits.toml", "signoff/gbe_top.shared.toml"]
design = "build/eco/revision_final/design.json"

[files]
synth = "build/eco/revision_final/synth/gbe_top.v"
def = "build/eco/revision_final/final/gbe_top.def"
gds = "build/eco/revision_final/final/gbe_top.gds"

# The released layout that the ECO starts from, which make eco-revision_final
# copies beside it: the same cells in the same places, fill too, with the
# same pins, pin order and outline
[frozen]
start = "build/eco/revision_final/base/gbe_top.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO changes wires and vias alone, so that the base layers of the release stay valid"

[[allow]]
what = "unread_input"
names = ["csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "CTRL holds only its enable in bit 0, CACHE_CTRL its enable and flush in bits 0 and 1, and the counters clear on a write of any value, so no register reads the other write data bits (interface document, register port and final revision)"
