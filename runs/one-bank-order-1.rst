one-bank-order-1: the hot keys in turn over every row, in one bank
==================================================================

The bench's one-bank load of run ``single_hot`` sent its 16 hot keys at
random and in turn over the hot rows. It now also sends them in turn over
every row: row i of the query, counted from 0, carries a new key when
i mod 65 = 64 and otherwise hot key i mod 16, so that each hot key recurs
every 16 rows and the new key takes one slot of the turn. Every row and
every new key is of bank 1, and ``row_valid`` and ``out_ready`` are high
throughout (100 blocks of 65 rows). The run prints
``FIGURE one_bank_period_rate_pct``. No RTL changed, and no layout ran.

Cause
-----

In the final revision a miss's code is written into the key cache at the
end of the 16th cycle after its lookup at the earliest. A key that recurs
every 16 rows at one row a cycle is looked up again one cycle before its
code is written, so that row misses too and goes to the bank. Before the
key comes round once more, the fills of the other hot keys have pushed it
out of the eight entries. A bank that receives every row reads its single-
port level SRAMs in every cycle, so each insertion takes a cycle from the
rows, unless a row that the cache serves can pass meanwhile. In this order
most rows reach bank 1: the 6,500 rows took 6,603 cycles, 103 more than the
rows, for 100 insertions (final revision in Verilator, as sign-off's bench
runs it, seed 1, in a scratch build before the sign-off runs). The same
bench under the simulator of ``tools/``, with a print of the cache's hit
counter added in a scratch copy, counted 629 hits among the 6,400 hot rows,
against 2,234 with the hot set in turn over the hot rows, where its rate
was 99.72%.

No replacement rule of eight entries would hold 99% for every order of a
hot set of more than eight keys: some hot key is always not held, and an
order that always sends such a key misses on every row. The final
revision's one-bank rate is therefore listed as a miss, as the base
revision's is. The interface states at least 98% for this load in both
revisions, and both benches hold it to that bar.

Runs
----

On 2026-12-27, in the working tree at commit ``1cebc9b``, on the layouts
of ``ingress-reset-1``:

* Whole sign-off with ``--record`` of ``gbe_top`` and ``gbe_top_final``,
  one at a time, in ``build/signoff/<level>``.

Results
-------

Both tops said SIGNOFF PASS: ``gbe_top`` 31 checks passed with all 9
planted faults caught, ``gbe_top_final`` 30. Every figure of both runs
equals that of ``ingress-reset-1``; each top's record gained
``bench_one_bank_period_rate_pct``, 98.31 and 98.44.

The bench of the sign-off runs (seed 1):

=========================================  ==========  ==========  ==========
Row rate, every row in bank 1              bar         base        final
=========================================  ==========  ==========  ==========
hot set at random                          98%         98.32%      99.85%
hot set in turn over the hot rows          98%         98.28%      99.69%
hot set in turn over every row             98%         98.31%      98.44%
=========================================  ==========  ==========  ==========

Not done: release 1.2 (``make release``) was not run.
