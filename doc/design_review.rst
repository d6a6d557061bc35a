Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same two
documents. Each row is a fault that was shown with a concrete case, the fix
now in the plan, and the test or run that covers it. Test names are the runs
of the top-level testbench, the protocol models (``make model``) and the
layout runs. A planted fault is an entry of the top's sign-off configuration
that takes one fix back out of the RTL, and the run named with it must then
fail. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A new group allocates entry e while the next row still matches e's old code and adds into the new group's partial. Rows a, x, a allocate a twice.
     - high
     - Stage 1 writes code, valid bit and age in the allocation cycle. Stage 2 hands the victim to the eviction queue, and stage 3 forwards by entry index.
     - Combining buffer model (victim needed next, a-x-a). Runs back_to_back and rotating. Planted fault stale_tag_match fails run back_to_back.
   * - R2
     - A ready registered on both sides of a level boundary loses words, or a lossless two-entry link halves throughput.
     - high
     - Credits or grants at every level boundary, receivers sized for the round trip, and the merge pulls from the bank output FIFOs.
     - Runs single_hot (row rate) and backpressure. Planted fault registered_ready fails run backpressure.
   * - R3
     - Flushing 16 entries takes longer than the first drain read, which clears a word that a late write then fills.
     - high
     - The flush is a request whose done means buffer and queue empty and last write landed. The drain starts only on done, and drain reads wait on codes in flight.
     - Combining buffer model (drain during evictions). Planted fault drain_before_flush fails run csr_resets, whose short queries drain a group of length 0 before its flush eviction lands. Runs queries and backpressure pass with it.
   * - R4
     - Toggle registers reset to 0 repeat or invent an access after a reset of one domain.
     - high
     - Replaced by the fix of S1.
     - Run csr_resets. Planted fault toggle_reset_flags fails run csr_resets.
   * - R5
     - A key cache fill from query N lands after the flush and serves a stale code in query N+1.
     - high
     - Final revision: flush when ``row_ready`` rises after the clear sweep, and fill only from update returns. The query parity first planned with it was dropped (K2).
     - Final revision, runs cache_flush (a key whose code differs between two queries) and cache_hits.
   * - R6
     - Without via stacks in the pass band, the bank's M6 straps under it are fed from its edges, and neither level counts that drop.
     - high
     - A band of about 60 um over bank logic keeps the regular via-stack pitch. Partition IR runs are fed only at the top's stack positions.
     - Partition IR runs fed at the top's stacks (signoff-3: 0.30% bank, 0.17% aggregator) and the top's IR run (top-signoff-2).
   * - R7
     - A rotating hot set of 17 misses on every row, and the way bit as SRAM select crowds hot groups into four SRAMs.
     - medium
     - The SRAM is chosen by ``bucket[2:0]``, and the eviction queue holds ``COMBINE_DEPTH`` + 1 entries.
     - Run rotating. No planted fault is listed, because with the queue one entry shorter and the SRAM chosen by ``{bucket[1:0], way}`` every run passes and rotating keeps a row rate of 100%. No run measures the rate of a rotating set of ``COMBINE_DEPTH`` + 1 groups.
   * - R8
     - Throughput was measured at 1 new key in 80 rows with no stated bar.
     - medium
     - Runs at 1 new key in 65 rows with random and rotating hot sets and one hot group, each with ``row_rate_pct`` of at least 99.
     - Runs workload, rotating and single_hot.
   * - R9
     - A count that wraps to 0 makes a full accumulator look empty and loses the max.
     - medium
     - No empty marker. The max starts at -2^31 and the count saturates.
     - Formal proof of both update functions (``make formal``, saturation, wrap and signed max for every value). Run back_to_back with all-negative B. Planted fault ``count_wrap`` (a wrapping count and an empty marker) is caught by the proof, not by the bench, because a wrap needs 2^32 rows of one group and every run passes with it.
   * - R10
     - A spilled row was said to leave unchanged, although the ingress masks it.
     - medium
     - The spill word is the row as held: masked key, length, measures, reason and level, without the last and reserved bits.
     - Run spills.
   * - R11
     - ``row_ready`` is still high at the edge that applies the reset.
     - medium
     - Replaced by the fix of S4.
     - Run resets.
   * - R12
     - Bumps as single points read 2.2% to 3.2% in the top alone, and SRAM power was counted twice.
     - medium
     - Bumps are modelled as pad areas at a stated pitch, ``power.macro_mw`` is the difference from the Liberty figure, and the 1.0% and 2.0% split is checked on the first top IR run.
     - Top IR run with 16 um bump pads at 43.2 um a rail (top-signoff-2): 0.83% VDD and 1.20% VSS, inside the top's 2.0%. The first top run (top-signoff-1) read 2.92%, and the top's grid was strengthened (top-route-2).
   * - R13
     - The final top was taken to be held to 10,000 cells.
     - none
     - No change, because the locked size of the top is 20,000 cells.
     - Size check of the final revision.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Toggles that load each other's synchronized value during a reset circulate a single 1, and every change is another core access. At power-up the loop keeps random contents.
     - high
     - Each domain clears its own toggle while either domain is in reset, with a synchronized in-reset flag each way. The front end starts an access only with both flags clear and its toggles equal.
     - Run csr_resets (odd and even access counts, each handshake phase). Planted fault toggle_reset_flags fails run csr_resets.
   * - S2
     - The grant-to-credit loop across the merge is eight cycles, not four, so four words give 50%. The final revision's fifth source lengthens it after the aggregator is frozen.
     - high
     - The aggregator input FIFO holds 12 words, enough for the final revision's loop with a third merge level.
     - Run single_hot (row rate). Planted fault merge_loop_depth fails run single_hot at a row rate of 40%.
   * - S3
     - A write during a core reset, or in the first cycles after it, is acknowledged and dropped.
     - high
     - An access that the core has not performed when it enters reset waits, with ``csr_ack`` low, until the core's release is seen on ``csr_clk``, and is then performed once. The core clears its acknowledge toggle five cycles after its reset flag, so the front end sees the flag first. A ``csr_ack`` that is already high stays high until the host drops ``csr_req``.
     - Runs resets and csr_resets (access in the first cycle after each reset). Planted fault ack_in_core_reset fails run csr_resets. ``make reset-order`` delays the flag's crossing past the toggle's, and fails with the toggle cleared a cycle after the flag (``tests/cases/ack_clear_at_flag.patch``).
   * - S4
     - ``row_ready`` falls asynchronously with ``rst_n``, less than the neighbour's 560 ps before an edge.
     - medium
     - Reset assertion is synchronized, and ``row_ready`` and ``csr_ack`` fall from registers one cycle before the logic behind them enters reset.
     - Run resets. Planted fault async_ready_fall fails run resets, which sees ``row_ready`` and ``csr_ack`` low at the first edge after their reset pins instead of the third.
   * - S5
     - The plan puts the top's via stacks both inside the pass band and clear of it, so the bank can be signed off on feeds that do not exist.
     - high
     - Via stacks stay at regular pitch inside the band, with the pass wires routed between them. One list of stack positions feeds the top's grid and the banks' IR runs.
     - ``make feed-points`` reads the stack positions from the top's database for both partitions' IR runs (signoff-3), and the top's own run uses the same grid (top-signoff-2).

