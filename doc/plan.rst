Songkhla-GBE implementation plan
================================

Songkhla-GBE is the dictionary-encoding group-by engine of a columnar query
offload processor, built in ASAP7 for 800 MHz (1.25 ns) at SS, 0.63 V,
100 C. This plan is its specification: the units, the partition interfaces,
the clocking, the floorplan and the timing plan. What is seen at the top's
ports and registers is in the interface document (``doc/interface.rst``),
which this plan does not repeat.

Levels
------

=============  ===========  =========  ====================  ====================
Level          Module       Instances  Planned cells         Macros in each
=============  ===========  =========  ====================  ====================
top            gbe_top      1          10,000 of its own     none
trie bank      trie_bank    4          19,000                4 ``fakeram_256x64``
aggregator     aggregator   1          21,000                8 ``fakeram_256x128``
=============  ===========  =========  ====================  ====================

The banks are ``u_bank0`` to ``u_bank3`` and the aggregator is
``u_aggregator``. Both partitions are hardened and placed in the top as
macros. Each SRAM, clock gate and synchronizer sits behind a wrapper:
``sram_256x64``, ``sram_256x128``, ``clock_gate``, ``sync_cell`` and
``reset_sync``. Common widths, depths, kinds and the hash functions are in
``rtl/gbe_pkg.sv``.

Data flow
---------

Row ingress (top, west strip)
   Registers the row next to the west pins, masks the key, computes the bank
   number and dispatches rows in order, one per cycle, to the bank input
   FIFOs. It sends a row to a bank only while it holds a credit for that
   bank. A row for a bank without credit waits at the head, and rows behind
   it wait too.

Trie bank (four partitions)
   Walks four levels, one per cycle, and returns one word per row: an
   update with the level 4 node, or a spill. It drains and clears on
   command.

Merge (top, spine)
   Pulls words from the bank output FIFOs by grant, adds the bank number to
   the node to form the group code, and passes them to the aggregator
   through two registered 2:1 stages.

Aggregator (partition)
   Combines updates in the combining buffer, writes evicted partials into
   the accumulators, passes spills through, answers flush requests, and
   turns drained keys into result words.

Output stage (top, east strip)
   A FIFO of ``OUT_STAGE_DEPTH`` words whose head register drives the east
   pins.

Query control (top, west strip)
   Runs the phases init, run, wait, flush, drain and clear.

Register port (top, north strip)
   Front end on ``csr_clk``, toggle crossing to the core registers.

Pass stages (top, south and north strips)
   Two register stages each way for the filter engine's stream.

Partition interfaces
--------------------

Every partition port is a register output on one side and a register input
on the other. Flow control across a level boundary is by credits or grants,
never by a combinational ready.

``trie_bank`` ports:

===============  ====  =====  =====  ==================================================
Port             Dir   Width  Face   Meaning
===============  ====  =====  =====  ==================================================
clk              in    1      west
rst_n            in    1      west   registered reset from the top, active low
in_valid         in    1      west   one row
in_key           in    64     west   masked key
in_length        in    4      west
in_measure_a     in    64     west
in_measure_b     in    32     west
in_credit        out   1      west   pulse: one input FIFO entry freed
ctl_drain        in    1      west   pulse: start the drain
ctl_clear        in    1      west   pulse: start the 256-cycle clear sweep
ctl_idle         out   1      west   no row, drain or clear in progress, FIFOs empty
ret_avail        out   1      east   pulse: one word written into the output FIFO
ret_grant        in    1      east   pulse: send one word
ret_valid        out   1      east   the granted word, two cycles after the grant
ret_kind         out   2      east   update 0, spill 1, rebuilt key 2, done 3
ret_node         out   9      east   ``{bucket, way}`` at level 4
ret_key          out   64     east
ret_length       out   4      east
ret_measure_a    out   64     east
ret_measure_b    out   32     east
ret_reason       out   2      east   spill reason
ret_level        out   3      east   spill level
scan_en          in    1      south
test_mode        in    1      south
scan_in          in    8      south
scan_out         out   8      south
===============  ====  =====  =====  ==================================================

``aggregator`` ports:

