fix-hold-missed-1: hold repair of the ends that miss the margin
================================================================

After global routing, release 1.0's top took 3,690 hold buffers for 176
ends under the 15 ps margin, and the stage log shows 553 buffers in the
first pass while the worst end moved from 2.1 ps to 6.3 ps
(``hold-causes-1``).

Cause
-----

The place-and-route tool's hold repair also pads ends that meet the margin
narrowly, unless it is told to pad only the ends that miss it. The routed
ECO of the top already ran that way. On the release 1.0 top with the north
pass stage clocked late (``fix-pass-clocks-1``), global routing found 28
ends under the margin, worst +8.7 ps, and repair went on adding buffers
while the worst end stood at 10.3 ps and then 14.1 ps::

    Iteration | Resized | Buffers | ... |   WNS   | Endpoint
            0 |       0 |       0 | ... |   8.735 | u_merge.g_pair[0].u_stage.out_word[73]/D
            1 |       1 |     406 | ... |  10.309 | u_csr_core.u_rows.value[7]/SI
            8 |      82 |    1266 | ... |  14.140 | u_output.head_data[164]/SI
        final |     531 |    3074 | ... |  15.259 | u_output.head_data[28]/SI

Fix
---

A layout hook gives every timing repair of the clock tree and global
routing sessions the option that pads only missed ends, and the top's
shift-mode session gets it from make (``tools/README.rst``).

Results
-------

The same global routing repair with the option placed 29 hold buffers and
ended at 15.04 ps. In the layouts of ``recovery-1``, global routing placed
25 hold buffers in the aggregator (2,890 in release 1.0), 7 in the bank
(79) and 8 in the top (3,690), and 130 in the final top (4,719). The top's
clock tree repair placed 1,293 and its shift-mode session 9 (4,366 and
78). The routed hold slack at FF of each level is in ``recovery-1``.
