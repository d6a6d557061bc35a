top-route-1: the top through routing and GDS
=============================================

The top was taken from the placement of ``top-place-2`` through the clock
tree, global and detailed routing, fill and the GDS merge, with the routed
views of both partitions. The layout routed with no router violation, and
the GDS holds both partitions' GDS. Sign-off found the pass wires over the
slew limit and a hold miss in shift mode, which are still open.

Global routing
--------------

The first global route was clean (36 overflowing tracks), but the repair on
its wires then added 16,598 buffers and left 56,830 tracks over capacity
in the spine beside ``u_bank0`` and ``u_bank1``::

    [INFO RSZ-9972] Found 6786 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 16598 buffers in 11450 nets.

These buffers answer the router's own cures against switching neighbours,
which no sign-off limit asks for. With them turned off, the same repair
added 469 buffers. Long nets were also kept on M5 to M7, because some scan
nets had been led round the partitions on the lower layers, where one
segment alone took 214 ps.

Pass wires
----------

With a repeater in each outer channel, the via stacks of about 1,000
repeaters crowded the M6 tracks along the channel edges, and detailed
routing was stopped at 16,043 violations after five rounds (12,603 of them
M6 shorts in the two channels under the band). The repeaters were then
removed, and each pass wire is driven by an ``INVx8`` that stands under its
loads, with the ``pass_out`` pins mirrored over the ``pass_in`` pins. This
routed clean. Sign-off, however, read up to 0.83 ns of slew at the north
stage, where the limit is 0.32 ns, and half of the pass nets left the band
on M7 although it has about 750 free M7 tracks. A layer adjustment of 0.05
on M7 in place of the platform's 0.25 lowered the worst slew to 0.54 ns,
but 247 of the 530 nets still leave the band (112 to the west of it, 135
into the gap and the spine), and the cause has not been found::

    fail slew/func/SS: 319 pins over; worst u_pass_north.data_out[55]$_DFF_P_/D 0.8281 ns (at most 0.32)
    fail slew/func/SS: 299 pins over; worst u_pass_north.data_out[98]$_DFF_P_/D 0.5399 ns (at most 0.32)

ECO
---

A hold repair in shift mode closed the shift hold misses (-212 ps to
+15.5 ps with 239 buffers), but the buffers landed on the register-port
crossings, whose func-mode bound of one core period then failed by 432 ps.
The misses come from the clock trees: ``csr_clk`` reaches its flops after
about 380 ps and ``clk`` after about 700 ps, and in shift mode both are one
tester clock. A following repair in func mode, which also repeated the pass
wires, rerouted 25,898 nets and ended with 53,244 router violations. Both
ECO databases were dropped, and the routed database before the ECO is the
one signed off.

Results
-------

=====================  ==========  ==========  =========  ============  ===========
Step                   Setup WNS   Hold WNS    Overflow   Router DRC    Cells
=====================  ==========  ==========  =========  ============  ===========
placement              -115.9 ps   -2.6 ps     0          not routed    14,434
clock tree             +30.6 ps    +15.0 ps    not read   not routed    19,409
global route           +40.6 ps    +14.8 ps    0          not routed    23,246
detailed route         +68.3 ps    +13.4 ps    0          0             23,398
=====================  ==========  ==========  =========  ============  ===========

These figures are the flow's own, at SS for setup and FF for hold, with the
scan enable free. Overflow at placement is that of a trial global route.
The clock tree and global route rows are those of the run before the last
change of the M7 adjustment, which changed the placement only slightly.

Sign-off
--------

``slack``, ``electrical`` and ``clocks`` were run on the routed layout with
typical views of the partitions written in a scratch folder from their
routed databases, because the partitions' own views have no typical corner
yet and sign-off refuses the top's timing without one.

===================  ==========  ==========  ==========
Figure               SS          TT          FF
===================  ==========  ==========  ==========
func setup slack     +81.3 ps    +201.7 ps   +274.1 ps
func hold slack      +45.6 ps    -10.5 ps    +11.6 ps
shift hold slack     -233.0 ps   -173.2 ps   -137.1 ps
===================  ==========  ==========  ==========

The clock checks passed (16 of 16), with a ``clk`` latency of 630 ps at SS,
72.7 ps of skew at the top's own flops, 42.6 ps of port skew and a clock
slew of 57.7 ps. ``electrical`` failed on the pass wires as above.

The whole run used the committed configuration. Every check that times the
top stopped on the missing typical views (slack, clocks, electrical,
power, ir, corners, parasitics, size, sdc, exceptions, constrained,
crossings, gatesim, rtl, structure, equiv). placement, grid, routing,
macros, bench, coverage and lock passed. lvs found one short among
``out_data[209]`` to ``out_data[212]`` of ``u_aggregator``, which the
aggregator's GDS joins inside the partition. design and mutants failed on
the bench, which reaches inside the partitions. drc had checked 34 of its
264 windows after 30 minutes and was stopped, so drc, levels, goals, faults
and record were not judged.
