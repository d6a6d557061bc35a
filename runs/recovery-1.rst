recovery-1: hold buffers recovered in both revisions
=====================================================

Release 1.0 placed 117,819 cells over all levels of the base revision and
125,858 in the final revision, each bank counted four times, against the
requirement's estimates of about 107,000 and 111,000. Of them 18,990 and
20,321 were hold buffers (``census-2``). Their causes are read in
``hold-causes-1``. Four changes of the layout flow act on them, and a
fifth was tried and taken back, each with a record of its own:

========================  ========================================================
Record                    Change
========================  ========================================================
``fix-scan-order-1``      scan chains ordered by clock gate and leaf after the tree
``fix-delay-cells-1``     delay cells ``HB1xp67`` to ``HB4xp67`` for hold repair
``fix-hold-missed-1``     hold repair pads only the ends that miss its margin
``fix-setup-aim-1``       setup repair aimed at release 1.0's slack
``fix-pass-clocks-1``     north pass stage clocked later; withdrawn for port skew
========================  ========================================================

No function, constraint, outline or pin changed. Every base level places
its pins where release 1.0 did, and its sign-off compares outline, pins
and pin order with the DEFs that ``make reference`` builds from commit
``1aaec65``. The final top keeps the base top's. The bench and the
constraints are release 1.0's.

Runs
----

The layouts were made in the working tree by ``make layouts`` and ``make
gds-final views-final`` at commit ``927fd8e``, and each level was signed
off in a whole run with ``--record``. ``make census`` and ``python3
scripts/cell_census.py gbe_top --revision final`` counted the cells, with
``--compare`` against the figures of ``census-2``. The final top had a
partial run only (``--only frozen,slack,electrical,clocks,parasitics,power,ir``,
own ``--out``), in which every group passed, since a whole run did not fit
in the time left for these runs. A later run of every check but DRC and
LVS, with ``--record`` (own ``--out``), passed 28 checks on the same
layout, among them the bench, coverage, mutants, gate simulation,
equivalence and RTL checks, and wrote the final top's figures to
``runs/signoff.csv``; they equal the partial run's. DRC and LVS of this
layout were left to the release run (``release-1.1``). Power is sign-off's, at
the workload of the bench, as in release 1.0. The figures of release 1.0
are those of ``census-2`` and ``release-1.0``.

=============  =============================================  ===========
Level          Sign-off                                       Time
=============  =============================================  ===========
trie_bank      SIGNOFF PASS, 29 passed                        699 s
aggregator     SIGNOFF PASS, 29 passed                        about 1,280 s
gbe_top        SIGNOFF PASS, 31 passed                        about 4,350 s
gbe_top_final  SIGNOFF PARTIAL, 7 groups passed               781 s
gbe_top_final  SIGNOFF PARTIAL, 28 passed; DRC, LVS not run      776 s
=============  =============================================  ===========

Before and after
----------------

=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Figure                     trie_bank               aggregator              gbe_top                 gbe_top final
-------------------------  ----------------------  ----------------------  ----------------------  ----------------------
\                          1.0         now         1.0         now         1.0         now         1.0         now
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
placed cells               15,889      15,415      30,943      22,467      23,320      17,127      31,359      24,259
hold buffers               493         99          8,871       342         8,147       1,349       9,478       1,935
port buffers               369         369         436         435         1,585       1,553       1,593       1,575
repair buffers             869         902         1,528       1,599       1,632       2,325       3,152       3,593
rebuilt logic              47          400         0           464         32          13          42          52
clock tree                 125         125         734         554         399         335         582         608
cell area (um2)            2,751.7     2,574.8     5,704.1     4,977.2     3,303.1     2,651.7     4,746.3     4,007.2
power (mW)                 18.11       18.03       45.62       45.48       127.00      125.84      128.33      127.41
setup slack, SS (ps)       +343.5      +381.9      +147.7      +185.8      +79.8       +161.6      +54.8       +117.5
hold slack, FF (ps)        +9.5        +8.8        +8.0        +7.0        +15.4       +15.4       +15.1       +15.3
worst data slew (ns)       \           0.199       \           0.227       0.308       0.297       0.316       0.298
=========================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Power of a top counts all levels, each bank with its own run's figure.
Over all levels, each bank counted four times, the base revision now
places 101,254 cells (117,819) in 17,928 um2 (20,014), with 2,087 hold
buffers (18,990), and the final revision 108,386 cells (125,858). The
requirement's estimates are about 107,000 and 111,000. The worst data
slew of the partitions in release 1.0 was not taken from its records.

