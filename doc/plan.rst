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

=============  ===========  =========  ============================  ====================
Level          Module       Instances  Planned cells                 Macros in each
=============  ===========  =========  ============================  ====================
top            gbe_top      1          10,000 synthesized, 23,400    none
                                       placed
trie bank      trie_bank    4          19,000                        4 ``fakeram_256x64``
aggregator     aggregator   1          21,000                        8 ``fakeram_256x128``
=============  ===========  =========  ============================  ====================

The top's planned size was first set for its synthesized logic alone, which
synthesis meets (10,861 cells). Its placed size is set from the census of
the routed base (``census-1``): the layout adds about 12,600 cells, 8,200
of them hold buffers on the port and partition crossings, 1,060 drivers and
repeaters of the pass stream, 1,585 port buffers and 400 clock tree cells.
These grow with the width of the interfaces and not with the function, so
the placed plan of the top is 23,400 cells, and of all levels about
118,000. Buffers that no timing, slew or hold need keeps are left for a
later recovery, which the census lists.

The banks are ``u_bank0`` to ``u_bank3`` and the aggregator is
``u_aggregator``. The final revision adds about 4,000 cells to the top
(section Final revision: key cache). Both partitions are hardened and placed in the top as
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
grant every cycle. A bank with a word available waits for at most three
grants to other banks. While every bank holds spilled rows, the spill words
therefore leave the engine in the banks' turn, and no bank sends four in a
row.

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
buffer. A hot set that fits evicts nothing once its groups are in the buffer,
so it keeps one row per cycle even when all its accumulators lie in one
SRAM.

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

The ingress keeps a buffer of three rows. Its registered ``row_ready``
counts the row at the pins in the current cycle with the rows already held,
and stays high while they are at most two, so a dispatch stall of k cycles
lowers ``row_ready`` for k cycles and the buffer still holds a row for
dispatch when it rises again. The row with the last bit clears ``row_ready``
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
made by a reset. The core clears its toggle five cycles after it raises its
flag and performs no access until that clear has ended. Both bits cross
with paths bounded to one core period, so the front end sees the flag at
least four core periods before the cleared toggle, and a waiting access is
retried after the reset rather than acknowledged with stale data.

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

The aggregator input FIFO holds 12 words. The final revision's hit words
join the merge at stage 2, so that loop stays at 9 there too, and the
aggregator's database does not change.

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
from the scan-inserted netlists (section Floorplan).

Floorplan
---------

The floorplan follows the data flow from west to east. Rows enter on the
west edge, the four banks stand in a column west of the spine, the merge
runs down the spine, and the aggregator lies east of it, with the output
stage between the aggregator and the east edge. The filter engine's stream
crosses the die from south to north over the banks. The layout flow finds
every object by query and computes each outline, placement, pin region and
grid from the netlists and the settings of each level, so you change a
figure below in those settings and not in a database.

Partition outlines
~~~~~~~~~~~~~~~~~~

A partition's outline is fixed at RTL freeze from its scan-inserted
netlist. Every flop that scan will swap counts at the area of its ``SDFH``
twin, and the SRAMs count in full. The core height is chosen, and the core
width is the area over the utilization target and that height. Heights lie
on a 2.16 um grid (8 rows, 45 M4 tracks) and widths on a 0.432 um grid (8
sites), and the die is 2.16 um larger than the core on every side.

============  ==========  ==========  ======  =================  =================  ============
Level         Cells, um2  SRAMs, um2  Target  Core (um)          Die (um)           At floorplan
============  ==========  ==========  ======  =================  =================  ============
trie_bank     2,560       2,809       52%     184.032 x 56.160   188.352 x 60.480   51.9%
aggregator    4,650       11,236      50%     117.936 x 270.000  122.256 x 274.320  49.9%
============  ==========  ==========  ======  =================  =================  ============

The last column is read at the floorplan of ``place-1``. For the bank,
(2,560 + 2,809) / 0.52 / 56.16 gives 183.85 um, which the grid rounds up to
184.032 um.

The bank core is 56.16 um tall, which holds the 42 um SRAMs, flush with the
north edge, and a 14.16 um strip of logic under them. The four level SRAMs
stand in level order from west to east, each with its level's compare and
hash east of it. A 10.8 um region at the west end holds the input FIFO,
and a 64.8 um region at the east end holds the output FIFO and the return
registers and no SRAM, so that the pass band can lie over it. The
aggregator core is 270.0 um tall, so that its die is exactly as tall as the
bank column and its ``in_`` pins, in the middle 80 um of its west face,
face the spine at the height of the middle channel. Its SRAMs stand in facing pairs along the north and
south edges, with the read select, the combining buffer and the eviction
queue in the band between them.

Top outline
~~~~~~~~~~~

The top is as wide as its strips, the bank column, the spine and the
aggregator together:

==================  ==========
Part                Width (um)
==================  ==========
west strip          43.2
bank die            188.352
spine               10.8
aggregator die      122.256
east strip          21.6
core                386.208
die                 390.528
==================  ==========

Its die height is the die width over 1.2, 325.44 um, with the core height
rounded to the 2.16 um grid. This gives a core of 386.208 x 321.84 um and a
die of 390.528 x 326.16 um, a ratio of 1.197:1. The bank column takes
4 x 60.48 + 3 x 10.8 = 274.32 um and is centred, which leaves 23.76 um
each for the north and south strips. The flow stops when the two strips
together get less than 21.6 um (``MIN_STRIP_UM`` each).

