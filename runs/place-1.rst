place-1: first placement of every level
=======================================

The first full-size netlists of all three levels were placed with the
floorplans of the layout flow, scan flops swapped and chains stitched. Setup
was read at SS with ideal clocks and hold at FF.

============  ================  ===========  =========  =====================
Level         Placed cells      Setup WNS    Hold WNS   Floorplan check
============  ================  ===========  =========  =====================
trie_bank     15,420            +205.8 ps    +2.0 ps    passes
aggregator    21,236            +163.3 ps    +5.4 ps    fails: chains of 618
gbe_top       22,527            -163.3 ps    -2.9 ps    fails: 47 unconstrained
============  ================  ===========  =========  =====================

Worst paths
-----------

In the bank the worst path runs from ``g_level[3].bucket_q`` through the
level 4 compare and hash into the level 4 SRAM address, about 15 levels of
logic, with 206 ps to spare. In the aggregator it is the eviction add, from
``u_accum.r2_stored`` to ``u_accum.r3_value``, a ripple of full adders with
163 ps to spare. In the top it runs from ``u_reset.core_reset_n`` to
``u_output.word_credit``::

    Startpoint: u_reset.core_reset_n (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_output.word_credit (rising edge-triggered flip-flop clocked by clk)
    slack (VIOLATED)  -163.3

One registered reset drove every register of the top across the die, and
the path moved between +82 and -299 ps over small changes of the layout.

Diagnosis and fixes
-------------------

* The top's reset is now registered once for each region (west, spine,
  east and the register port), as the partitions already were.
* The aggregator holds 9,880 flops, which do not fit in 16 chains of at most
  600. It now has 20 chains, and the top 64 scan ports.
* The aggregator drives output bits 255:209 with constants, so the top's
  registers for them had no timing arcs. The top now ties those bits at its
  pins.
* The pass stream took about 3,600 repeaters in the top, 1,700 of them in
  the spine. This is left to the routing runs, which read it after global
  routing.

Not run: clock tree, routing, IR drop, DRC and LVS.
