release-1.0: make signoff RELEASE=1 of both revisions from a clean checkout
===========================================================================

Release 1.0 is commit ``1aaec65``. A fresh clone of that commit, beside the
working copy, was given an empty ``build`` folder of its own (nothing shared
with earlier runs), and ``make signoff RELEASE=1`` was run in it, one step
at a time. It synthesized every level, laid out both partitions, the base
top and the final top to GDS, ran the whole sign-off of each of the four
levels with ``--release``, under which nothing may be open, and then the
project's own checks of both revisions. The clone's files were unchanged at
the end (``git status`` clean).

It started at 17:02 UTC and ended at 20:04 with exit status 0, 181 minutes
in all: the layouts of both revisions 21 minutes, the sign-off of
``trie_bank`` 8, ``aggregator`` 17, ``gbe_top`` 56 (DRC 3,121 s),
``gbe_top_final`` 58 (DRC 3,466 s), and the own checks 21. The runs said::

    SIGNOFF PASS trie_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gbe_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS gbe_top_final: 31 passed; not applicable: antenna, rebuilt, faults

In each run the lock check compared the locked limits and passed, and the
record check compared the run's figures with ``runs/signoff.csv`` and
passed; ``levels`` of both tops read the partitions' runs of this same
make. The base top's eight planted faults were all caught (check
``faults``, 215 s). The final top's ``frozen`` check kept its outline,
pins and pin order against the base top's DEF of the same make (0 changes).
DRC judged 264 of each top's 1,320 windows as the command draws them; a
partition's run judged 36 of 133 (``trie_bank``) and 73 of 364
(``aggregator``).

The final DEF of every level, the final top's included, is equal line for
line to that of the layouts signed off in ``release-1`` and
``final-signoff-1``, so the figures below are those runs' figures again.

.. list-table::
   :header-rows: 1

   * - Figure
     - trie_bank
     - aggregator
     - gbe_top
     - gbe_top_final
   * - Setup slack at SS (ps)
     - +343.5
     - +147.7
     - +79.8
     - +54.8
   * - Hold slack (ps)
     - +9.5
     - +8.0
     - +15.4
     - +15.1
   * - Static IR drop, worst rail
     - 0.30%
     - 0.17%
     - 1.20%
     - 1.20%
   * - Power (mW; the tops count all levels)
     - 18.1
     - 45.6
     - 127.0
     - 128.3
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
   * - Clock-pin slew at TT, port skew
     - 30.9 ps, 3.9 ps
     - 29.7 ps, 12.4 ps
     - 37.7 ps, 25.2 ps
     - 36.6 ps, 44.0 ps
   * - Placed cells
     - 15,889
     - 30,943
     - 23,320
     - 31,359

The project's own checks, in the same make, all passed:

* Scan shift (``make scan-check``, ``make scan-check-final``): every chain
  shifts its pattern after exactly its length; ``trie_bank`` 8 chains, the
  longest 533 flops, ``aggregator`` 20 chains, the longest 494, the base top
  64 chains, the longest 533, the final top 64 chains, the longest 594.
* Four-state check (``make xcheck``, ``make xcheck-final``): no unknown
  control output after reset, 72,432 samples over 1,550 cycles each.
* Proof of the row update and merge rules (``make formal``): PASS.
* Targets (``make targets``, ``make targets-final``): PASS. Synthesized
  cells against the plan: 0.73, 0.90 and 1.08 (base top), 1.12 (final
  top). Placed cells over all levels, each bank counted four times:
  117,819 (base, planned 107,000) and 125,858 (final, planned 111,000),
  printed and not judged.
* Flat timing across the levels (``make flat-timing``,
  ``make flat-timing-final``), setup and hold WNS in ps:

  .. list-table::
     :header-rows: 1

     * - Mode and corner
       - Base
       - Final
     * - func, SS
       - +75.4 / +36.5
       - +52.9 / +36.5
     * - func, FF
       - +274.7 / +11.3
       - +259.5 / +11.3
     * - shift, SS
       - +4030.0 / +41.2
       - +4053.9 / +31.0
     * - shift, FF
       - +4516.8 / +13.5
       - +4522.8 / +13.5

What was not run here: ``make handoff`` (its views come from the same
databases and were written and read back in ``final-signoff-1``'s
session), the coverage and mutant runs outside sign-off's own, and a DRC
draw with another seed.

A first attempt with ``make -j2 signoff RELEASE=1`` stopped after 15
seconds: with two jobs, a partition's placement and its routing started as
two layout runs on one database, and one stopped on a missing floorplan
SDC. The run above used one job. Since release 1.0, make runs its steps one
at a time also under ``-j``; ``make -j4 layouts`` in a clean clone then
gave the DEF, LEF and timing views of every base level equal to this run's
(the final top was not laid out in that test).