The bank height is the one free choice of the whole floorplan. Every other
size follows from it through the utilizations, the strip widths and the
ratio. A taller bank is narrower, so the top gets narrower and lower, while
the column grows four times over. A bank core one grid step taller
(58.32 um) would leave the north and south strips 15.12 um each, against
the 23.76 um that the pass stages and the register port have now.

Channels and strips
~~~~~~~~~~~~~~~~~~~

Every channel between partitions is 10.8 um wide, the widest multiple of
the 2.16 um grid within the 12 um that the requirements allow. Three
channels separate the banks, and the spine separates the column from the
aggregator. Every partition port crosses a channel from one flop to another
(section Sizes and margins).

=================  ==========  ==================================================
Region             Width (um)  Holds
=================  ==========  ==================================================
west strip         43.2        row ingress, query control, and in the final
                               revision the key cache
spine              10.8        merge
east strip         21.6        output stage
north strip        23.76       register port, north pass stage
south strip        23.76       south pass stage
middle channel     10.8        pass repeaters under the band, otherwise free
=================  ==========  ==================================================

The west strip is wider than the others because it keeps room for the final
revision's key cache of about 4,000 cells between the row pins and the west
end of the middle channel. The rows of the middle channel, between
``u_bank1`` and ``u_bank2``, are cut out except under the pass band, so that
no cell can be placed there and the channel stays free for the final
revision's buses from the west strip to the spine.

Partition placement
~~~~~~~~~~~~~~~~~~~

The banks stand in a column at the east edge of the west strip, ``u_bank0``
at the top and ``u_bank3`` at the bottom, unturned and centred between the
north and south strips. Their ``in_`` and ``ctl_`` pins face west towards
the ingress, and their ``ret_`` pins face east into the spine, where the
merge takes their words. The aggregator stands east of the spine, unturned
and level with the middle of the column, so that its ``in_`` pins face the
merge's last stage and its ``out_`` pins face the output stage in the east
strip. The scan ports of every partition are on its south face.

Pins
~~~~

=====  =================================================  =======================================
Edge   Ports                                              Place
=====  =================================================  =======================================
west   ``clk``, ``rst_n``, ``row_*``                      middle 120 um
east   ``out_*``                                          middle 120 um
north  ``csr_*``                                          from 60 um to 5 um west of the band
north  ``pass_out_*``, ``pass_credit_in``                 straight over their partners
south  ``pass_in_*``, ``pass_credit_out``                 under the band
south  ``scan_en``, ``test_mode``, ``scan_in``,           from 60 um to 5 um west of the band
       ``scan_out``
=====  =================================================  =======================================

Every ``pass_out`` pin stands straight over its ``pass_in`` pin, and
``pass_credit_in`` over ``pass_credit_out``, so that every pass wire runs
up the band without a jog.

Pass band
~~~~~~~~~

The filter engine's stream needs 530 wires across the bank column (529
northward for valid and data, and the credit southward). Over a partition
they can use M7 alone. They run in a band 60 um wide over the east regions
of the banks, which ends 4.32 um short of the spine and keeps clear of every
SRAM. Between the M7 supply columns the band offers about 750 free M7
tracks (``top-route-1``).

Each pass stage is fenced into its strip under the band. Without the fences
both stages drift into the channels, because every point on the line from
the south pins to the north pins gives the same wire length. Each wire is
driven by an ``INVx8_ASAP7_75t_R`` in its sending stage and repeated once
by a ``BUFx4_ASAP7_75t_R`` in the middle channel under its own track. The
530 repeaters fill seven adjacent rows of the channel between two M6 supply
straps, so that the two halves of a wire meet on one M7 track. Unrepeated,
a wire of about 300 um reached the north stage with 0.54 ns of slew at SS
against the 0.32 ns limit (``top-signoff-1``), and with the repeaters the
worst slew of the top is 0.308 ns (``top-signoff-2``).

Power grid
~~~~~~~~~~

Partitions route signals on M2 to M6 and the top on M2 to M7. M8 and M9
carry only the power grid. Pitches are between straps of one net, and
each layer alternates VDD and VSS.

=====  ==========  ==========  ==========  =============================================
Layer  Levels      Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  =============================================
M1     all         0.018       row         cell rails
M2     all         0.018       row         cell rails
M5     all         0.12        4.32        columns, dropping onto the SRAMs' M4 rails
M6     all         0.288       4.32        straps, the partitions' supply pins
M7     top         0.544       10.8        columns down to every M6 strap, also in the
                                           band, and one pair on the bank column's
                                           centre line
M8     top         2.0         10.8        straps
M9     top         2.0         21.6        straps, the top's supply pins
=====  ==========  ==========  ==========  =============================================

M8 has twice the density of M9 so that no M7 column runs more than 5.4 um
to an M8 strap of its net. The extra M7 pair stands where the IR analysis
feeds each bank's current, at the bank's centre, which lies 4.6 to 6.2 um
along the narrow M6 pins from the nearest regular column. Each partition's
IR run is fed at the crossings of the top's M7 columns with its M6 pins, so
both levels count the same via stacks, inside the band as well. The top's
own run is fed at 16 um bumps on a 43.2 um grid for each rail, on every
other M9 strap of its net.

