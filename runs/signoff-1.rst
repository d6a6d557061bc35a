signoff-1: first whole sign-off of the partitions
=================================================

Both partitions were run through the whole sign-off command on the layouts
of ``route-2``, with the top-level testbench testing each where it stands.
Every check of function, logic, timing, layout and decks passed. Both
verdicts were FAIL for items of the project's bookkeeping, not of the
design::

    trie_bank   FAIL  design   nothing fails under the pending row trie_bank:design:bench/inside: remove the row
    trie_bank   FAIL  record   1 figures are not in runs/signoff.csv (--record writes them): bench_sustained_end_ns
    aggregator  FAIL  design   nothing fails under the pending row aggregator:design:bench/inside: remove the row
    aggregator  FAIL  structure nothing fails under the pending row aggregator:structure:constant_output: remove the row
    aggregator  FAIL  record   1 figures are not in runs/signoff.csv (--record writes them): bench_sustained_end_ns

The pending rows had been written during an earlier run, in which a
scratch version of the bench read inside the banks and the aggregator's
constant output bits had no allow entry. Both causes were gone when this run
started, so the rows were removed. The workload run had gained the
``sustained_end_ns`` figure, which bounds the power window, and it was
recorded with ``--only bench --record``.

Figures
-------

==========================  ============  ============
Figure                      trie_bank     aggregator
==========================  ============  ============
setup slack, SS             +343.5 ps     +56.6 ps
hold slack, FF              +9.5 ps       +4.9 ps
clock skew                  7.7 ps        27.0 ps
clock-pin slew, TT          30.9 ps       31.1 ps
placed cells                15,889        31,533
utilization                 54.4%         54.1%
power, TT, workload         17.96 mW      23.98 mW
IR drop, worst rail         0.30%         0.23%
router violations, DRC      0, 0          0, 0
lines and branches          100%, 100%    98.2%, 96.9%
mutants, all and control    96.7%, 100%   86.7%, 90%
==========================  ============  ============

Checks of the trie bank's run, as the command printed them (the
aggregator's are the same but for structure)::

    PASS  bench        4 of 4        PASS  grid         7 of 7
    PASS  coverage     3 of 3        PASS  routing      6 of 6
    PASS  mutants      2 of 2        PASS  power        3 of 3
    PASS  gatesim      2 of 2        PASS  ir           2 of 2
    PASS  size         2 of 2        PASS  drc          3 of 3
    PASS  equiv        6 of 6        PASS  lvs          7 of 7
    PASS  rtl          6 of 6        PASS  corners      11 of 11
    PASS  structure    7 of 7        PASS  slack        36 of 36
    PASS  crossings    2 of 2        PASS  clocks       10 of 10
    PASS  placement    4 of 4        PASS  electrical   13 of 13
    PASS  macros       7 of 7        PASS  sdc          20 of 20

Antenna is not applicable, because ASAP7 has no antenna rules. DRC ran the
flow's deck on a sample of windows (36 of 133 in the bank, 73 of 364 in
the aggregator), as the command does for dies of that size. Figures that
depend on the SRAMs rest on their typical-only view and are estimates.

Not run since: a second whole run of either partition with the rows
removed.
