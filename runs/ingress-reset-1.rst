ingress-reset-1: row port stalls, reset flag order and one-bank rate
====================================================================

Two faults of both tops, mended in the RTL at commit ``aba6c77``, and the
row rate with every row in one bank, measured for the first time. Both
tops were laid out again and signed off; the partitions did not change.

Row port stalls
---------------

``top_ingress`` registers ``row_ready`` and kept it high only while the
rows in its three-row buffer at the start of the next cycle were at most
one. That count leaves out the row being transferred, so a single lost
dispatch cycle (a bank short of credit for one cycle, as when an inserted
key's write takes a bank's port cycle) lowered ``row_ready`` for two cycles
and then left the buffer empty for one. ``row_ready`` now counts the row at
the pins too and stays high while the total is at most two. A stall of k
dispatch cycles lowers it for k cycles, and the buffer still holds a row
when it rises. The final revision's ingress, with its hit path, takes the
same rule through ``eco/key_cache.patch``.

The bench gained two loads, both with 1 new key in 65 rows and
``row_valid`` high throughout: in run ``rotating``, a hot set of 16 keys
of bank 0 in turn with new keys of any bank (185 blocks of 65 rows, one
fixed draw), at the 99% bar; in run ``single_hot``, every row in bank 1,
the hot set in random order and in turn (100 blocks each). The planted
fault ``ready_two_rows`` (``tests/cases/ready_two_rows.patch``) puts the
old rule back, and sign-off's fault check saw run ``rotating`` fail with
it.

Bench, base revision, RTL, ``+verilator+seed+1``:

=========================================  ==========  ==========
Row rate                                   old rule    new rule
=========================================  ==========  ==========
hot set of bank 0 in turn, draw 3          98.84%      99.36%
every row in bank 1, hot set at random     96.86%      98.32%
every row in bank 1, hot set in turn       96.83%      98.28%
one hot group                              99.09%      99.54%
hot set of 16 in turn (spread)             100%        100%
=========================================  ==========  ==========

Over draws 1 to 16 of the first load the old rule gave 98.84% to 99.28%,
below 99% in draws 3, 7 and 16, and the new rule 99.36% to 99.58%. The run
fixes draw 3 (``HOT_BANK_SEED``), so that it fails with the old rule.

With every row in one bank the base revision stays under 99%. That bank
reads each level's single-port SRAM in every cycle, and the write of each
inserted key takes one of those cycles from the rows, so 1 new key in 65
rows allows at most 65 rows in 66 cycles (98.5%). The 6,500 rows took
6,611 cycles: 100 for the insertions and 11 more. The interface now says
so, and the bench holds the base revision to 98% for this load. The final
revision's key cache serves the hot rows without the bank, and its runs
keep the 99% bar: 99.85% with the hot set at random and 99.69% in turn.

Reset flag order
----------------

When ``rst_n`` alone falls, the core raised its reset flag one cycle before
it cleared its acknowledge toggle, and both bits crossed into ``csr_clk``
under the same 1,250 ps bound. A layout that meets the bound could let the
front end see the cleared toggle first, and acknowledge a waiting access
with the previous access's read data. The core now clears the toggle five
cycles after the flag rises and performs no access until that clear has
ended, so under the bound the flag arrives at least four core periods
ahead, less the skew of the two launch registers.

``make reset-order`` (``tb/reset_order_tb.sv``) runs the RTL with the
flag's crossing delayed by 4.25 ns, its bound and 3 ns more, and the
toggle's without delay. Each of 16 trials resets the core, reads CONFIG,
then lets ``rst_n`` fall at one of 16 phases to ``csr_clk``, one clk
period apart, while a read of ROWS is started. The read must be performed
exactly once, before its acknowledge, and return 0.

=====================================================  ===================
RTL                                                    trials failed
=====================================================  ===================
toggle cleared a cycle after the flag (the old RTL)    3 of 16
toggle cleared five cycles after the flag              0 of 16
new RTL, flag delayed 6.5 ns                           0 of 16
new RTL, flag delayed 8.0 ns                           2 of 16
old RTL, flag without delay                            0 of 16
=====================================================  ===================

``make reset-order-fault`` repeats the first row on every run, with
``tests/cases/ack_clear_at_flag.patch``, and passes only if the check
fails there.

Crossings of the first layout
-----------------------------

The first layout of the mended base top failed sign-off's crossings check:
``rst_n`` reached ``u_csr_core.core_in_reset``, ``u_ingress.row_ready`` and
the registered resets of ``u_reset`` directly. Synthesis had merged the
reset synchronizer's scan bypass (``test_mode ? pin : synchronized``) into
each register behind it as an ``OA222`` with a consensus term, through
which the pin reaches the output whatever ``test_mode`` holds. The same
layout missed the slew limit by 5 ps on the inverted ``test_mode`` net
(0.3252 ns at ``rebuffer42113/A``). ``reset_sync`` now instantiates its
bypass as an ``AO22x1`` and an ``INVx1``, which synthesis keeps. The
second layout passed crossings and the slew limit.