Repair rebuilt more logic in the bank (``remap`` cells, 400 against 47),
which counts apart from the synthesized cells it replaced, and the
aggregator's setup aim of 150 ps added 464. Both netlists stay equal to
their RTL in sign-off's equivalence and RTL checks.

Hold buffers by group
---------------------

=========================================================  ==========  ==========
Level and group                                            1.0         now
=========================================================  ==========  ==========
trie_bank: scan shift paths                                78          10
trie_bank: scan flop outputs to logic inputs               200         0
trie_bank: flop D pins behind AO32                         134         48
trie_bank: SRAM inputs                                     45          32
trie_bank: input ports                                     24          9
aggregator: scan shift paths                               8,179       114
aggregator: input ports to flop D                          611         190
aggregator: flop D pins behind other logic                 53          35
gbe_top: ``pass_in_data`` to ``u_pass_south``              3,194       895
gbe_top: ``row_data`` to ``u_ingress`` ``captured``        1,096       332
gbe_top: to port ``pass_out_data``                         1,032       0
gbe_top: to ``u_merge`` ``g_pair``                         973         0
gbe_top: ``u_aggregator`` ``out_data`` to ``u_output``     687         0
gbe_top: to port ``out_data``                              540         0
gbe_top: scan shift paths                                  178         17
gbe_top final: key cache shift paths                       1,532       41
=========================================================  ==========  ==========

After the tree the top's repair placed 1,293 hold buffers, 1,224 of them
on the two input port groups, where each bit lacks 40 ps to 70 ps at FF
for the reasons of ``hold-causes-1``. Global routing found 8 ends under
the margin and placed 8, the shift-mode session 9 and the routed ECO 39.

The final top places 24,259 cells against the base top's 17,127. Its key
cache holds 3,223 cells of logic (2,187 named under ``u_key_cache`` and
1,036 whose loads all lie in it), against the plan's 4,000 or so, and
993 more cells serve it alone (hold, repair, clock tree and scan
enable), against 2,489 in release 1.0.

What was not done or not checked
--------------------------------

* The runs above were made in the working tree, not from a clean
  checkout, and neither ``make handoff`` nor a second DRC draw of the tops
  was run in them. ``release-1.1`` did both from a clean checkout, on
  layouts equal to these.
* DRC judged the windows that each run drew, as in release 1.0. In the
  working tree the final top had no DRC or LVS run on this layout.
* The scan reorder lengthened the aggregator's wires to 359,776 um from
  294,940 um (sign-off's figure), since a link now runs to a flop of the
  same leaf rather than to the nearest flop. Its routing and DRC passed.
* Own checks in the working tree: ``make scan-check`` (8, 20 and 64 chains,
  longest 533) and ``scan-check-final`` (longest 594), ``xcheck``,
  ``xcheck-final``, ``formal``, ``make targets`` (101,254 cells, power at
  or under release 1.0 at every level) and ``targets-final`` on the final
  top's partial run (108,386 cells, 127.41 mW), and flat timing: base func
  +138.7 ps setup at SS and +7.0 ps hold at FF, shift +14.1 ps hold; final
  func +122.9 ps setup and +7.0 ps hold, shift +14.2 ps hold, on the partial run's netlist and parasitics.
* The hold repair margin stays 15 ps at every end. Keeping it only at the
  partition boundaries was not tried: the partitions' routed hold came out
  6 ps to 8 ps under the stage estimates in release 1.0, and the internal
  shift paths no longer need buffers since the reorder.
* The top's input ports still take about 1,230 hold buffers. Clocking
  their registers earlier moves them off the mean, where the port skew
  bound of the clocks check stops it (``fix-pass-clocks-1``).