================  ====  =====  =====  =================================================
Port              Dir   Width  Face   Meaning
================  ====  =====  =====  =================================================
clk               in    1      west
rst_n             in    1      west   registered reset from the top, active low
in_valid          in    1      west   one merged word
in_kind           in    2      west   as ``ret_kind``
in_code           in    11     west   ``{bank, node}``
in_key            in    64     west
in_length         in    4      west
in_measure_a      in    64     west
in_measure_b      in    32     west
in_reason         in    2      west
in_level          in    3      west
in_credit         out   1      west   pulse: one input FIFO entry freed
ctl_flush         in    1      west   pulse: flush the combining buffer
ctl_flush_done    out   1      west   pulse: buffer and queue empty, last write landed
ctl_query_done    out   1      west   pulse: the end-of-query word has been sent
ctl_idle          out   1      west   nothing held or in flight
out_valid         out   1      east   one output word
out_data          out   256    east
out_credit        in    1      east   pulse: one output stage entry freed
scan_en           in    1      south
test_mode         in    1      south
scan_in           in    20     south
scan_out          out   20     south
================  ====  =====  =====  =================================================

Credits and grants
~~~~~~~~~~~~~~~~~~

Each sender keeps a credit counter that starts at the receiver's FIFO depth
after reset, falls by one for every word sent and rises by one for every
credit pulse received. A receiver pulses its credit output, from a
register, once for every FIFO entry that it frees. The depths are in
``rtl/gbe_pkg.sv`` and are derived in the section on sizes.

The merge keeps, for each bank, a count of words available: it rises with
each ``ret_avail`` pulse and falls with each grant. A grant is given to at
most one bank in a cycle, only to a bank with a word available, and only
while the aggregator credit counter is not zero. The bank registers the
grant, pops its output FIFO in the next cycle into its ``ret_`` registers,
and the merge registers the word in the cycle after. Grants rotate round
robin among the banks that have words, so a single bank with words gets a
grant every cycle.

Trie bank
---------

The bank registers its reset once more and clears its four SRAMs in a sweep
of 256 cycles after reset, with ``ctl_idle`` low. Rows go from the input
FIFO into the level pipeline. Each level reads its bucket in one cycle and,
in the next, compares both ways, selects the node, hashes the next bucket
and drives the next level's SRAM address. The row carries its key, length
and measures to the end and is written into the output FIFO as an update or
a spill. A row with a length above 8 does not touch the trie and is
returned as a spill with reason 1 and level 0, in order with the other
rows.

A row that misses at a level writes its new entry into that level in the
following cycle. Every write takes the level's single port for one cycle,
and the rows behind stall for that cycle. A younger row that read the same
bucket before the write landed takes the written entry from the level's
bypass register, so a key that comes twice in a row, or two new keys in one
bucket, never insert twice or overwrite each other. The pipeline stalls
when the output FIFO cannot take the rows in flight.

A new key costs one stall cycle in total, not one for each level that it
writes, because the gap that the first write opens travels down the levels
with the row's later writes. A row enters the levels only while the output
FIFO can take it and every row already in flight.

A grant sampled at the ``ret_grant`` port in cycle c puts the word on the
``ret_`` ports with ``ret_valid`` in cycle c+2. ``ret_avail`` pulses in the
cycle after a word is written into the output FIFO, and ``in_credit`` in
the cycle after a row leaves the input FIFO. Fields that a kind does not use
are zero: a spill has node 0, an update has reason and level 0, and a
rebuilt key has measures 0. A drain or clear that arrives while rows are in
flight waits until the levels are empty, and a drain goes before a clear.
``ctl_idle`` is a register and falls two cycles after a ``ctl_drain`` or
``ctl_clear`` pulse. It rises 259 cycles after reset and 260 cycles after a
clear. A drain takes at least 512 cycles, since it reads every way of every
level 4 bucket.

On ``ctl_drain`` the bank, which is idle by then, walks the level 4 buckets
0 to 255, way 0 then way 1, and for every valid leaf reads levels 3, 2 and 1
upwards to rebuild the key, pipelined over leaves. It returns each leaf as a
rebuilt key word (node, key and length) and, after the last one, a done
word. On ``ctl_clear`` it writes zeros to every bucket of every level in 256
cycles.

Aggregator
----------

