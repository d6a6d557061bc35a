fix-scan-order-1: scan chains ordered by the built clock tree
===============================================================

The aggregator's 8,179 hold buffers on shift paths came from the order of
its chains. Stitched by place before the tree, almost every link ran from
one clock gate's subtree into another's and lost about 27 ps of hold at FF
to the derates on the clock paths that the two flops do not share
(``hold-causes-1``).

Fix
---

After the tree and before repair, ``flow/common/scan_reorder.tcl`` walks
each chain from ``scan_in[k]`` to ``scan_out[k]``, through the buffers and
inverter pairs that repair had put on its links. It keeps the chain's flops,
its length and its first and last flop, so the scan pins and the chain ends
stay where release 1.0 had them, and orders the inner flops by clock gate,
then by leaf net, each group in its former order. It reconnects each
``SI`` to its new predecessor's ``QN`` and takes out the buffers of former
links that then drive nothing. A chain that it cannot walk, or that inverts
an odd number of times on a link, stops the stage with FLW-21. In its first
version it stopped so on the partitions, whose links had repair inverters
on them.

Results
-------

The aggregator with its release 1.0 placement and hold repair with
``BUFx2`` and ``BUFx4`` only, as in release 1.0 (a layout in a scratch
folder, cell lists of release 1.0, the setup aim of 10 ps):

==========================================  ===========  ===========
Figure                                      release 1.0  reordered
==========================================  ===========  ===========
links between leaf nets                     8,796        2,343
hold buffers after the tree                 5,981        806
hold buffers after global routing           2,890        259
placed cells                                30,943       22,917
setup WNS at the route stage (ps)           143.3        87.2
==========================================  ===========  ===========

The setup loss is not from the reorder's wires: the worst path moved to
``ctl_flush``, where hold repair put two buffers at the port, and to an
adder path that setup repair left at its 10 ps aim (``fix-setup-aim-1``).

In the layouts of ``recovery-1`` the reorder reconnected 8,535 scan inputs
of the aggregator (links between leaf nets 8,598 before, 2,061 after),
961 of the bank (973, 234), 1,386 of the top (1,414, 341) and 3,656 of the
final top (3,665, 796), and took out 2, 4, 175 and 242 buffers of former
links. After the tree, 98 shift paths of the aggregator were under the
15 ps margin (7,548 in release 1.0). The key cache's shift paths now take
41 hold buffers (1,532). ``make scan-check`` traced and shifted every chain
of the routed netlists of all three base levels: 8, 20 and 64 chains,
longest 533, all passed.
