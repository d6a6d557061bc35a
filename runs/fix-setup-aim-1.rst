fix-setup-aim-1: setup repair aimed at release 1.0's slack
===========================================================

Setup repair aimed at 10 ps at every level. Release 1.0 reached 147.7 ps
at SS in the aggregator and 79.8 ps at the top all the same, but the layouts
with fewer hold cells did not: with its delay cells placed differently, the
aggregator stopped at 86.5 ps at the route stage (143.3 ps in release 1.0),
worst on ``ctl_flush`` behind an ``HB2xp67`` at the port and on an adder
path of ``u_accum``, and the top stopped at +52.2 ps at sign-off (a run
with ``--only slack``), worst on ``out_ready`` behind an ``HB2xp67``. Each
level must stay within 10 ps of release 1.0 at SS.

Fix
---

Setup repair aims at 150 ps in the aggregator and at 80 ps at the top
(``SETUP_SLACK_MARGIN``). The bank keeps 10 ps, since it met 343.5 ps in
release 1.0 and 361.1 ps at the route stage without an aim.

Results
-------

=====================================  ============  ============
Aggregator, route stage                aim 10 ps     aim 150 ps
=====================================  ============  ============
setup WNS at SS (ps)                   86.5          200.7
hold buffers                           835           585
placed cells                           22,783        22,710
=====================================  ============  ============

=====================================  ============  ============
Top, route stage                       aim 10 ps     aim 80 ps
=====================================  ============  ============
setup WNS at SS (ps)                   38.7          108.5
placed cells                           20,297        20,389
=====================================  ============  ============

Both pairs were laid out before the hold repair of missed ends only
(``fix-hold-missed-1``). The sign-off figures of the final layouts, power
included, are in ``recovery-1``.
