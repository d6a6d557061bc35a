release-1: the base revision under the release bars
====================================================

Every level of the base was run through the whole sign-off with
``--release``, under which nothing may be open. The runs were made in a
clean clone of the repository beside the working copy, sharing its
``build`` folder, so that they read committed files only: ``trie_bank`` at
commit ``9e403fd``, ``aggregator`` at ``defa85b`` and ``gbe_top`` at
``e1af79d``. The commits between them changed only the final revision's
patch, its plan and the record of the final top's layout, so no input of a
base level changed. The output went to ``build/signoff/<level>``, where the
top's levels check looks for the partitions' own runs.

    SIGNOFF PASS trie_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gbe_top: 31 passed; not applicable: frozen, antenna, rebuilt

The layouts are those of ``make layouts`` at the start of the session. The
partitions came out with DEFs, LEFs and timing views equal to those of
``signoff-3``; their GDS files differ only in the dates that the writer
stamps into them. The top was rebuilt twice, once for the ECO of
``eco-timing-1`` and once for the ECO's slew repair of ``final-route-1``;
both gave the same DEF, in which the ECO put 13 hold buffers where the old
session had put 49.

.. list-table::
   :header-rows: 1

   * - Figure
     - trie_bank
     - aggregator
     - gbe_top
   * - Setup slack at SS (ps)
     - +343.5
     - +147.7
     - +79.8
   * - Hold slack (ps)
     - +9.5
     - +8.0
     - +15.4
   * - Static IR drop, worst rail
     - 0.30%
     - 0.17%
     - 1.20% (VSS), 0.83% (VDD)
   * - Power (mW)
     - 18.1
     - 45.6
     - 127.0, all levels
   * - Lines and branches covered
     - 100% / 100%
     - 99.3% / 98.4%
     - 99.4% / 99.2%
   * - Mutants caught, all and control
     - 93% / 100%
     - 97% / 100%
     - 97% / 95%
   * - Placed cells
     - 15,889
     - 30,943
     - 23,320
   * - DRC windows judged, seconds
     - 36 of 133, 497 s
     - 73 of 364, 844 s
     - 264 of 1,320, 3,219 s
   * - Worst slew, clock-pin slew at TT
     - 
     - 
     - 0.308 ns (limit 0.32), 37.7 ps

The top's faults check planted the eight faults of its configuration, each
in a copy of the project, and every one was caught: seven review fixes by
the bench run that the configuration names and the count wrap of case R9
by the accumulator proof (``faults 8 of 8 items passed``). The record check
compared 17 figures with ``runs/signoff.csv`` and passed.

A first top run with ``--release`` failed two checks and passed the rest.
The partitions' release runs had gone to ``build/release``, where the levels
check does not look, and their layouts had been rebuilt since, so no run of
the partitions' own had judged those GDS files. Without the partitions the
top's power read 8.9 mW, and the record check failed on it. Both partition
runs were made again into ``build/signoff`` and the top run followed.

The project's own checks of the base passed on the same layouts: scan shift
of every chain of every level, the four-state check, the proof of the
accumulator rules and the target script. Flat timing across the levels
(``make flat-timing``), on the three runs' netlists and parasitics, passed:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +75.4
     - +36.5
   * - func, FF
     - +274.7
     - +11.3
   * - shift, SS
     - +4030.0
     - +41.2
   * - shift, FF
     - +4516.8
     - +13.5

Not checked: DRC judged the windows that the command draws, a fifth of the
top's die; the draw with ``--seed 1`` of ``top-signoff-2`` was not repeated.