The 3% of static drop allowed on each rail is shared out between the
levels, because a cell in a partition sees the drop of both:

============  ======  ======================  =================
Level         Share   Worst rail              Run
============  ======  ======================  =================
gbe_top       2.0%    0.83% VDD, 1.20% VSS    ``top-signoff-2``
trie_bank     1.0%    0.30%                   ``signoff-3``
aggregator    1.0%    0.17%                   ``signoff-3``
============  ======  ======================  =================

The top takes the larger share because it carries the current of all five
partitions from the bumps, while each partition is fed from stacks on
every M7 column over it. The worst sum, 1.50% (the top's VSS and a bank's
worst rail), is half the 3%. These figures are estimates, because the SRAMs have only a typical
view and count at the stated 3 mW and 5 mW.

Spare cells
-----------

Every level carries spare cells, so that a fix after tape-out can be made
in metal and vias alone on the released base layers, and the top draws the
revision field of CONFIG from tie cells, so that such a fix can also be told
apart by software. Release 1.2 is the first base with both.

Cluster
~~~~~~~

Spares come in clusters of 19 cells, chosen for the fixes that this design
is likely to need: a missed enable or clear on a register, a wrong select or
compare term, a lost inversion, a slow or weak net, and a hold miss after a
rewiring.

============================  ======  =================================================
Cell                          Count   Use
============================  ======  =================================================
``SDFHx1``                    1       a register, with its scan input and enable
``AO22x1``                    1       the register's load enable (new or held value)
``AND2x2``                    1       the register's synchronous reset
``NAND2x1``, ``NOR2x1``       1 each  two-input terms
``NAND3x1``, ``NOR3x1``       1 each  three-input terms, such as an address compare
``AOI21x1``, ``OAI21x1``      1 each  AND-OR terms of either polarity
``AO21x1``                    1       an AND-OR term without inversion
``XOR2x1``                    1       a compare or a parity bit
``INVx1``                     2       inversions, the register's ``QN`` among them
``BUFx2``, ``BUFx4``          1 each  repair of a slow or long net
``HB1xp67``                   2       delay for a hold miss after a rewiring
``TIEHIx1``                   1       a constant one
``TIELOx1``                   1       a constant zero; it also ties the cluster's inputs
============================  ======  =================================================

The register has only an inverted output, like every register of the
design, so a fix that needs ``Q`` takes one of the inverters. The register,
the ``AO22x1`` and the ``AND2x2`` together make a register with enable and
synchronous reset, as the RTL's registers are built.

Every input of a cluster, the register's clock, data, scan input and scan
enable included, is tied to the cluster's own ``TIELOx1``, so that no spare
switches or floats, and every output is left open. The spare register is
thus off the clock tree and off the scan chains. An ECO that uses it
connects its clock to the nearest leaf net of the tree (the output net of
a ``clkbuf`` cell), which adds one sink of about 0.6 fF to that leaf, and
its scan enable to the nearest buffer of the ``scan_en`` tree. To join a
chain, its scan input takes the ``QN`` of a chain flop beside it and its
``QN`` drives the scan input that flop drove before, so that the chain grows
by one register and inverts once more; the scan shift check then traces the
new chain.

Spare cells are named ``spare_c<cluster>_<role>``. The layout sets
``dont_touch`` on every spare cell and every tie net of a cluster, so that
repair neither sizes, buffers, moves nor removes them, and the spares are
created after global placement, when dead logic removal and tie repair have
run.

Places
~~~~~~

Clusters are created after global placement (``flow/common/spares.tcl``)
and then legalized with the rest of the cells. Each level takes

* one cluster beside the signal pins of every SRAM, on the rows nearest the
  middle of its pin edge,
* one cluster beside the port registers of every face that has them, at the
  centre of the registers that a port reaches through at most two gates
  (ports that reach more than 64 registers, the clock, reset, scan and test
  controls, are left out),
* and a regular grid over the level's rows, whose pitch is set so that the
  grid holds the level's ``SPARE_GRID`` clusters, each grid point taking the
  nearest row pair within half a pitch and none closer than half a pitch to
  another cluster.

No cluster stands in a fence or, at the top, within 2 um of the pass band,
whose rows hold one repeater for each pass wire.

============  ======  =========  =====  =============  ============  ==========
Level         SRAM    Port       Grid   Clusters       Spare cells   Reach aim
============  ======  =========  =====  =============  ============  ==========
trie_bank     4       3          8      15             285           40 um
aggregator    8       3          8      19             361           60 um
gbe_top       0       4          10     14             266           120 um
final top     0       4          12     16             304           120 um
============  ======  =========  =====  =============  ============  ==========

Spares take between 1% and 2% of each level's placed cells. The reach of a
level is the largest distance, in x plus y, from any of its registers to
the nearest spare register that is still free, and it is at most the aim
above. At the top the grid is coarse, since most of the die is taken by the
partitions, whose own spares serve their own logic. ``make spares-<level>``
and ``make spares-final`` report the clusters, the share and the reach of
each routed level (``spares.rpt`` in its reports) and fail when the share
leaves 1% to 2%, when the reach exceeds the aim, when a cluster lacks a
cell or when a spare is not held. Their
figures for the layouts with spares stand in the run record ``spares-1``.

