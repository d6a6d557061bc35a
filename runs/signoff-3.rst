signoff-3: partitions signed off on the new feed points
=======================================================

Both partitions were run through the whole sign-off with ``--record``,
the aggregator on its layout of ``route-3`` and trie_bank on the layout of
``route-2``. Their IR runs were fed at the via-stack positions of the top's
new grid (``top-route-2``), read by ``make feed-points``. Each bank gained
13 feed points a rail from the M7 pair on the bank column's centre line,
and the aggregator's 693 points did not change::

    SIGNOFF PASS aggregator: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS trie_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==============  ==============
Figure                      trie_bank       aggregator
==========================  ==============  ==============
setup slack, SS             +343.5 ps       +147.7 ps
hold slack, FF              +9.5 ps         +8.0 ps
static IR drop              0.30%           0.17%
power, TT, workload         18.11 mW        45.62 mW
cell area, utilization      2,752 um2, 54.4%  5,704 um2, 53.9%
DRC (sampled windows)       0               0
==========================  ==============  ==============

DRC ran on a sample of windows, as the command draws them (73 of 364 in the
aggregator). The aggregator's figures replace those of ``signoff-2`` in
``runs/signoff.csv``.