Runs
----

On 2026-12-27, in the working tree:

* ``make layouts final-layouts`` at commit ``21dea5a``, from an empty build
  folder. The partitions came out equal to those of ``spares-1`` (the same
  route-stage slack and, at sign-off, the same figures to the last digit);
  the tops were laid out from their floorplans.
* ``make reference`` (release 1.0, for the frozen checks).
* Whole sign-off with ``--record`` of ``trie_bank``, ``aggregator``,
  ``gbe_top`` and ``gbe_top_final``, one at a time, in
  ``build/signoff/<level>``. The partitions ran again so that the tops'
  level checks had their reports; their recorded figures did not change.
* ``make scan-check``, ``make xcheck``, ``make reset-order``, ``make
  reset-order-fault``, ``make formal``, ``make targets``, ``make
  flat-timing``, ``make abstracts``, ``make spares``, ``make census``, and
  the final revision's ``scan-check-final``, ``xcheck-final``,
  ``reset-order-final``, ``targets-final``, ``flat-timing-final``,
  ``abstracts-final`` and ``spares-final``.

The first layout of the tops was signed off only in part (its whole run
was stopped once crossings and electrical had failed), and is described
above. A whole run of the second base top failed only ``levels``, because
the partitions had no passing report of their own in this build folder,
and ``faults``, because ``tests/cases/async_ready_fall.patch`` no longer
applied without fuzz to the new ``reset_sync``; the patch was written
again and the bench run ``resets`` still catches it.

Results
-------

Every level said SIGNOFF PASS: ``trie_bank`` and ``aggregator`` 29 checks
passed, ``gbe_top`` 31 with all 9 planted faults caught, ``gbe_top_final``
30. The frozen checks found release 1.0's outline, pins and pin
order at every base level and the base top's in the final top, and every
LEF still equals release 1.0's (``make abstracts``, ``make
abstracts-final``).

=========================  ==========  ===============  ==========  ===============
Figure                     gbe_top                      gbe_top final
-------------------------  ---------------------------  ---------------------------
\                          spares-1    ingress-reset-1  spares-1    ingress-reset-1
=========================  ==========  ===============  ==========  ===============
placed cells               17,629      17,947           24,691      24,755
spare cells                266         266              304         304
hold buffers               1,532       1,811            2,037       1,793
port buffers               1,550       1,553            1,540       1,550
clock tree cells           317         302              613         676
cell area (um2)            2,700.6     2,722.6          4,057.4     4,036.5
power (mW)                 126.01      126.05           127.48      127.48
setup slack, SS (ps)       +162.7      +168.4           +121.9      +128.7
hold slack, FF (ps)        +15.1       +15.4            +15.1       +15.2
worst data slew (ns)       0.296       0.288            0.296       0.297
worst IR drop, a rail      1.19%       1.19%            1.19%       1.19%
spare reach (um)           101.7       113.8            98.9        97.7
=========================  ==========  ===============  ==========  ===============

Power of a top counts all levels, each bank with its own run's figure.
Over all levels, each bank counted four times, the base revision places
104,105 cells and the final 110,913, against 107,000 and 111,000 (``make
targets``, ``make targets-final``: PASS). Flat timing: setup +156.8 ps
(final +121.8 ps) at SS, hold +12.3 ps at FF in both modes (final
+12.3 ps). Scan shift passed every chain of every level (longest
533, 595 in the final top's own chains), and so did the four-state check,
the reset order check of both revisions and ``make formal``.

The base top has 279 more hold buffers than in ``spares-1``: 1,006 on
``pass_in_data`` (856), 330 on ``row_data`` (320) and 235 on the
aggregator's ``out_data`` into ``u_output`` (61). The final top has 244
fewer. Neither the constraints nor the hold settings changed, so these
counts follow the placement of each new layout; their causes were not
traced further.

The bench of the sign-off runs (seed 1), with the bars of the runs:

=========================================  ==========  ==========  ==========
Row rate                                   bar         base        final
=========================================  ==========  ==========  ==========
hot set of 16 at random (``workload``)     99%         100%        99.98%
hot set of 16 in turn (``rotating``)       99%         100%        100%
hot set of bank 0 in turn (``rotating``)   99%         99.36%      99.89%
one hot group (``single_hot``)             99%         99.54%      99.92%
every row in bank 1, hot set at random     98%, 99%    98.32%      99.85%
every row in bank 1, hot set in turn       98%, 99%    98.28%      99.69%
=========================================  ==========  ==========  ==========

Not done: release 1.2 (``make release``) was not run, and the revision
rehearsal of ``eco/rehearsal`` was not run again on these tops.
