release-1.1: make release of both revisions from a clean checkout
==================================================================

Release 1.1 is commit ``c9412f2``. It holds the layouts of ``recovery-1``,
which recover release 1.0's hold buffers with no change of function,
constraint, outline or pin. A fresh clone of that commit, in a folder of
its own with an empty build folder (nothing shared with earlier runs), ran
``make release`` (added at commit ``8d45d0d``). In one make it:

1. built release 1.0 from its commit ``1aaec65`` in ``build/release-1.0``
   (``make reference``), beside the synthesis and layouts of every level
   of both revisions;
2. ran ``make signoff RELEASE=1``: the whole sign-off of ``trie_bank``,
   ``aggregator``, ``gbe_top`` and ``gbe_top_final`` with ``--release``,
   under which nothing may be open, then the own checks of both revisions;
3. ran ``make handoff``, which collects the views of every level of both
   revisions;
4. drew DRC a second time on both tops with ``--seed 1``
   (``make drc-second-draw``, each with its own ``--out``).

The clone's files were unchanged at the end (``git status`` clean).

Times
-----

It started at 05:32:57 UTC and ended at 10:49:51 with exit status 0, 317
minutes in all. The start and end of each step are those of
``build/release.log``; a level's sign-off runs from the first file in its
folder to its report.

=====================================================  ==========  ==========  ==========
Step                                                   Start       End         Minutes
=====================================================  ==========  ==========  ==========
release 1.0 and the layouts of both revisions, side    05:32:57    05:53:23    20
by side
``make signoff RELEASE=1``: the layouts seen up to     05:53:23    06:05:11    12
date (reports and views written again)
sign-off of ``trie_bank`` (DRC 374 s)                  06:05:11    06:14:02    9
sign-off of ``aggregator`` (DRC 699 s)                 06:14:07    06:28:41    15
sign-off of ``gbe_top`` (DRC 3,194 s)                  06:28:47    07:26:12    57
sign-off of ``gbe_top_final`` (DRC 3,469 s)            07:26:19    08:24:10    58
own checks of both revisions                           08:24:10    08:50:08    26
``make handoff``                                       08:50:08    08:55:48    6
second DRC draw of both tops                           08:55:48    10:49:51    114
=====================================================  ==========  ==========  ==========

The runs said::

    SIGNOFF PASS trie_bank: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gbe_top: 31 passed; not applicable: lock, antenna, rebuilt
    SIGNOFF PASS gbe_top_final: 30 passed; not applicable: lock, antenna, rebuilt, faults

Each run's record check compared its figures with ``runs/signoff.csv`` of
the commit and passed; the rows there were written by the ``--record`` runs
of ``recovery-1``, the final top's by a run of every check but DRC and
LVS. ``levels`` of both tops read the partitions' runs of
this same make. Every base level's ``frozen`` check kept outline, pins and
pin order against the DEFs of release 1.0 that step 1 built, and the final
top's against the base top's DEF of the same make. The base top's eight
planted faults were all caught (check ``faults``).

The clone stood in a folder with no copy of the locked limits beside it,
so the lock check of each run had nothing to compare and said N/A. The
locked files of commit ``c9412f2`` (the bench and the limits) are those of
the working copy, where ``signoff lock`` compared them and passed (LOCK
PASS, none of the 14 locked files missing or changed), as the lock checks
of the ``--record`` runs of ``recovery-1`` did. ``git diff 1aaec65
c9412f2`` is empty for ``rtl/``, ``tb/``, ``constraints/``, ``eco/``,
``design.json`` and the limits files, so the bench and the constraints are
release 1.0's.

Layouts
-------

The DEFs that step 1 built are equal, byte for byte, to those of the
working tree signed off in ``recovery-1``, at every level of both
revisions, and the DEFs of release 1.0 that it built are equal to those of
the earlier ``make reference`` build (md5 of each compared).

Figures
-------

The figures of every level equal those of the ``recovery-1`` runs, and
lie within 2% of ``runs/signoff.csv`` in each record check. Release 1.0's
figures (``release-1.0``) stand in brackets.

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
  routed netlists: ``trie_bank`` 8 chains, the longest 533 flops,
  ``aggregator`` 20 chains, the longest 494, the base top 64 chains, the
  longest 533, the final top 64 chains, the longest 594. Every chain
  shifts its pattern after exactly its length.
* Four-state check (``make xcheck``, ``make xcheck-final``): no unknown
  control output after reset, 72,432 samples over 1,550 cycles each.
* Proof of the accumulator rules (``make formal``): PASS.
* Targets (``make targets``, ``make targets-final``): PASS. Placed cells
  over all levels, each bank counted four times: 101,254 in the base
  revision (at most 107,000) and 108,386 in the final revision (at most
  111,000), and power at or under release 1.0's at every level.
* Flat timing across the levels (``make flat-timing``,
  ``make flat-timing-final``), setup and hold WNS in ps:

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

Hand-off views
--------------

