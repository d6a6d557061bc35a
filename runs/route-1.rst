route-1: first routed partitions, SRAM clocks hung on the leaves
================================================================

Both partitions were taken from placement through the clock tree, global
and detailed routing and fill cells with the settings of
``flow/common/route.mk``. In this run the SRAM clock pins were taken off
the clock net before the tree was built and connected afterwards to the
nearest leaf net of the register tree, so that the tree builder could not
give the SRAMs a tree of their own.

Both partitions routed with no overflow at the end of global routing and no
violation left by the detailed router. In the bank each SRAM found a leaf
within 14 um, and setup met with 169 ps to spare. In the aggregator the SRAMs
stand along the north and south edges and the registers in the middle band,
so the nearest leaves were 95 to 111 um away::

    Clock tree: u_accum.g_ram\[0\].u_ram.u_ram clk on clknet_leaf_41_clk, 108.1 um away
    Clock tree: u_accum.g_ram\[1\].u_ram.u_ram clk on clknet_leaf_35_clk, 94.7 um away

The long wires put the SRAM clocks far behind their registers, and slowed
the edge of the leaf that drove them::

      579.3 source latency u_accum.g_ram[5].u_ram.u_ram/clk ^
     -264.7 target latency u_accum.r2_stored[112]$_DFF_P_/CLK ^
    203.754    0.000  344.513 ^ u_accum.u_queue.read_pointer[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)

Hold at the SRAM inputs then missed by up to 263 ps before repair, and the
repair added 12,596 hold buffers. The 204 ps slew at a register clock pin
would also have failed the 60 ps clock slew limit.

A tree built with the SRAM clock pins left on the clock net, judged at the
clock tree stage, put the eight SRAM clocks at 284 to 328 ps (slow corner),
inside the spread of the registers (266 to 331 ps). The router's tree
builder balances the SRAM pins among the registers, so the detach step was
removed. Run ``route-2`` uses that tree.

============  ==========  ===========  ==========  =============  ============
Partition     Setup WNS   Hold WNS     Cells       Hold buffers   Cell area
============  ==========  ===========  ==========  =============  ============
trie_bank     +169.4 ps   +7.3 ps      16,421      889            2,786 um2
aggregator    +54.8 ps    +5.1 ps      34,676      12,596         6,049 um2
============  ==========  ===========  ==========  =============  ============

The figures are the flow's own, at SS for setup and FF for hold on
extracted wires. No sign-off check was run on this layout.
