goals-1: outline goals of the base revision
===========================================

The limits of every level now carry a goal on the die area, set from the
outline declared at RTL freeze. The goals check was run alone at each level
on the signed-off base layouts (``signoff-3`` for the partitions,
``top-signoff-2`` for the top), each with the placement check that measures
the outline and, at the top, the bench that gives the row rate goal:

    signoff run signoff/trie_bank.toml --only placement,goals --out build/goals/trie_bank
    signoff run signoff/aggregator.toml --only placement,goals --out build/goals/aggregator
    signoff run signoff/gbe_top.toml --only bench,placement,goals --out build/goals/gbe_top

The runs were made at commit ``91ba6cf``. Each said SIGNOFF PARTIAL, since
the other checks were left out, with these figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area measured (um2)
     - Goal (um2)
     - Verdict
   * - ``trie_bank``
     - 188.352 x 60.480
     - 11,391.5
     - at most 11,392
     - PASS
   * - ``aggregator``
     - 122.256 x 274.320
     - 33,537.3
     - at most 33,538
     - PASS
   * - ``gbe_top``
     - 390.528 x 326.160
     - 127,374.6
     - at most 127,375
     - PASS, with the row rate goal (100%, at least 99%)

Each outline is the frozen one, so the goal holds with less than 1 um2 to
spare by construction. A first attempt with ``--only goals`` alone failed at
every level with "this run measured no figure die_area_um2", because the
figure comes from the placement check.