Revision field
~~~~~~~~~~~~~~

Each of the eight bits of CONFIG's revision field (bits 15:8) comes from a
tie cell of its own in ``top_csr_core``: the instances
``u_csr_core.g_revision[i].u_rev_lo`` (``TIELOx1``) and
``u_csr_core.g_revision[i].u_rev_hi`` (``TIEHIx1``) stand side by side, and
the one that ``REVISION`` in ``gbe_pkg`` names drives the bit into the read
select, whose gates read it like any other signal. The other tie's output
is left open. Synthesis and the layout hold both cells and their nets
(``dont_touch``), so that they keep their names and neither dead logic
removal nor tie repair takes them, and the layout puts the idle tie beside
the one in use. A change of metal and vias alone then moves the bit's loads
from one tie to the other (``eco::set_revision``), and sign-off's
equivalence and RTL checks compare the changed layout with the RTL that
sets the new value. The base revision reads revision 0 and the final
revision revision 1, as the interface document states.

Metal-only ECO
~~~~~~~~~~~~~~

``make eco-<name>`` makes a metal-only change on a released top from two
files in ``eco/rehearsal``: the RTL change as a patch and the change of the
layout as a script of ``flow/eco/eco_procs.tcl`` procedures. It synthesizes
the changed RTL with the top's own script and constraints, copies the
release's routed database and layout beside the ECO, applies the script,
takes the wires of every touched net out and routes them again globally and
in detail, and then writes the final report, the extracted parasitics, the
GDS and the hand-off views in ``build/eco/<name>``. The stage fails if a
cell was added, removed, moved, flipped or resized. ``scripts/gds_xor.py``
then lists the GDS layers that differ from the release's and fails if one
is neither a metal nor a via layer. The ECO's sign-off configuration
(``signoff/eco_<name>.toml``) compares its DEF with the release's by
``[frozen]`` with ``base_layers``, ``pins``, ``pin_order`` and ``outline``.
No tool computes the mapping of a changed cone onto spares: the change
script names the spares it takes (``eco::take_spare``) and the connections
it makes (``eco::connect``), and the equivalence check with the new
netlist judges it.

Final revision: key cache
-------------------------

The final revision adds an eight-entry cache from key and length to group
code in the top, between the row ingress and the dispatch. A row whose key
the cache holds skips its bank and reaches the aggregator through the merge
as a fifth source. A row that misses goes to its bank as in the base
revision, and the bank's update return fills the cache. For every row
sequence the output words, codes, results and query counts are those of the
base revision, so the cache changes only the path of a row and the time at
which its word leaves. The ports, the outline and the pins of every level
stay as they are, and the partitions keep their base databases. The
registers that the revision adds are given in the interface document
(section Final revision: key cache).

Hit path
~~~~~~~~

The lookup is made in the cycle in which the ingress captures the row, ahead
of the dispatch. The masked key and the length are compared with every
entry, and the result, a hit bit and the 11-bit code, is written into the
ingress buffer with the row. At the head of the buffer a miss goes to its
bank while that bank has credit, as before, and a hit goes into the hit
queue while the queue has room. A head that its destination cannot take
waits, and the rows behind it wait too.

A hit bypasses its bank. The base revision's results still hold, for these
reasons:

* A hit's key has already come back from its bank as an update in this
  query, so its path is in the trie at all four levels. Its walk would
  match at every level and write nothing. The trie changes only with the
  rows that insert, and these still reach their bank in the same order, so
  every later key gets the code that it gets in the base revision.
* The bank keeps no count of rows. The row and spill counts of the
  end-of-query word are made by the aggregator from the words that it
  receives, and a hit reaches it as an update word. ROWS counts at the pins.
* A key that spilled never returns an update, so it never fills the cache.
  Each of its rows still reaches its bank and spills at the same level.
* Rows of different banks already reach the aggregator in a free order, and
  the accumulation does not depend on it. Results leave only after the
  drain, so every spill still leaves before the first result. The wait phase
  counts aggregator credits, which a hit word returns like any other word.

Sending a hit to its bank as well would give the aggregator two words for
one row, or need a filter on the bank's returns, and it would spend the
bank's bandwidth that the cache saves.

A hit word carries the kind update, the code and both measures. Its key,
length, reason and level are not defined (they are whatever the merge's
first stage holds in that cycle), because the aggregator reads only the
kind, code and measures of an update.

Entries and lookup
~~~~~~~~~~~~~~~~~~

An entry has 80 bits:

=====  ======  ==========================================
Bits   Field   Content
=====  ======  ==========================================
63:0   key     masked key, as the bank returned it
67:64  length  0 to 8
78:68  code    ``{bank, bucket, way}``
79     valid
=====  ======  ==========================================

An entry matches a row when it is valid and its key and length equal the
row's masked key and length. A row with a length above 8 never matches,
since no entry holds one. The compare
and the code select read the entries as they are in the lookup cycle, so a
write at the end of that cycle is not seen. A match is a hit only while
CACHE_CTRL.enable is set.

At most one entry can match. Within a query a key has one code and a code
one key, a fill never writes a code that a valid entry holds, and every
entry is invalid at the start of a query. The code is
therefore selected by an AND-OR of the eight entries, without priority.