``make handoff`` wrote every view of both revisions (``handoff: PASS``)
and read each hand-off SDC back alone once (2 clocks, 844 input and 885
output ports at the tops; 1 clock, 209 and 281 at the aggregator). Its
views were compared file by file with those of release 1.0, which
``make handoff`` wrote from the same layouts as ``release-1.0`` (GDS files
from byte 40 on, past the header's dates):

* The same: the LEF of ``trie_bank``, ``aggregator`` and the base top, to
  the byte (size, pins, pin order and obstructions), and both SDCs of
  ``trie_bank``.
* Changed in content: every GDS, routed netlist, SPEF and timing view, as
  the layouts changed.
* Changed in one word: the SDCs of the aggregator and both tops. Each port
  budget counts from a register clock pin near the mean arrival
  (``-reference_pin``), and that pin is now another register; with the
  pin's name masked, every line equals release 1.0's.
* The final top's LEF: its ``VDD`` and ``VSS`` pins, see below.

For chip integration, the outlines, pins and pin order of every base level
are release 1.0's, which ``frozen`` and ``make abstracts`` confirm, so the
abstracts in use stay valid; the timing views, netlists, parasitics and
layouts are new.

Second DRC draw
---------------

``make drc-second-draw`` ran ``signoff run ... --only drc --seed 1`` on
each top, with its own ``--out``. Each run said SIGNOFF PARTIAL, as a run
of one check does, with DRC passed:

=============  ===========================  ==========  ==============  =============
Top            Windows                      Violations  Stock markers   DRC time
=============  ===========================  ==========  ==============  =============
gbe_top        264 of 1,320, seed 1         0           201,169         3,995 s
gbe_top_final  264 of 1,320, seed 1         0           214,386         2,839 s
=============  ===========================  ==========  ==============  =============

Stock markers lie in the rules that stock blocks break too, which the
command does not judge (16 rules in each seed 1 draw, 14 and 15 in the
seed 0 draws). The two draws of a top may share windows; the command does
not list them, so how many of the 1,320 windows were judged in all was
not counted.

Found after the run: the final top's supply pins
------------------------------------------------

In the final top of this release, the LEF, DEF and GDS give ``VDD`` and
``VSS`` one pin shape each, 0.04 um x 0.19 um on M9 at (376.88, 163.08)
and (373.68, 163.08), where release 1.0's final top, and the base top of
both releases, give each the 18 M9 straps of the power grid. Sign-off
passed it: its ``frozen`` check found 0 pin changes against the base top,
so it does not compare these two, IR drop was judged at the points of
``power.sources`` on the straps, and the straps themselves are unchanged.
It was found by reading the hand-off LEFs against release 1.0's.

Cause: the final top places its pins from the base top's pin placement
file. Since the base top places its pins from release 1.0's placement
(``recovery-1``), the pin placer has nothing left to place, and the file it
writes names the supply pins too. Placing them again in the final top cut
each to one small shape.

Fix (commit ``0a12db1``): the final top places only the signal pins from
that file. Laid out again in the working tree, the final top's DEF differs
from this release's only in the two supply pins (42 lines), and its timing
views are unchanged. ``make abstracts`` and ``make abstracts-final``
(commit ``14bc396``) now compare every pin of each LEF, the supply pins
too, with release 1.0's or the base top's; ``abstracts-final`` fails on
this release's final top LEF (``pin VDD changed: 1 shapes, was 18``) and
passes on the fixed one. The mended final top, laid out again in the working tree at commit
``14bc396`` (``make gds-final views-final``), then had a whole sign-off
with ``--release``, in which the lock check compared the locked files and
passed::

    SIGNOFF PASS gbe_top_final: 31 passed; not applicable: antenna, rebuilt, faults

Its 99 figures equal those of this release's final top, but for the time
of the RTL simulation, and its DRC drew the same 264 windows with 0
violations. ``make own-checks-final`` there passed: scan shift (64 chains,
the longest 594), the four-state check, the targets (108,386 cells), flat
timing and ``abstracts-final``. The scan check was run a second time after
a fix of its make rule (commit ``6be52fa``), since the working tree's
partition netlists had been written by an older netlist script (21,142
aggregator cells against 22,475); with them written again it passed with
this release's counts.

What was not run or not checked
-------------------------------

* The clone had no copy of the locked limits beside it, so the lock
  check of each run in it said N/A. The locked files of ``c9412f2`` passed
  ``signoff lock`` in the working copy, and the lock check of the mended
  final top's run there.
* The mended final top (commit ``0a12db1`` and later) was not built from a
  clean checkout, and had no ``make handoff`` and no second DRC draw. Its
  DEF differs from this release's final top only in the shapes of the two
  supply pins, and the seed 1 draw above was of this release's final top.
* DRC judged the windows that each run drew: 36 of ``trie_bank``'s 133,
  73 of the ``aggregator``'s 364 and, with both seeds, up to 528 of each
  top's 1,320.
* The bench, coverage and mutant runs of ``make ci`` were not part of the
  release run; sign-off ran its own.
* The sign-off command's ``frozen`` check does not compare supply pin
  shapes: ``make abstracts`` stands in for that part (the ``tool:`` row
  ``abstracts:supply-pins`` in ``signoff/pending``), and was not in this
  release's run, since it was added after.
