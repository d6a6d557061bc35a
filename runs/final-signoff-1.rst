final-signoff-1: the final revision signed off
==============================================

The final top of ``final-route-1`` was run through the whole sign-off
with ``--record``, in a clean clone of commit ``da2571f`` that shares the
``build`` folder, with the configuration ``signoff/gbe_top_final.toml``.
It includes the locked limits of ``gbe_top`` and the settings that both
revisions share, reads the design file of the patched copy, and freezes the
outline, pins and pin order against the base top's final DEF as make builds
it. The run took 68 minutes, DRC 4,083 s of it:

    SIGNOFF PASS gbe_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

The final revision's partitions are the base's own databases: the final
top reads their views in ``build/trie_bank/blocks`` and
``build/aggregator/blocks``, which ``make final-views-check`` found equal
to the views that the base top was built on. Their sign-off is their runs
of ``release-1``, which the levels check read (``build/signoff/trie_bank``
and ``build/signoff/aggregator`` say PASS on the same GDS). Their RTL is
unchanged by the patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top (``release-1``)
     - Final top
   * - Setup slack at SS (ps)
     - +79.8
     - +54.8
   * - Hold slack (ps)
     - +15.4
     - +15.1
   * - Row rate, workload and lowest of the bench
     - 100% and 99.1%
     - 99.95% and 99.85%
   * - Lines and branches covered
     - 99.4% / 99.2%
     - 99.5% / 99.3%
   * - Mutants caught, all and control
     - 97% / 95%
     - 97% / 95%
   * - Static IR drop, VDD and VSS
     - 0.83% / 1.20%
     - 0.83% / 1.20%
   * - Power, all levels (mW)
     - 127.0
     - 128.3
   * - Worst slew at SS
     - 0.308 ns
     - 0.316 ns (limit 0.32), at ``pass_repeater_296/A``
   * - Clock-pin slew at TT, port skew
     - 37.7 ps, 25 ps
     - 36.6 ps, 44 ps
   * - Placed cells of the top
     - 23,320
     - 31,359
   * - Frozen outline, pins, pin order
     - 
     - 0 changes each

The record check wrote the final top's 15 figures to ``runs/signoff.csv``
for the first time, so it compared nothing.

The project's own checks of the final revision ran on the same layout:

* ``make scan-check-final``: all 64 chains shift their pattern after
  exactly their length, the top's own chains 0 to 10 at 594 flops and
  chain 11 at 61.
* ``make xcheck-final``: no unknown control output after reset.
* ``make targets-final``: PASS. The top's synthesized cells are 1.12 times
  the 14,000 planned; all levels place 125,858 cells against the 111,000 of
  the requirement, which the script prints and does not judge.
* ``make flat-timing-final``: PASS, on the final top's and the partitions'
  sign-off netlists and parasitics. Setup and hold WNS: func at SS +52.9
  and +36.5 ps, at FF +259.5 and +11.3 ps; shift at SS +4053.9 and
  +31.0 ps, at FF +4522.8 and +13.5 ps.

DRC judged 264 of the die's 1,320 windows in the whole run, as the command
draws them. A second draw with ``--seed 1`` (``signoff run
signoff/gbe_top_final.toml --only drc --seed 1``, at the lowest priority
beside the other runs) judged another
264 windows in 9,175 s and passed with no violation (``drc 3 of 3 items
passed``). The draws may share windows, and no file lists the windows of
each, so together they cover between a fifth and two fifths of the die.

Not run: ``make signoff`` of both revisions from a clean checkout, and any
run with ``--release`` of the final top.
