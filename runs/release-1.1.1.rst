release-1.1.1: make release of both revisions, with the final top's supply pins mended
========================================================================================

Release 1.1.1 is commit ``726b5b9``. It is release 1.1 (``release-1.1``)
with the final top's ``VDD`` and ``VSS`` pins mended (commit ``0a12db1``),
the LEF check of every pin (``make abstracts``, ``make abstracts-final``,
commit ``14bc396``) among the own checks, and the scan check's netlists
written again when their script changes (``6be52fa``). Function, bench,
constraints, outlines, pins and pin order are those of releases 1.0 and
1.1. A fresh clone of the commit in a folder of its own, beside the locked
limits, with an empty build folder (nothing shared with earlier runs), ran
``make release``, which in one make:

1. built release 1.0 from its commit ``1aaec65`` in ``build/release-1.0``
   (``make reference``), beside the synthesis and layouts of every level
   of both revisions;
2. ran ``make signoff RELEASE=1``: the whole sign-off of ``trie_bank``,
   ``aggregator``, ``gbe_top`` and ``gbe_top_final`` with ``--release``,
   then the own checks of both revisions;
3. ran ``make handoff``;
4. drew DRC a second time on both tops with ``--seed 1``
   (``make drc-second-draw``, each with its own ``--out``).

The clone's files were unchanged at the end (``git status`` clean), and
make ended with exit status 0.

Times
-----

It started at 11:07:20 UTC on 2026-12-26 and ended at 15:41:41, 274
minutes in all (317 for release 1.1). The start and end of each step are
those of ``build/release.log``; a level's sign-off runs from the first file
in its folder to its report.

=====================================================  ==========  ==========  ==========
Step                                                   Start       End         Minutes
=====================================================  ==========  ==========  ==========
release 1.0 and the layouts of both revisions, side    11:07:20    11:30:33    23
by side
``make signoff RELEASE=1``: the layouts seen up to     11:30:33    11:43:11    13
date (reports and views written again)
sign-off of ``trie_bank`` (DRC 464 s)                  11:43:11    11:53:06    10
sign-off of ``aggregator`` (DRC 747 s)                 11:53:10    12:08:53    16
sign-off of ``gbe_top`` (DRC 2,672 s)                  12:08:59    12:57:58    49
sign-off of ``gbe_top_final`` (DRC 3,250 s)            12:58:03    13:52:15    54
own checks of both revisions                           13:52:15    14:15:14    23
``make handoff``                                       14:15:14    14:20:16    5
second DRC draw of both tops                           14:20:16    15:41:41    81
=====================================================  ==========  ==========  ==========

Other work ran beside the first 25 minutes, while the layouts were made
(a sign-off test run of ``trie_bank``, a clean-clone CI run and short
proofs), so the times are not a benchmark.

The runs said::

    SIGNOFF PASS trie_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gbe_top: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS gbe_top_final: 31 passed; not applicable: antenna, rebuilt, faults

This time the lock check of each run compared the locked limits and bench
and passed (none of the 14 locked files missing or changed), so each run counts one check more than in
release 1.1. ``signoff/pending`` holds one row, of the project's own
(``abstracts:supply-pins``, a ``tool:`` row, see below); each run passed
with ``--release`` beside it. Each run's record check compared its figures
with ``runs/signoff.csv`` and passed. ``levels`` of both tops read the
partitions' runs of this same make. Every base level's ``frozen`` check
kept outline, pins and pin order against the DEFs of release 1.0 that
step 1 built, and the final top's against the base top's DEF of the same
make. The base top's eight planted faults were all caught.

Layouts
-------

