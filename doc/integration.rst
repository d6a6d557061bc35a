Integration notes
=================

Songkhla-GBE is delivered as one hardened block, ``gbe_top``, which holds
four ``trie_bank`` partitions and one ``aggregator`` partition as hardened
macros. You place it in the query offload processor as one of eight engines.
It comes in two revisions, the base revision and the final revision
with a key cache, which share their ports, pins and outline (section Final
revision). This note tells you what the block needs from the chip and what
it gives.
The ports, registers and resets are specified in the interface document,
and the floorplan and timing plan in the implementation plan.

Views
-----

``make handoff`` lays out both revisions and collects the views of every
level into ``build/handoff/<revision>/<level>/``, where the revision is
``base`` or ``final``. The folders ``final/trie_bank`` and
``final/aggregator`` hold copies of the base revision's files, because the
final revision's partitions are the base's own databases. The parasitics
are the ones that sign-off extracted, so run ``make signoff`` first. The
target fails and names each view that it could not find.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``<level>.gds``
     - layout, with the partitions' layouts merged at the top
   * - ``<level>.lef``
     - abstract with pins and obstructions on the level's layers
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing views at SS, TT and FF, each written in its own session from
       the routed and extracted level, with the clock insertion delay inside
       and no driving cell on the pins
   * - ``<level>.v``
     - routed netlist with scan
   * - ``<level>_<corner>.spef``
     - parasitics at SS, TT and FF, as extracted by sign-off
   * - ``<level>.<mode>.sdc``
     - constraints of the functional and shift modes, written by the timer
       from the routed level, so they source no other file. The port
       budgets are resolved into delays against a reference register clock
       pin, and the clocks are propagated. Each is read back alone once.

The LEF of every base level keeps release 1.0's size, origin and pins,
supply pins included, and the final top's keeps the base top's; ``make
abstracts`` and ``make abstracts-final`` check this after a build.

Note that every constant output (``out_data[255:209]`` of the top and of the
aggregator) has a tie cell and a net of its own, so no two pins of a level
are joined inside it.

The SRAMs are the platform's ``fakeram_256x64`` and ``fakeram_256x128``. They
have only a typical timing view, so every figure that depends on them is an
estimate, and the constraints derate them by 10%. They have no layout of
their own, and the GDS holds them as empty cells that you replace with the
real memories.

Edges and budgets
-----------------

The block's pins lie on the faces that the data flow gives them: rows, the
clock and its reset on the west face, results on the east face, the
register port and the pass stream's exit on the north face, and the pass
stream's entry and the scan ports on the south face. The budgets outside
the block are those of the interface document, counted from the mean clock
arrival at the block's registers. ``row_ready`` and ``out_ready`` are
registered next to their pins, so you can drive and sample them across the
full budget.

The filter engine's stream passes through exactly two register stages on
``clk`` in each direction, with no reset. Its credit count therefore needs
no change when the block is reset.

Clocks and resets
-----------------

``clk`` (1.25 ns) enters at the middle of the west face and ``csr_clk``
(20 ns or slower, asynchronous) at the north face. In shift mode both run
at 10 ns from the tester, with ``scan_en`` high. Hold ``test_mode`` low in
functional use: it makes both resets bypass their synchronizers.

``rst_n`` and ``csr_rst_n`` may be asserted and released at any time. Each
must stay low for its minimum length (interface document, section Resets).
After ``rst_n`` rises the block clears its memories with ``row_ready`` low,
for the number of cycles that the interface document gives in its section
Query sequence.

Power
-----

The supply pins of the top are its M9 straps. M8 and M9 carry the top's
grid, which reaches the partitions' M6 straps through M7 via stacks at a
regular pitch, also under the pass band. The static drop is shared out as
1.0% inside each partition and 2.0% in the top, 3% per rail in all, with
the bumps modelled as pad areas on the M9 straps.

Scan
----

The block has 64 chains of at most 600 flops. Chains 0 to 10 hold the top's
``clk`` flops, chain 11 its ``csr_clk`` flops, chains 12 to 43 the four
banks (eight each, ``u_bank0`` first) and chains 44 to 63 the aggregator.
Every chain inverts at each flop, because the ASAP7 scan flop has only an
inverted output, so the data at ``scan_out[k]`` is the data at
``scan_in[k]`` inverted once per flop of the chain. The chain order is
written by the layout flow into each level's reports.

