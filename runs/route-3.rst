route-3: aggregator with one tie cell a constant output
=======================================================

The top's LVS in ``top-signoff-1`` found ``out_data[209]`` to
``out_data[255]`` of ``u_aggregator`` joined inside the partition. The
synthesized netlist drives them from one ``TIELOx1`` through a buffer each,
and the buffer removal ahead of global placement left all 47 pins on the
tie's net. The top, which leaves each pin unconnected, then reads a short.

``flow/common/port_ties.tcl`` now runs after global placement in the
aggregator and the top. It gives every constant output a tie cell of its
own, placed next to its pin, and names each tie net after its port. A first
version kept the tie's original net, named ``out_data[209]``, on another
port, and sign-off's ``structure`` check then read two drivers on
``out_data[209]``. The aggregator was taken again from its floorplan to
GDS and hand-off views.

===============================  ============  ============
Figure                           route-2       route-3
===============================  ============  ============
setup WNS, flow, routed          +54.8 ps      +143.3 ps
hold WNS, flow, routed           +5.1 ps       +11.9 ps
nets on out_data[255:209]        1             47
router violations                0             0
cell area                        5,748 um2     5,704 um2
===============================  ============  ============

The whole sign-off of this layout is ``signoff-3``. trie_bank was not laid
out again.