Input words come from a FIFO of ``AGG_IN_DEPTH`` entries. Updates go into
the combining buffer of ``COMBINE_DEPTH`` entries, spills go to the output
path, rebuilt keys become result reads and done words are counted.

The update pipeline has three stages. Stage 1 compares the code with every
valid entry. On a miss it allocates the least recently used entry in the
same cycle, writing the new code, the valid bit and the age, so that the
next row matches the new code. Stage 2 takes the entry's partial into a
register, or the empty value for a new entry, and hands a valid victim's code
and partial to the eviction queue. Stage 3 adds the row into the partial,
with its own result forwarded when the previous row updated the same entry,
and writes the partial back. The add and the forward select close in one
cycle.

The eviction queue holds ``COMBINE_DEPTH`` + 1 entries, so the burst of
evictions that a new key causes in a rotating hot set never stalls the
update pipeline. Each eviction reads its accumulator, selects the SRAM's
word through a registered 8:1 select, adds the partial and writes the sum
back. A group's accumulator lies in SRAM ``code[3:1]`` at address
``{code[10:9], code[8:4], code[0]}``. A write has priority over a read of the
same SRAM. A read whose code matches a write still in flight waits for it.

On ``ctl_flush`` the aggregator first takes every word already popped from
its input FIFO, then evicts every valid buffer entry, and pulses
``ctl_flush_done`` when the buffer and the queue are empty and the last
write has landed. A rebuilt key word reads its accumulator, writes the empty
value back and sends a result word. After the fourth done word, and after
every result, it sends the end-of-query word with the query's counts of
rows (updates and spills), spills and results, then pulses
``ctl_query_done``. It clears its SRAMs to the empty value in a sweep of 256
cycles after reset.

The output path sends a word only while it holds a credit for the top's
output stage.

Pops from the input FIFO stop during the SRAM clear, from ``ctl_flush``
until the flush is done, and from the fourth done word until the
end-of-query word is queued. A word is popped only while the eviction queue
can take every row in stages 1 and 2 as well, so the queue never
overflows. Rebuilt keys pass through the buffer stages and the eviction
queue, so they stay behind every earlier eviction. A rebuilt key whose
group was never updated returns count 0, sum 0 and max -2^31, which cannot
happen while the flush rule holds. The least recently used entry is found
from an age counter per entry. A flush clears the valid bits and keeps the
ages, so invalid entries are reused first. ``ctl_idle`` is a register, high
when no sweep, flush, end of query, input word, credit pulse, buffer stage,
eviction or output word is pending. It does not wait for valid buffer
entries, and it rises 258 cycles after reset. Every wide register loads
through a clock gate, 76 of them at a depth of 16.

With a rotating hot set of ``COMBINE_DEPTH`` + 1 groups every row misses and
evicts. The queue head then waits whenever its SRAM is being written, about
one cycle in eight, so the eviction rate is 75% to 100% of the row rate.
This case lies outside the throughput requirement, whose hot set fits the
buffer.

Top
---

Query control runs these phases:

===========  ==================================================================
Phase        Leaves when
===========  ==================================================================
init         every bank and the aggregator report idle after their reset sweeps
run          the row with the last bit has been accepted
wait         every row of the query has been taken by the aggregator (rows
             dispatched equal aggregator credits returned for the query)
flush        the aggregator pulses ``ctl_flush_done``; ``ctl_flush`` is sent
             on entry
drain        the aggregator pulses ``ctl_query_done``; ``ctl_drain`` is sent
             to every bank on entry
clear        every bank reports idle again; ``ctl_clear`` is sent on entry
===========  ==================================================================

The ingress keeps a buffer of three rows, so a registered ``row_ready``
never throttles the rate. The row with the last bit clears ``row_ready``
in the same cycle, so no row of the next query follows it. The four banks
share one set of ``in_`` data registers, each with its own ``in_valid``.
The wait phase counts rows accepted at the pins minus aggregator credits,
so rows still in the ingress buffer count as in flight. Partition idle
signals are ignored for 7 cycles after reset and after ``ctl_clear``,
which covers their latency. The merge stages are registered 2:1 selects
with a side bit, because a grant never gives two banks a word in the same
cycle. The output stage counts its head register as one of the
``OUT_STAGE_DEPTH`` entries and pulses ``out_credit`` when a word leaves at
the pins. Output bits 255:209 are zero in every word and are tied at the
pins. The top registers its core reset once for each region (west strip,
spine, east strip and register port) and once for each partition, so that
no reset net spans the die.