The DEFs that step 1 built are equal, byte for byte, to those of the
working copy in which the mended final top was signed off
(``release-1.1``, section on the final top's supply pins), at every level
of both revisions. The DEFs of the base levels equal release 1.1's. The
final top's DEF differs from release 1.1's only in the two supply pins:
``diff`` gives 38 lines, the 36 M9 shapes of this release's ``VDD`` and
``VSS`` (18 each) against release 1.1's one shape each. The DEFs of
release 1.0 that step 1 built equal those of release 1.1's reference
build (md5 of each compared).

Figures
-------

Every figure of the four runs equals release 1.1's but the time of the
RTL simulation: 91 of 91 figures of each partition and 99 of 99 of each
top compared, with ``rtl_simulation_s`` the only one that differs. The
figures, with release 1.0's in brackets:

.. list-table::
   :header-rows: 1

   * - Figure
     - trie_bank
     - aggregator
     - gbe_top
     - gbe_top_final
   * - Setup slack at SS (ps)
     - +381.9 (+343.5)
     - +185.8 (+147.7)
     - +161.6 (+79.8)
     - +117.5 (+54.8)
   * - Hold slack at FF (ps)
     - +8.8 (+9.5)
     - +7.0 (+8.0)
     - +15.4 (+15.4)
     - +15.3 (+15.1)
   * - Static IR drop, worst rail
     - 0.25% (0.30%)
     - 0.17% (0.17%)
     - 1.19% (1.20%)
     - 1.19% (1.20%)
   * - Power (mW; the tops count all levels)
     - 18.03 (18.1)
     - 45.48 (45.6)
     - 125.84 (127.0)
     - 127.41 (128.3)
   * - Lines and branches covered
     - 100% / 100%
     - 99.3% / 98.4%
     - 99.4% / 99.2%
     - 99.5% / 99.3%
   * - Mutants caught, all and control
     - 93% / 100%
     - 97% / 100%
     - 97% / 95%
     - 97% / 95%
   * - Row rate of the bench, workload and lowest
     - 99.95% / 99.95%
     - 100% / 100%
     - 100% / 99.09%
     - 99.95% / 99.85%
   * - Clock-pin slew at TT, port skew (ps)
     - 30.8, 5.5
     - 31.4, 20.4
     - 37.3, 42.4
     - 38.0, 41.4
   * - Placed cells
     - 15,415 (15,889)
     - 22,467 (30,943)
     - 17,127 (23,320)
     - 24,259 (31,359)
   * - Cell area (um2)
     - 2,574.8
     - 4,977.2
     - 2,651.7
     - 4,007.2
   * - Wire length (um)
     - 119,620
     - 359,776
     - 475,473
     - 635,499
   * - DRC windows judged, violations
     - 36 of 133, 0
     - 73 of 364, 0
     - 264 of 1,320, 0
     - 264 of 1,320, 0

Every base level's ``frozen`` check found 0 changes of pins, pin order
and outline against release 1.0, and the final top's 0 against the base
top.

Own checks
----------

The own checks of both revisions, in the same make, all passed:

* Scan shift (``make scan-check``, ``make scan-check-final``) on the
  routed netlists: ``trie_bank`` 8 chains, the longest 533 flops
  (15,419 cells traced), ``aggregator`` 20 chains, the longest 494
  (22,475 cells), the base top 64 chains, the longest 533, the final top
  64 chains, the longest 594. Every chain shifts its pattern after exactly
  its length.
* Four-state check (``make xcheck``, ``make xcheck-final``): no unknown
  control output after reset, 72,432 samples over 1,550 cycles each.
* Proof of the accumulator rules (``make formal``, the two tasks of the
  release commit): PASS. The counter task (``formal-counter-1``) came
  after the release commit and was not part of this run.
* Targets (``make targets``, ``make targets-final``): PASS. Placed cells
  over all levels, each bank counted four times: 101,254 in the base
  revision (at most 107,000) and 108,386 in the final revision (at most
  111,000), and power at or under release 1.0's at every level (18.033,
  45.480, 125.844 and 127.411 mW against 18.111, 45.621, 126.998 and
  128.331).
* Flat timing across the levels (``make flat-timing``,
  ``make flat-timing-final``), setup and hold WNS in ps, equal to
  release 1.1's:

  .. list-table::
     :header-rows: 1

     * - Mode and corner
       - Base
       - Final
     * - func, SS
       - +138.7 / +25.7
       - +122.9 / +25.7
     * - func, FF
       - +313.9 / +7.0
       - +305.5 / +7.0
     * - shift, SS
       - +4127.9 / +34.4
       - +4070.9 / +22.4
     * - shift, FF
       - +4558.6 / +14.1
       - +4525.2 / +14.2