Fill and replacement
~~~~~~~~~~~~~~~~~~~~

Fills come only from the banks' update returns, taken at the output of merge
stage 2, where the word carries the code ``{bank, node}`` with its key and
length. Spills, rebuilt keys and done words never fill, and neither do hit
words, which stage 2 marks with a flag. The word drives the entries and
their code compares straight from the stage 2 register, across the middle
channel, and it is written at the end of the same cycle, unless one of these
holds:

* a valid entry holds the same code, so the key is already in the cache,
* a flush takes effect at the end of that cycle.

A written fill replaces the entry at the replacement pointer, whatever it
holds, and the pointer moves on by one, from 7 back to 0. The pointer is 0
after reset and after every flush, and a dropped fill leaves it where it is.
Valid bits are cleared only all together, so this round-robin order fills
the invalid entries first without a search. Fills go on while
CACHE_CTRL.enable is clear.

Stale codes
~~~~~~~~~~~

A code is valid only in its own query, so no entry may survive into the
next one. The flush at every query start (section Flush rules) clears every
entry, and no fill can arrive after it: the rows of two queries are never in
the engine together, because the wait phase ends only when every row of the
query has reached the aggregator, and the next query starts only after the
drain (at least 512 cycles) and the clear sweep (256 cycles). The last fill
of a query is therefore written more than 768 cycles before that flush.

The cache carries no query parity. Under the proposed flush rule a parity bit
on the entries and fills could never differ from the current one, so its
compare would be logic that no input reaches and that no test can check
from the ports. If the approved rule moves the flush earlier, to any point
from the acceptance of the query's last row on, fills of the query can land
after it. That rule then needs a query parity: one flop inverted at each
query start, stored with every fill and entry, and required to match at the
lookup and at the fill's held-code check. It adds 10 flops and about 20
cells.

Flush rules (proposed)
~~~~~~~~~~~~~~~~~~~~~~

.. note::

   These rules await the approval of the host driver team. No result
   depends on them as long as the flush at the query start stays. A change
   of the command flush touches only this subsection, the flush bit of
   CACHE_CTRL and the flush block of the cache. A rule that moves the
   query's own flush earlier also needs the query parity (section Stale
   codes).

A flush clears every valid bit and sets the replacement pointer to 0 at the
end of the cycle in which it takes effect. It takes effect in three cases:

* At query start, on the edge that ends the first cycle of the run phase
  after the init sweep or the clear sweep. This is the edge at which
  ``row_ready`` rises for the new query when CTRL.enable is set. The flush
  is made on that edge also when CTRL.enable is clear, and a rise of
  ``row_ready`` inside a query, after back-pressure or after CTRL.enable is
  set again, flushes nothing.
* On command, when CACHE_CTRL is written with bit 1 set, at the end of the
  cycle after the access cycle. The same write sets CACHE_CTRL.enable from
  bit 0, so 0x3 flushes and keeps the cache on.
* At reset, with the rest of the core.

A flush leaves every row that has already been looked up as it is. A hit in
the ingress buffer or in the hit queue keeps its code, which holds for the
whole query.

The query start runs as follows, with x the first cycle of the run phase:

=======  ===================================================================
Cycle    Event
=======  ===================================================================
x-1      phase clear (or init), sweep done, every bank idle
x        phase run, after a cycle in another phase, so the cache flushes
end x    valid bits and pointer cleared, ``row_ready`` loaded
x+1      ``row_ready`` high if CTRL.enable is set, first row can transfer
x+2      first lookup of the query, against an empty cache
=======  ===================================================================

A command runs as follows, with a the access cycle:

=======  ===================================================================
Cycle    Event
=======  ===================================================================
a        CACHE_CTRL written, lookups see the old entries, a fill is written
a+1      flush pulse, lookups see the old entries, a fill is dropped
end a+1  valid bits and pointer cleared
a+2      lookups see an empty cache, a fill is written into entry 0
=======  ===================================================================

Merge with five sources
~~~~~~~~~~~~~~~~~~~~~~~

The merge grants one source a cycle among the four banks and the hit queue
(source 4), round robin after the last grant, only to a source with a word
available and only while the aggregator credit count is not zero. The hit
queue pulses ``hit_avail`` once for every word that it takes, as a bank
pulses ``ret_avail``, and the merge counts these words as it counts a
bank's. A source with a word available now waits for at most four grants
to the other sources.

Hit words join the merge at stage 2, which becomes a registered 3:1 select
of the two pair stages and the hit path and still drives the aggregator's
``in_`` ports. Stage 2 never receives two words in one cycle, because every
source's word reaches its input exactly four registers after the grant
decision and there is one grant a cycle. The hit path takes its four
registers from the grant register in the spine, a grant sample in the west
strip, the hit output register into which the queue head is popped, and the
hit arrival register at the east end of the middle channel.

The grant-to-credit loop is 9 registers for both kinds of source, as in the
base revision:

* bank: grant, bank port, ``ret_``, stage 1, stage 2, aggregator port, FIFO
  pop, credit, top port
* hit queue: grant, grant sample, hit output, hit arrival, stage 2,
  aggregator port, FIFO pop, credit, top port

The aggregator's input FIFO holds 12 words, which covers the loop, so the
merge still sends one word every cycle and the aggregator's database does
not change.