The register port front end passes each access to the core as a request
toggle with address, write flag and data held stable in ``csr_clk``
registers, and the core answers with an acknowledge toggle and a held read
data register. Both toggles cross through two-flop synchronizers, and the
held fields cross as data qualified by them. Each domain also sends a
synchronized in-reset flag to the other. A domain clears its own toggle
while either domain is in reset, and the front end starts an access only
while neither flag is set and its toggles agree, so no toggle edge can be
made by a reset.

Clocks, resets and scan
-----------------------

======  =======  ========  ===========  ===========================================
Clock   Port     func      shift        Registers
======  =======  ========  ===========  ===========================================
clk     clk      1.25 ns   10 ns        all but the register port front end
csr     csr_clk  20 ns     10 ns        register port front end, top only
======  =======  ========  ===========  ===========================================

The clocks are asynchronous to each other. Both resets pass through a
``reset_sync`` of two flops, which synchronizes assertion and release. The
top registers the core reset once more before it reaches any logic, and
clears ``row_ready`` from the synchronizer's output, one cycle ahead of the
logic. It sends a registered reset to each partition, which registers it
once more. Every flop but the synchronizers resets synchronously. With
``test_mode`` high each ``reset_sync`` passes its pin straight through.

Full scan uses ``SDFHx*`` flops. Chains never mix clocks. Clock gates are
``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``. The scan ports
are in the RTL of every level, with ``scan_out`` tied low until the layout
flow stitches the chains.

Sizes and margins
-----------------

The buffers across level boundaries are sized for their round trip, counted
in registers from a send to the next send that its credit allows:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Loop
     - Registers on the loop
     - Depth
   * - bank input FIFO
     - 5
     - dispatch, bank port, FIFO pop, credit, top port
     - 6
   * - merge to aggregator input
     - 9
     - grant, bank port, ``ret_``, two merge stages, aggregator port, FIFO pop, credit, top port
     - 12
   * - aggregator to output stage
     - 5
     - aggregator port, top port, head transfer, credit, aggregator port
     - 6
   * - bank output FIFO
     - 4
     - inside the bank, against its own pipeline
     - 8

The aggregator input FIFO holds 12 words. The final revision adds a third
merge level for the key cache, which lengthens that loop to 10, and the
aggregator's database does not change then, so the base revision already
carries the margin.

Every partition port is one flop to one flop across a channel of at most
12 um. At SS the top's flop and output inverter take about 155 ps, a
repeater and the channel about 30 ps and the setup 27 ps, so an input pin
needs about 185 ps outside the partition and an output pin about 57 ps.
Each partition's constraints give 500 ps outside and 750 ps inside, which
leaves the top over 300 ps for the offset between its clock and the
partition's mean arrival.

The chain counts follow from the flops of each level at 600 flops a chain
at most: 8 chains for a bank of 4,257 flops (longest 533), 20 for the
aggregator's 9,880 (longest 494) and 12 for the top's 4,573 (11 on
``clk``, 1 on ``csr_clk``). The top has 64 scan ports.

``COMBINE_DEPTH`` is 16. The first synthesis gave these cells, and the
depth was then chosen for the planned 107,000 placed cells:

.. list-table::
   :header-rows: 1

   * - Level
     - First synthesis
     - Synthesis at depth 16
     - Placed (place-1)
   * - trie_bank
     - 13,883
     - 13,870
     - 15,420 (four times)
   * - aggregator
     - 35,233 (no clock gating)
     - 18,920 (15,428 at depth 8, 27,115 at depth 32)
     - 21,236
   * - gbe_top
     - 11,541
     - 10,801
     - 22,527
   * - total
     - 
     - 
     - 105,443

Depth 16 gives 105,443 placed cells, nearest to the plan. The top's placed
count is over its plan because of repeaters on the pass stream and the long
top-level nets (see the run records). The outlines are set at RTL freeze
from the scan-inserted netlists at 52% in the banks and 50% in the
aggregator: the layout flow's own document gives the derivation and the
current figures.