Key cache review
----------------

The final revision's key cache was reviewed in the same way before its RTL
was written, from the requirements and the plan's section Final revision:
key cache. The runs named here are runs of the final revision's testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Every new flop was said to reset, but the entries, hit queue words and hit output load through clock gates from a shared bus, so about 1,600 reset gates were missing from the cell count.
     - medium
     - Only the 77 control flops reset, and they are listed. Data fields are don't-care while their valid bit or count is low, and the reset lengths stand.
     - Runs cache_resets and resets (rst_n alone during hit traffic, then an empty cache), synthesis of the final top.
   * - K2
     - P inverts only on the edge that clears every valid bit, so every valid entry has the current parity and the parity compares are constant. Their mutants survive every test.
     - medium
     - The parity is dropped. Under the proposed flush rule no state reaches it, and the testbench cannot force it from the ports. A rule that flushes earlier brings it back, as the plan says.
     - Runs cache_flush (a key whose code differs between two queries, no stale hit) and the mutants of the final top.
   * - K3
     - A west-end register up to 45 um from the channel makes a net of about 275 um, whose slew passes the 0.32 ns limit.
     - medium
     - Planned as boxes at the channel's mouths. As built, one fence holds every cache register in a 43.2 um box across the west strip, centred on the channel, and the mouth boxes were left out because no channel net passed the limit.
     - Layout of the final top (``final-route-1``: no slew violation after the ECO) and the electrical check of its sign-off (``final-signoff-1``).
   * - K4
     - A CACHE_CTRL write while a row is on its way can land before or after its lookup or fill, so an exact CACHE_HITS check fails falsely.
     - medium
     - CACHE_CTRL writes, like rows, are made only while STATUS.busy reads 0 for the exact count. Otherwise only the bound is checked.
     - Runs cache_hits (paced, exact) and cache_registers (writes during traffic, bound).
   * - K5
     - A flush written as 0x2 also clears enable, and every later row misses.
     - low
     - A CACHE_CTRL write sets enable from bit 0 in the same access, and 0x3 flushes with the cache kept on.
     - Run cache_flush (0x3 then hits, 0x2 then none).
   * - K6
     - The final top's synthesized count was compared with a placed budget, and the placed total was understated.
     - low
     - Placed counts use the Levels table's basis: about 29,000 for the final top and 123,500 for all levels against 111,000. Most of the excess comes from the base, and neither budget holds.
     - Synthesis of the final top (``make synth-final``: 15,756 cells, 4,890 more than the base top). Layout of the final top: 31,359 placed cells in release 1.0, 125,858 over all levels (``census-2``); after the hold recovery 24,259 and 108,386, within the 111,000 (``recovery-1``).
   * - K7
     - The spine's room for stage 3 and the hit arrival register was not checked.
     - low
     - Over the aggregator's ``in_`` pins and 20 um on each side the spine holds 1,134 um2 of sites and 389 um2 of cells. Stage 3 was later dropped for the scan limit, and the hit arrival and fifth source make it about 39% full.
     - Placement of the final top: legal and routed, and its sign-off's placement and routing checks pass (``final-signoff-1``). The spine's fill was not measured on the layout.
   * - K8
     - The lookup was counted at 12 gate levels, and a recount gives 14 to 15.
     - low
     - The plan counts 15 levels and about 0.25 ns of slack. The valid bit enters the compare tree from its register.
     - Synthesis of the final top: no cache path among the 20 worst, and the clock met with 3 ps to spare by the layout estimate.
