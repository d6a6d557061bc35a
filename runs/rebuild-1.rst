rebuild-1: make signoff from a clean checkout
=============================================

A fresh clone of commit ``ecef4e1``, which records ``top-signoff-2``, was
given an empty ``build`` folder, and ``make signoff``
was run in it. It synthesized every level, laid out both partitions and the
top to GDS, ran the whole sign-off of each level and then the project's own
checks. The layouts took about ten minutes, the three sign-off runs about
95 minutes in all.

The final DEF of every level equals that of the signed-off layouts line for
line, and so do both partitions' LEF abstracts. The runs said::

    SIGNOFF PASS trie_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS aggregator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gbe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` had nothing to compare in the clone, and ``record`` compared each
run with ``runs/signoff.csv`` and passed. The scan shift of every level, the
four-state check, the proof, the target script and flat timing passed with
the figures of ``top-signoff-2`` (func +75.4 ps setup and +11.3 ps hold,
shift +13.5 ps hold).

The later commits, which add the top's own timing views and hash the clock
tree settings, were not in this clone.
