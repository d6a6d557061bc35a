spares-1: every level of both revisions laid out with spare cells
==================================================================

Every level of both revisions was laid out again with the spare clusters
of the specification (section Spare cells) and with CONFIG's revision
field drawn from tie cells, on release 1.1.1's bench, constraints,
outlines and pins. This record holds the layouts that release 1.2 is to
repeat, with release 1.1.1's figures beside them.

Runs
----

On 2026-12-26, in the working tree, each level restarted by the flow from
the first stage whose inputs had changed:

* ``make layouts`` and ``make gds-final views-final``: the partitions at
  commit ``fb755f4``, the base top at ``efec318`` and the final top at
  ``dd8dd8e``. Later commits changed no layout setting of a level laid
  out before them, but the make rules of the layout (``tools/layout.mk``)
  gained the spare reports' reach aims after the partitions were laid
  out, which the flow's restart rule counts as a change of the clock tree
  settings: a ``make layouts`` in this tree would redo the partitions
  from the clock tree. That was not run.
* Whole sign-off of every level with ``--record``, each on the layout
  above, in ``build/signoff/<level>``.
* ``make spares``, ``make spares-final``, ``make census``, ``python3
  scripts/cell_census.py gbe_top --revision final``, ``make scan-check``,
  ``make scan-check-final``, ``make xcheck``, ``make xcheck-final``, ``make
  formal``, ``make targets``, ``make targets-final``, ``make flat-timing``,
  ``make flat-timing-final``, ``make abstracts``, ``make abstracts-final``.

Spares
------

=============  ========  ===========  ============  ======================  ==========
Level          Clusters  Spare cells  Share         Reach (aim)             Mean
=============  ========  ===========  ============  ======================  ==========
trie_bank      15        285          1.80%         28.0 um (40 um)         12.5 um
aggregator     19        361          1.57%         51.7 um (60 um)         19.1 um
gbe_top        14        266          1.51%         101.7 um (120 um)       24.4 um
gbe_top final  16        304          1.23%         98.9 um (120 um)        25.9 um
=============  ========  ===========  ============  ======================  ==========

The reach is the largest distance in x plus y from any register to the
nearest free spare register (``spares.rpt``). In the top it is set by the
output registers in the east strip, in the aggregator by a combining
buffer register in the middle band. Every spare cell is ``dont_touch``,
every cluster is complete, and none is in use. Pictures:
``doc/images/<level>_spares.png``.