The merge is busy in every cycle at one row a cycle, so a cycle in which no
source has a word available is lost for good. A hit announced as soon as it
is pushed (cycle 3 below) reaches the merge six cycles before the return of
a miss of the same row would, and at each switch from hits to misses the
merge then waits for the misses. With the announcement at once and a queue
of 8 words the RTL gave 98.04% of a row a cycle in the workload run, 98.75%
with one hot group and 89% with a hot set in one SRAM. The queue therefore
announces each hit six cycles after its push, through a shift register of
one-bit flops, one cycle before an idle bank announces the return of a
miss dispatched in the same cycle. The merge then sees the words nearly in
the order of the rows, though a hit can pass the miss of the row before it,
which the accumulators do not mind. The three runs give 99.95%, 99.85% and
100%.

The hit queue holds ``HIT_DEPTH`` = 13 words of 107 bits (code, measure A,
measure B). Its loop, from a push to the push that the freed entry allows,
is 12 registers: the seven announcement registers (``hit_avail`` the last),
the merge's pulse register, the available count, the grant, the grant
sample and the queue count. Thirteen words therefore take a hit every
cycle, as a single hot group needs, with one word to spare. With 12 words
and none to spare the one-hot-group run fell to 96.87%. The room flag of
the queue is a register, to keep the dispatch off the ``row_ready`` path,
which is the top's tightest path.

Cycle by cycle
~~~~~~~~~~~~~~

A hit, with the row transferred at the pins at the end of cycle 0, every
queue empty and the merge idle:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Place
     - Event
   * - 1
     - west strip
     - Row captured, key masked, lookup. Row, hit bit and code written into
       the ingress buffer.
   * - 2
     - west strip
     - Row at the head of the buffer, pushed into the hit queue.
   * - 3 to 8
     - west strip
     - Announcement delay.
   * - 9
     - west strip
     - ``hit_avail`` pulse, one cycle before an idle bank pulses
       ``ret_avail`` for a miss dispatched in cycle 2 (cycle 10).
   * - 10
     - spine
     - Pulse registered in the merge.
   * - 11
     - spine
     - Available count 1, grant decision, aggregator credit taken.
   * - 12
     - spine
     - Grant register.
   * - 13
     - west strip
     - Grant sample, queue head popped at the end of the cycle.
   * - 14
     - west strip
     - Hit output register drives the middle channel.
   * - 15
     - spine
     - Hit arrival register, an input of stage 2.
   * - 16
     - spine
     - Stage 2 register on the aggregator's ``in_`` ports.

A miss reaches its bank as in the base revision. Its update return, with the
grant decision in cycle t, fills the cache:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Place
     - Event
   * - t+1
     - spine
     - Grant register.
   * - t+2
     - bank
     - Grant sampled at ``ret_grant``.
   * - t+3
     - bank
     - Word on the ``ret_`` ports.
   * - t+4
     - spine
     - Stage 1.
   * - t+5
     - spine, west strip
     - Stage 2 with the code on the aggregator's ``in_`` ports and the fill
       tap. The fill is checked and written at the end of the cycle.
   * - t+6
     - west strip
     - Lookups see the new entry.

For a row transferred at the end of cycle 0 and dispatched in cycle 2 to an
idle bank, t is 12. Its fill is therefore written at the end of cycle 17,
16 cycles after its lookup, and the first lookup that sees it is in cycle
18.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A fill and a lookup of the same key in one cycle
     - The lookup reads the entries before the fill and misses. The row goes
       to its bank, which returns the same code, and the row's own fill is
       then dropped as already held.
   * - A lookup hits the entry that a fill replaces in the same cycle
     - Hit with the old entry's code, read before the write. That code holds
       for the whole query.
   * - A fill whose code a valid entry holds
     - Dropped, and the pointer stays.
   * - A fill in the cycle in which a flush takes effect
     - Dropped. The next fill is written into entry 0.
   * - A lookup in the cycle in which a flush takes effect
     - Sees the entries before the flush.
   * - A query start and a flush command in one cycle
     - One flush.
   * - A fill at a query start
     - Cannot occur, because the last update return of a query leaves stage
       2 more than 768 cycles earlier.
   * - A flush or a change of CACHE_CTRL.enable while hits wait in the
       ingress buffer or the hit queue
     - They stay hits with their codes.
   * - A bank word and a hit word for stage 2 in one cycle
     - Cannot occur, as shown above.
   * - Hit queue full
     - The head waits, with the rows behind it, as for a bank without credit,
       and ``row_ready`` falls by the ingress buffer rule.
   * - Two entries match one lookup
     - Cannot occur (section Entries and lookup). The testbench asserts it.
   * - ``rst_n`` during a flush or during cache traffic
     - The cache empties (section Resets below).
   * - ``csr_rst_n`` during a flush command
     - The write is performed once or dropped, by the register port rules of
       the base revision, and never repeated.

Resets
~~~~~~

The cache, the hit queue and the hit path are on the west strip's and the
spine's core resets, which are released in the same cycle. ``rst_n`` alone
empties them: every entry invalid, pointer 0, the hit queue and the hit
registers empty. Rows held there are lost like every row in flight.
CACHE_CTRL returns to its reset value and CACHE_HITS to 0. A flush is a
single edge, so a reset at any time around a flush leaves the same empty
cache. ``csr_rst_n`` alone leaves the cache running.

