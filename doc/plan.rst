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