The revision field: all 16 tie cells of each top were kept through
synthesis (``dont_touch``) and the floorplan (tie repair reported the
revision bit's tie with its two loads as kept), and each idle tie stands
beside the one in use.

Results beside release 1.1.1
----------------------------

=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                     trie_bank               aggregator              gbe_top                 gbe_top final
-------------------------  ----------------------  ----------------------  ----------------------  ----------------------
\                          1.1.1       spares-1    1.1.1       spares-1    1.1.1       spares-1    1.1.1       spares-1
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
placed cells               15,415      15,797      22,467      22,970      17,127      17,629      24,259      24,691
spare cells                0           285         0           361         0           266         0           304
hold buffers               99          105         342         412         1,349       1,532       1,935       2,037
port buffers               369         369         435         427         1,553       1,550       1,575       1,540
clock tree cells           125         135         554         724         335         317         608         613
cell area (um2)            2,574.8     2,617.1     4,977.2     5,054.2     2,651.7     2,700.6     4,007.2     4,057.4
power (mW)                 18.03       18.06       45.48       45.55       125.84      126.01      127.41      127.48
setup slack, SS (ps)       +381.9      +388.4      +185.8      +244.1      +161.6      +162.7      +117.5      +121.9
hold slack, FF (ps)        +8.8        +9.4        +7.0        +8.2        +15.4       +15.1       +15.3       +15.1
worst data slew (ns)       0.199       0.219       0.227       0.245       0.297       0.296       0.298       0.296
worst IR drop, a rail      0.25%       0.25%       0.17%       0.17%       1.19%       1.19%       1.19%       1.19%
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Every level said SIGNOFF PASS (29, 29, 31 and 30 checks passed, the
base top's 8 planted faults all caught). The frozen checks found
release 1.0's outline, pins and pin order at every base level and the base
top's in the final top; every LEF still equals release 1.0's (``make
abstracts``, ``make abstracts-final``).

Over all levels, each bank counted four times, the base revision places
103,787 cells (release 1.1.1: 101,254) and the final revision 110,849
(108,386), against the targets of 107,000 and 111,000 (``make targets``,
``make targets-final``: PASS). The final revision is 151 cells under its
target. Flat timing (``make flat-timing``, ``make flat-timing-final``):
setup +149.9 ps and +126.1 ps at SS (release 1.1.1: +138.7 and +122.9),
hold +12.3 ps at FF in both revisions and both modes. Scan shift passed
every chain of every level (longest 533, 594 in the final top's own
chains), and so did the four-state check and ``make formal``.

Power of a top counts all levels, each bank with its own run's figure.

How the layouts got there
-------------------------

* The aggregator, with setup repair aimed at release 1.0's 150 ps as
  before, stopped at +161.7 ps at the route stage, on an adder path of
  ``u_accum`` (``r2_payload`` to ``r3_value``) whose capture flop was
  clocked 52 ps before its launch flop and carried a hold delay cell. The
  bar is now release 1.1.1's +185.8 ps less 10 ps, so the aim went to
  180 ps: +237.1 ps at the route stage, +244.1 ps at sign-off.
* The base top, aimed at 80 ps as before, signed off at +134.9 ps, worst
  on ``out_ready`` into ``u_output`` behind two hold delay cells. Aimed at
  160 ps, the route stage reached +147.1 ps, and the routed hold ECO then
  cut it to +123.6 ps, because hold repair kept setup only above 0: its
  own timing read 158.5 ps before and 130.2 ps after. With the ECO's hold
  repair held above the same 160 ps (``-setup_margin``), the top signed
  off at +162.7 ps.
* The final top shares the top's settings. Aimed at 80 ps its route stage
  read +77.4 ps (an output port path, which the flow's timer reads worse
  than sign-off) and +115.5 ps on ``out_ready``; aimed at 160 ps it read
  +97.8 ps on ``out_ready`` into ``u_output.head_data[144]``, behind three
  hold delay cells, and signed off at +98.2 ps, 9.3 ps short of its bar.
  One of the three, at the flop's D pin, was no longer needed: every hold
  path through it kept 65.5 ps at FF. The final top's routed ECO now ends
  with a setup recovery (``flow/gbe_top_final/eco_setup.tcl``) that takes
  out such a delay cell where every hold path through it keeps the 15 ps
  margin and 5 ps more without the cell's SS delay; it took out that one
  of the 14 it judged, and the final top signed off at +121.9 ps.

Hold and port buffers
---------------------

The issue's finding asks that spares add to neither the top's input-port
hold buffers nor its port buffers:

=========================================  ============  ============
Base top                                   1.1.1         spares-1
=========================================  ============  ============
hold buffers, ``pass_in_data`` ports       895           856
hold buffers, ``row_data`` ports           332           320
port buffers                               1,553         1,550
hold buffers, all groups                   1,349         1,532
=========================================  ============  ============

Both stay below release 1.1.1's. The top's other hold buffers rose by 183:
61 on the aggregator's ``out_data`` into ``u_output`` (0 before), 65 on
``u_output`` ``head_data`` behind ``AO32`` cells, and the rest spread over
small groups. The aggregator's clock insertion grew (slow view 311 ps, was
284; fast 169, was 158), and the top balances its clock pin by the slow
view, so at FF its flops now launch earlier against ``u_output``.
Over all levels, each bank four times, the base revision has 2,364 hold
buffers (release 1.1.1: 2,087).

What was not done
-----------------

* The port-register clusters stand at the centre of the registers that a
  face's ports reach through two gates. In ``trie_bank`` the west face's
  registers spread over much of the bank, so that cluster stands 58 um
  from the west edge; the grid and the SRAM clusters hold the reach.
* The cause of the aggregator's deeper clock tree was not traced further
  than the two sessions' tree reports.
* The top's first layouts with spares (aim 80 ps, and aim 160 ps without
  the ECO margin) were not signed off in full; their figures above come
  from a whole sign-off (the first) and from the flow's stage reports.