Final revision
--------------

Both revisions are delivered, and you place either one in the same way.
The final revision adds an eight-entry key cache inside the top, ahead of
the banks. Its ports are the base revision's in name, width, edge, pin
location and budget, and so are its outline, modes, clocks, resets and scan
ports. For the same rows it sends the same words, and only their order and
timing can differ, which neither revision fixes.

Its ``trie_bank`` and ``aggregator`` are the base revision's own databases,
not rebuilt, so their views and their sign-off hold for both revisions.
Only ``gbe_top`` has views of its own in ``build/handoff/final/gbe_top``.
The cache's registers join the top's chains 0 to 10, which then hold 594
flops each (``final-route-1``), so use the final revision's own chain order.

At the register port the revisions differ in three addresses:

=======  ==========  ==============  ==========================================
Address  Register    Base revision   Final revision
=======  ==========  ==============  ==========================================
0x0018   CONFIG      reads 0x0010    reads 0x0110 (revision 1 in bits 15:8)
0x001C   CACHE_CTRL  unmapped        enable in bit 0, flush on bit 1, reset 0x1
0x0020   CACHE_HITS  unmapped        rows served by the cache, write to clear
=======  ==========  ==============  ==========================================

An unmapped address reads zero and ignores writes, so your driver can tell
the revisions apart by CONFIG bits 15:8 and run on both. The cache comes
out of reset enabled. A write of 0x3 to CACHE_CTRL flushes it and keeps it
on, and a write of 0x0 turns it off, after which every row goes to its bank
as in the base revision. The interface document gives the bits and the
outcome of accesses that meet a cache event in its section Final revision:
key cache.

.. note::

   The flush rules await the approval of the host driver team. As proposed,
   the cache is flushed at every query start, on a write of CACHE_CTRL with
   bit 1 set and at ``rst_n``. No result depends on them while the flush at
   the query start stays, and a change of them stays inside the top and
   moves no pin or partition.

Spare cells and metal-only changes
----------------------------------

From release 1.2 every level of both revisions carries spare cells in
clusters of 19: a scan register with the gates for its enable and
synchronous reset, two- and three-input gates, AND-OR cells, an XOR,
inverters, buffers, delay cells and a tie cell of each value. The
implementation plan gives the mix, the places and the reach in its section
Spare cells. The clusters are named ``spare_c<cluster>_<role>`` in each
level's netlist and DEF, with every input tied low to the cluster's own
``TIELOx1`` and every output open, so they draw no switching power. Their
registers are off the clock tree and off the scan chains until a change
uses them. Keep them, with their ``dont_touch``, in any netlist that you
rebuild from the views.

Bits 15:8 of CONFIG come from a pair of tie cells each,
``u_csr_core.g_revision[i].u_rev_lo`` and ``u_rev_hi`` side by side in
``gbe_top``, so that a later revision is set in metal and vias alone and
your driver can tell it apart. The base revision reads revision 0 and the
final revision revision 1.

A functional fix on a released top is made in metal and vias only, on the
release's base layers:

1. Write the RTL change as a patch and the layout change as a script of
   the procedures in ``flow/eco/eco_procs.tcl``: ``eco::set_revision`` for
   the revision field, ``eco::take_spare`` for the nearest free spare of a
   cell type and ``eco::connect`` for each new connection. Put both in
   ``eco/rehearsal`` and name the ECO in ``ECO_NAMES`` of the ECO make
   rules, with the sources, the release build and the layout settings it
   starts from.
2. Run ``make eco-<name>``. It synthesizes the changed RTL, applies the
   script to the release's routed database, routes the touched nets again,
   writes the GDS, parasitics and views in ``build/eco/<name>/final``, and
   stops if any cell was added, moved, resized or removed. Its
   ``layers.rpt`` lists the GDS layers that differ from the release's; only
   metal and via layers may.
3. Sign off the result with ``signoff/eco_<name>.toml``, which compares it
   with the release by ``[frozen]`` on base layers, pins, pin order and
   outline, and the netlist with the synthesized change by ``equiv``.

The rehearsal that set the revision of both tops this way is recorded in
``runs/eco-rehearsal-1.rst``.
