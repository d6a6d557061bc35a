top-signoff-1: first sign-off of the top
========================================

The top of ``top-route-1`` was run through every check of the sign-off
command but DRC, with the routed partitions' slow, typical and fast views.
DRC was left out because the deck had judged only 34 of its 264 windows
after 30 minutes in an earlier attempt. The verdict was FAIL::

    FAIL  structure    6 of 7    58 unread inputs not listed (csr_wdata[31:1], row_data[191:165])
    FAIL  electrical   7 of 13   slew/func/SS: 299 pins over; worst u_pass_north.data_out[98] 0.5399 ns (at most 0.32)
    FAIL  slack        33 of 36  hold/shift/SS: -0.23297 ns, u_csr_front.request_toggle to u_csr_core.u_request_sync.first_stage; 104 of 9406 endpoints miss
    FAIL  crossings    6 of 7    u_csr_front.front_in_reset reaches scan_out[11], which is no flip-flop
    FAIL  ir           0 of 2    drop/VSS: 2.9201 % (at most 2), 20.4 mV at u_bank2 (139.536, 126.36)
    OPEN  lvs          6 of 7    1 short, out_data[209] to out_data[212] of u_aggregator
    FAIL  levels       0 of 2    build/signoff/trie_bank/report.json says FAIL

Every other check passed: design, bench, coverage, mutants, gatesim, size,
equiv, rtl, placement, macros, grid, routing, power, corners, parasitics,
clocks, sdc, constrained, exceptions and goals.

Causes and what followed
------------------------

* The unread inputs are the reserved row bits and the write data bits that
  no register keeps. They are now listed with their reasons, and a rerun of
  ``structure`` alone passed.
* The pass wires have no repeater (see ``top-route-1``), and more than half
  of the wires at the north stage are over the slew limit. This needs
  repeaters that the detailed router can reach, which is the next layout
  work.
* In shift mode ``csr_clk`` and ``clk`` are one tester clock, and the
  ``csr_clk`` tree is about 320 ps shorter than the ``clk`` tree at SS. The
  two trees need to be balanced at the clock tree stage.
* Chain 11 of the top ends at the register that feeds a synchronizer. The
  top's stitching must end it on another ``csr_clk`` register.
* The IR drop peaks over ``u_bank2``, where the partition's current enters
  the top's grid. The bump pitch or the M7 via-stack density over the banks
  must change, and the split of 1.0% and 2.0% between levels is not met.
* The aggregator ties several constant outputs to one tie cell, which the top
  sees as a short between its nets. The aggregator needs one tie for each
  output, which means synthesizing and routing it again.
* The partitions' runs had failed on bookkeeping only (``signoff-1``).

Figures
-------

=======================  ===================================
Figure                   Value
=======================  ===================================
setup slack, func        +81 ps SS, +212 TT, +274 FF
hold slack, func         +46 ps SS, +27 TT, +12 FF
hold slack, shift        -233 ps SS
clock latency, skew      630 ps, 73 ps (SS)
clock-pin slew, TT       57.7 ps
power, TT, workload      127.8 mW, 118.2 mW of it in the partitions
IR drop                  2.83% VDD, 2.92% VSS
placed cells             23,398, utilization 66.6%
die                      390.528 x 326.160 um
=======================  ===================================

Figures that depend on the SRAMs rest on their typical-only view and are
estimates. Not run: DRC of the top.
