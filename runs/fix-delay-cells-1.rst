fix-delay-cells-1: delay cells for hold repair
==============================================

Release 1.0 repaired hold with ``BUFx2`` and ``BUFx4`` only, because the
layout's list of cells that are not used bars every ``xp`` cell, and with
them the delay cells ``HB1xp67`` to ``HB4xp67``. A port path of the top
that lacked about 71 ps at FF took six buffers (``hold-causes-1``).

Fix
---

Floorplan and placement keep the list of release 1.0, so their results
are unchanged, and every stage from the clock tree on may use the delay
cells (``tools/README.rst``). Each stage rule from the tree on first brings
the placement up to date with the placement list: in the first run with the
new list, ORFS placed the partitions again inside the route target, the
port buffers became ``HB1xp67`` cells, and the scan reorder stopped on
them.

Results
-------

Hold repair alone on the databases that release 1.0 saved before repair,
at a 15 ps margin (a trial session, ``repair_timing -hold``):

========================  ==================  ==================
Level                     buffers only        with delay cells
========================  ==================  ==================
aggregator                5,981 cells         5,981 cells
gbe_top                   4,779 cells         2,023 cells
========================  ==================  ==================

The aggregator's ends each lacked under 15 ps and took one cell either way.
At the top, where ends lacked up to 75 ps, the delay cells took 58% fewer
cells. In the aggregator laid out with the reordered chains, the delay
cells brought the hold cells from 1,065 to 835. Placed at a port that also
starts a long setup path (``ctl_flush`` of the aggregator, ``out_ready`` of
the top), an ``HB2xp67`` took 62 ps to 70 ps of setup at SS, which the
setup aims of ``fix-setup-aim-1`` recover.