* LEF pins (``make abstracts``, ``make abstracts-final``), new in this
  release's run: ``trie_bank`` keeps the size, origin and all 374 pins of
  release 1.0, the ``aggregator`` all 492 and the base top all 1,731,
  supply pins included; the final top keeps all 1,731 pins of the base
  top, supply pins included.

Hand-off views
--------------

``make handoff`` wrote every view of both revisions (``handoff: PASS``)
and read each hand-off SDC back alone once (2 clocks, 844 input and 885
output ports at the tops; 1 clock, 209 and 281 at the aggregator). Its
views were compared file by file with release 1.1's, GDS files apart from
the date stamps of their library and structure headers
(``scripts/gds_copy.py --compare``) and SPEF files apart from their
``*DATE`` line:

* Changed: the final top's LEF and GDS, in the two supply pins. The final
  top's LEF is now equal, byte for byte, to release 1.0's final top LEF
  and to the base top's LEF of this release.
* The same as release 1.1: every other view of both revisions, 64 of the
  66 files: LEFs, SDCs, routed netlists, timing views, SPEF and GDS.

Against release 1.0, then, chip integration sees what ``release-1.1``
lists (new GDS, netlists, SPEF and timing views; SDCs with another
register as the port budgets' reference pin), with every LEF of both
revisions equal to release 1.0's, the final top's included.

Second DRC draw
---------------

``make drc-second-draw`` ran ``signoff run ... --only drc --seed 1`` on
each top, with its own ``--out``. Each run said SIGNOFF PARTIAL, as a run
of one check does, with DRC passed:

=============  ===========================  ==========  ==============  =============
Top            Windows                      Violations  Stock markers   DRC time
=============  ===========================  ==========  ==============  =============
gbe_top        264 of 1,320, seed 1         0           201,169         2,629 s
gbe_top_final  264 of 1,320, seed 1         0           214,386         2,249 s
=============  ===========================  ==========  ==============  =============

Stock markers lie in the 16 rules that stock blocks break too, which the
command does not judge. The base top's seed 1 window files have the same
264 sizes as release 1.1's; the final top's differ, as its M9 supply
straps are now in the windows.

The supply-pin row, tried again
-------------------------------

``signoff/pending`` keeps the ``tool:`` row ``abstracts:supply-pins``: the
sign-off command's ``frozen`` check compares no supply pin shape. Tried
again on 2026-12-26 with ``signoff 1.6d``: a copy of the final top's
configuration, its DEF set to release 1.1's final top DEF (VDD and VSS one
shape each), run with ``--only frozen`` and its own ``--out``, said::

    PASS  frozen       3 of 3 items passed, 95 s
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes

So the row stands, and ``make abstracts`` and ``make abstracts-final``,
which fail on that LEF, stand in; both passed in this release's own
checks.

What was not run or not checked
-------------------------------

* DRC judged the windows that each run drew: 36 of ``trie_bank``'s 133,
  73 of the ``aggregator``'s 364 and, with both seeds, up to 528 of each
  top's 1,320. The seeds are release 1.1's, on the same dies; the 264
  window files of the base top's seed 0 draw have the same sizes as
  release 1.1's, so the draws most likely judged the same windows again.
  That was not checked further.
* The bench, coverage and mutant runs of ``make ci`` were not part of the
  release run; sign-off ran its own. A clean-clone run of ``.ci/run``
  with an empty home passed 10 of 10 at commit ``fce3339``, one commit
  after the release commit (the counter proof and the README).
* The counter task of ``make formal`` (``formal-counter-1``) is not in
  the release commit, and so was not run here.
* The sign-off command's ``frozen`` check does not compare supply pin
  shapes; ``make abstracts`` and ``make abstracts-final`` stand in for
  that part, and passed in this run.