As in the rest of the top, only the control flops reset, 77 in all:

* west strip: the eight valid bits, the replacement pointer, the run flag
  that finds the query start, the hit event, the hit queue's read and write
  pointers, count and room flag, the seven announcement registers, the
  grant sample and the hit output's valid bit,
* spine: the hit queue's pulse register, available count and grant, the
  round robin's third bit and the hit arrival's valid bit,
* north strip: CACHE_CTRL (enable and the flush pulse) and CACHE_HITS.

The data fields (entry key, length and code, the hit queue words, the hit
output and hit arrival words, the hit flag of stage 2, and the hit bit and
code in the ingress buffer slots) have no reset and are don't-care while
their valid bit or count says that they hold nothing. Each listed
flop clears on the first edge of its region's reset, so the minimum length
of either reset does not change.

Reference model
~~~~~~~~~~~~~~~

The reference model takes the revision as a switch, the plusarg
``+key_cache``, which its constructor reads (absent for the base revision,
given in every run of the final one). The switch changes no expected output
word. With it set, the model does the following:

* It expects revision 1 in CONFIG and maps CACHE_CTRL and CACHE_HITS with
  their reset values and the effects of their writes.
* It keeps a shadow cache of eight entries under the rules of this section,
  in which each row is looked up and, when it is given a code while its key
  is not held, filled before the next row.
* It gives for each query the hits of the shadow cache and the bound rows
  minus spills minus groups.

The testbench expects the shadow figure in CACHE_HITS in runs that send each
row, and write CACHE_CTRL, only while STATUS.busy reads 0 and no row is being
sent. In every other run it expects at most the bound, and no hit while
CACHE_CTRL.enable is clear. The model does not time the fills, and a
CACHE_CTRL write that overlaps a row can land before or after the row's
lookup or fill, so the model gives no exact figure for rows sent back to
back or for writes made while rows are in flight.

Sizes and scan
~~~~~~~~~~~~~~

=====================================================  ===========  =====
Part                                                   Place        Flops
=====================================================  ===========  =====
entries (8 x 80) and pointer                           west strip   643
hit queue (13 x 107), pointers, count and room flag    west strip   1,404
hit output, grant sample, announcement delay           west strip   116
ingress buffer slots (3 x 12), hit event, query start  west strip   38
hit arrival, fifth source, hit flag of stage 2         spine        117
CACHE_CTRL and CACHE_HITS                              north strip  34
total                                                               2,352
=====================================================  ===========  =====

The synthesis of the final top (``make synth-final``) gives 15,756 cells,
6,599 of them registers, against the base top's 10,866 and 4,247, so the
revision adds 4,890 cells, 2,352 of them flops. Among the others are the
eight 68-bit lookup compares, the 13:1 read select of the hit queue, the 3:1
select of stage 2 and 22 clock gates, one for each entry, each hit queue word
and the hit output register. The revision is about 22% over the 4,000
cells of the requirement, and the hit queue's six extra words, which the
row rate needs (section Merge with five sources), account for most of it.

Placed cells are counted on the basis of the Levels table. The final top
places the base top's 23,400, the revision's 4,890, about 190 drivers of
the channel nets and about 500 fan-out buffers on the lookup key and the
fill word, about 29,000 in all. All levels then place about 123,500 cells
against the 111,000 of the requirement. Most of the excess comes from the
base, which places 117,855 cells against its 107,000 (``census-1``), and
the revision itself adds about 5,600 placed cells against the 4,000 that
the requirement gives it. Neither the final top nor the total is within its
budget, and the recovery listed with the census is what can reduce both.
As laid out (``final-route-1``), the final top places 31,359 cells, about
8,000 more than the base top's 23,320, and all levels place 125,858.

Every new flop is on ``clk``, so it joins chains 0 to 10, and chain 11 on
``csr_clk`` is unchanged. The chain report of the base top's layout
(``top-route-2``, as signed off in ``top-signoff-2``) lists 4,183 ``clk``
flops in those chains (ten of 381 and one of 373). With the revision's
2,352 they hold 6,535, at most 595 a chain against the limit of 600, so the
64 scan ports are enough. The limit leaves the revision 2,417 flops, and it
set the design of the hit path: a third merge level (183 flops, and one
more word in the hit queue for its cycle) and a fill register at the
channel's west end (80 flops) would have taken the revision to about 2,720
flops, so the hit words join stage 2 and the fill tap drives the entries
directly. The new flops have no crossing,
so ``SCAN_END_AVOID`` stays as it is.

Cache floorplan
~~~~~~~~~~~~~~~

The final top uses the base floorplan unchanged: outline, pins, partition
placement, power grid, pass band and its repeater rows. The numbers below
are die coordinates in um, read from the final DEF of ``top-route-2``.

