hold-causes-1: why release 1.0 needed its hold buffers
=======================================================

Release 1.0 places 18,990 hold buffers over all levels of the base
revision, each bank counted four times (census-2). This record reads the
hold paths of every group of more than 200 buffers on the database after
the clock tree and before repair, at the fast corner, and names what sets
the delay that each path lacks.

How it was run
--------------

The layouts of release 1.0 (commit ``1aaec65``) were copied from the build
folder of the clean clone that made the run record release-1.0, and the
clock tree stage of each level was run again there with one change: the
stage saves ``4_1_cts_unrepaired.odb`` before it repairs timing. It placed
the same hold buffers as the release (aggregator 5,981, trie bank 414, top
4,366 after the tree), so the saved database is the release's own.

``make hold-causes-<level>`` (``flow/common/hold_causes.tcl``) then lists
every end whose hold slack at FF is under the 15 ps repair margin, with
placement wires, as the repair session sees it. ``make
hold-causes-grt-<level>`` does the same on the repaired tree after a
global route, as the repair after global routing sees it. Ends are grouped
by what launches them (a port, or a unit's register or SRAM) and what
captures them, and a register pair also by whether both registers hang
under the same clock gate. All times below are in ps at FF: launch is the
early clock arrival at the launching register, capture the late arrival at
the capturing one, CRPR the credit for their common clock path, data the
data path delay, and lack the delay that all ends of the group miss
against the margin.

Aggregator scan shift paths (8,179 buffers)
-------------------------------------------

After the tree, 7,855 ends are under the margin, and 7,548 of them are
shift paths between registers under different clock gates::

    group                                        ends   lack  worst  launch capture  skew   crpr  data  hold
    u_combine register -> u_combine SI (other gate) 2182  14405   -6.8  170.5   196.8   26.3  -10.6  39.2   7.1
    u_accum register -> u_accum SI (other gate)     2314  13524   -0.3  171.5   198.7   27.2  -12.2  39.4   7.2
    u_input register -> u_input SI (other gate)     2081  11763    0.8  177.1   203.9   26.8  -13.1  38.5   7.4
    u_output register -> u_output SI (other gate)    971   4513    0.7  173.3   202.3   29.0  -15.1  39.5   7.2

The chains are stitched by place before the tree is built. The FIFO
entries, partial sums and queue entries of the aggregator are gated entry
by entry (76 clock gates), and placement lines up the same bit of
neighbouring entries, so almost every link of a chain runs from one gate's
subtree into another's. One such path after the tree::

    u_input.u_fifo.g_entry[4].stored[67]/CLK   178.3  (early, through g_entry[4].u_gate and two buffers)
    u_input.u_fifo.g_entry[3].stored[67]/SI    215.6  data arrival
    u_input.u_fifo.g_entry[3].stored[67]/CLK   205.1  (late, through g_entry[3].u_gate and two buffers)
      clock uncertainty 8.0, CRPR -15.8, library hold 7.2

The path needs only clock to output, about 39 ps, and it loses 27 ps to the
gap between the early launch and the late capture. Most of that gap is the
5% derates, early and late, on the 60 ps to 100 ps of clock path after the
last common buffer, with a few ps of real skew between the subtrees. The
CRPR credit covers only the common path. That leaves each end 1 ps to
10 ps of slack, under the 15 ps margin, so the repair put one buffer on
almost every shift path. After global routing a further 2,464 such ends
were under the margin, with the same figures, and took 2,890 buffers.

A trial on the saved database repaired hold with BUFx2 and BUFx4 alone at
two margins: 5,981 cells at 15 ps and 1,193 at 0 ps. So the margin, not a
missing delay, makes these buffers, and the 15 ps margin is kept because
the partitions' routed hold at sign-off came out 6 ps to 8 ps under the
stage estimates (aggregator +8.0 ps, bank +9.5 ps at FF in release 1.0).

Top input ports (pass_in_data 3,194, row_data 1,096)
----------------------------------------------------

::

    group                                        ends   lack  worst  capture  data  hold
    port pass_in_data -> u_pass_south register D   525  37166  -74.6    434.7  393.5   6.6
    port row_data -> u_ingress register D          165  11437  -56.5    426.2  383.2   3.3

Each port budget has a minimum of 0 ps from the register at the mean clock
arrival, so data reaches the capture register at that register's early
arrival, about 382 ps at FF. The ``u_pass_south`` data registers are
captured at 441 ps late. Of the 59 ps between the two, about 40 ps are the
derates on some 400 ps of clock path, since no CRPR credit applies between
a reference pin and a register, and the rest is the offset of these
registers from the mean (the pass stages were placed within 20 ps of it).
With the 8 ps uncertainty, 7 ps hold time and 15 ps margin each bit lacks
about 71 ps, about six BUFx2 cells at FF. ``u_ingress`` ``captured`` is
ungated and lacks about 69 ps a bit for the same reasons.

Top outputs and partition returns (after global routing)
--------------------------------------------------------

The repair after global routing placed 3,690 hold buffers, of them 1,032
to ``pass_out_data``, 973 to ``u_merge`` ``g_pair``, 687 behind
``u_aggregator`` ``out_data`` and 540 to ``out_data``. On the global
routes only 177 ends were under the margin::

    group                                        ends   lack  worst  launch capture  skew   crpr  data
    u_pass_north register -> port pass_out_data     61    219    6.3  391.9   462.6   70.7  -11.4  78.7
    (level) register -> u_merge register D          39    186    2.1  287.3   465.7  178.3  -11.4 189.5
    u_output register -> port out_data              62     81   11.7  396.7   462.6   65.8  -20.8  66.8

Output ports see the same derate gap in reverse: the launch register is
early and the reference late, and ``u_pass_north`` stood near the mean.
The ``u_merge`` ends are bank returns (``ret_*``), launched at the banks'
clock pins. These ends lacked 486 ps in all, and the stage log shows the
repair adding 553 buffers in its first pass while the worst end moved from
2.1 ps to 6.3 ps. So most of these buffers added little delay each. Why
they did was not traced further.

Trie bank (493 buffers)
-----------------------

After the tree 272 ends were under the margin. The largest groups are the
row ports into ``u_input`` (``in_key`` 57 ends, worst -8.1 ps;
``in_measure_a`` 19), with the same reference-pin cause as the top, and
register writes into the SRAMs' ``wd_in`` (129 ends, worst +3.1 ps), which
the SRAMs' 50 ps hold time and their 10% derate set. The shift paths of
the bank, with no clock gates, lack little: 16 ends after the tree.

What was not read
-----------------

The final top's hold paths were not read at the tree. Its 1,532 buffers on
the key cache's shift paths are of the aggregator's kind, since the key
cache is gated slot by slot. The 200 bank buffers from scan flop outputs to
logic inputs were not grouped further.