The west strip runs from x 2.16 to 45.36, and the row pins take y 103 to
223 on the west edge. The middle channel runs from y 157.68 to 168.48
between ``u_bank1`` and ``u_bank2``, and it meets the spine (x 233.71 to
244.51) at the middle of the aggregator's ``in_`` pins. The cache's west
part, about 1,000 um2 of cells with the flops as ``SDFH`` (from the 973 um2
that synthesis adds), is placed in the west strip between y 118 and 208,
between the ingress and the channel's west end. Those rows hold 3,713 um2
of sites and 554 um2 of cells today, so with the cache they are about 42%
full, under the placement density of 55%. The hit arrival register and the
fifth source, about 50 um2, go in the spine at the channel's east end, next
to the aggregator's ``in_`` pins and stage 2. The spine rows from y 117 to
222, the span of those pins and 20 um on each side, hold 1,134 um2 of sites
and 389 um2 of cells today (stage 2 among them), so with the revision they
are about 39% full.

As laid out (``final-route-1``), one fence holds every register and clock
gate of ``u_key_cache`` (2,187 cells): a box across the whole west strip,
from the core's west edge to 2.16 um short of the bank column, 43.2 um tall
and centred on the middle channel. The cache's logic cells carry no unit
name after synthesis, so the placer puts them freely, and they gather round
the fenced registers. The hit arrival register and the fifth source are not
fenced, and the placer puts them by the aggregator's ``in_`` pins. The
boxes at the two mouths of the channel that the review's finding K3 asked
for were not built, because the first layout met the slew limit on every
channel net without them.

The channel carries 190 wires: the hit word (108), the fill tap (80), the
grant and ``hit_avail``. Each runs about 190 um from a register at one end
to a register at the other, on M4 and M6, the channel's horizontal layers,
but for the fill tap, which ends at the buffers that fan it out to the
eight entries and their code compares.
Under the pass band (x 169.39 to 229.39) they keep to the channel's rows
outside the seven repeater rows, and they never use M7. Outside those rows
the channel offers about 180 M4 and 120 M6 tracks. An Elmore estimate with
the platform's M4 values and a x4 driver gives about 0.25 ns of slew at the
far end of 190 um. Over 240 um it grows to between 0.32 ns (linear in the
length) and 0.40 ns (with the square of the length), which reaches the data
slew limit of 0.32 ns. The hit word (108 nets) is therefore routed on M6,
whose resistance is about 0.58 times that of M4, which brings it to about
0.23 ns at 240 um. The fill tap and the two single bits stay on M4 and are
the nets to watch. The slew of every channel net is read at the final top's
global route, and a net over the limit moves to M6 or gets its end register
moved to the mouth, since the channel's cut rows stay cut and take no
repeater.

RTL plan
~~~~~~~~

The base RTL stays as it is, and the revision is a patch that make applies to
a copy.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Change
   * - ``rtl/top_key_cache.sv`` (new)
     - Entries, lookup, hit event, fill and replacement, the flush block,
       the hit queue with its announcement delay, the grant sample and the
       hit output register. Instance ``u_key_cache`` on the west strip's
       reset.
   * - ``rtl/top_ingress.sv``
     - Lookup in the capture cycle, hit bit and code in the buffer slot,
       dispatch of hits into the hit queue.
   * - ``rtl/top_merge.sv``
     - Fifth source, hit arrival register, the hit words into stage 2 and
       the fill tap at its output.
   * - ``rtl/top_csr_core.sv``
     - CACHE_CTRL, CACHE_HITS and the registered flush pulse.
   * - ``rtl/gbe_pkg.sv``
     - ``CACHE_ENTRIES`` = 8, ``HIT_DEPTH`` = 13, ``HIT_ANNOUNCE_DELAY`` =
       6, the two register addresses and ``REVISION`` = 1.
   * - ``rtl/gbe_top.sv``
     - The cache instance and its wiring.

The flush rules are one small always block in ``top_key_cache``, which makes
the flush pulse from the query start and the command. The valid bits and
the pointer take that pulse. The cache finds the query start itself, as the
run phase after a cycle in another phase, so ``top_query`` does not change.

The paths that the revision adds, in the order of their expected slack:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Plan
   * - ingress dispatch
     - The stored hit bit selects between the hit queue's registered room
       flag and the bank credit, one select ahead of the ``row_ready`` path.
   * - lookup
     - Capture register, key mask, eight 68-bit compares and the code
       select into the ingress buffer. The levels are the length decode
       (2), the mask fan-out buffer (1), the mask (1), the key fan-out to
       eight compares and the bank hash (1), the XNOR (1 to 2), a 69-input
       AND tree with the valid bit (4), the match fan-out to the 11 code
       bits (1) and the AND-OR select (3), 14 to 15 levels. At 40 to 55 ps a
       level at SS with the flop, setup and uncertainty, the path takes 0.77
       to 1.0 ns, about 0.25 ns of slack. The valid bit enters the AND tree
       straight from its register.
   * - fill write
     - Stage 2 register, about 240 um of channel and fan-out buffers, eight
       11-bit code compares, the drop decision and the entries' clock gate
       enables, about 0.9 ns.
   * - middle channel
     - Register, driver and about 190 um of M4 or M6 into a register.
   * - stage 2
     - 3:1 select into the register on the aggregator's ports.

The synthesis of the final top estimates the clock met with 3 ps to spare
once wires, the clock tree and port buffers are counted (8 ps in the base
top), on the base's own ``row_ready`` path through the ingress buffer's read
pointer, which now also passes the hit select. With ideal clocks its 20
worst paths all end in the register core's counters, as in the base top
(the worst at -67 ps against -27 ps in the base), and none is a path of the
cache.
