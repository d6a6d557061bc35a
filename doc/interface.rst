Songkhla-GBE interface
======================

Songkhla-GBE takes rows on its west edge, gives every distinct key of a
query an 11-bit group code, accumulates the row's two measures into that
group, and at the end of the query emits one result word per group on its
east edge. Rows that cannot be given a code leave as spill words. This
document gives everything that is seen at the top's ports and registers.
The base revision is described. The final revision's additions are marked.

Ports
-----

All ports of the `clk` domain are sampled and launched on the rising edge of
`clk`. Every input must be driven from a register or a short path outside
the block, within the budgets below.

======================  =====  =====  =====  =========  ============================
Port                    Dir    Width  Edge   Clock      Budget outside the block
======================  =====  =====  =====  =========  ============================
clk                     in     1      west
rst_n                   in     1      west              asynchronous, active low
row_valid               in     1      west   clk        560 ps
row_data                in     192    west   clk        560 ps
row_ready               out    1      west   clk        560 ps
out_valid               out    1      east   clk        680 ps
out_data                out    256    east   clk        680 ps
out_ready               in     1      east   clk        680 ps
csr_clk                 in     1      north
csr_rst_n               in     1      north             asynchronous, active low
csr_req                 in     1      north  csr_clk    8 ns
csr_write               in     1      north  csr_clk    8 ns
csr_addr                in     16     north  csr_clk    8 ns
csr_wdata               in     32     north  csr_clk    8 ns
csr_ack                 out    1      north  csr_clk    8 ns
csr_rdata               out    32     north  csr_clk    8 ns
pass_in_valid           in     1      south  clk        500 ps
pass_in_data            in     528    south  clk        500 ps
pass_credit_out         out    1      south  clk        560 ps
pass_out_valid          out    1      north  clk        560 ps
pass_out_data           out    528    north  clk        560 ps
pass_credit_in          in     1      north  clk        500 ps
scan_en                 in     1      south  tester     half the shift period
test_mode               in     1      south  tester     held at 0 in functional use
scan_in                 in     64     south  tester     half the shift period
scan_out                out    64     south  tester     half the shift period
======================  =====  =====  =====  =========  ============================

Rows
----

A row is transferred on every rising edge of `clk` at which `row_valid` and
`row_ready` are both high. `row_ready` is a register output and does not
depend on `row_valid` in the same cycle.

=========  ========================================
Row bits   Field
=========  ========================================
63:0       key, byte 0 in bits 7:0
67:64      key length in bytes
131:68     measure A, signed
163:132    measure B, signed
164        last row of the query
191:165    reserved, ignored
=========  ========================================

Key bytes at and above the length are ignored and read as zero. A key of
length 0 is legal and is a group of its own. Keys of different length are
different groups, even where their bytes agree. A length above 8 spills the
row with reason 1, and its key is kept whole.

Output words
------------

A word is transferred on every rising edge at which `out_valid` and
`out_ready` are both high. `out_valid` stays high and `out_data` holds its
value while `out_ready` is low. Bits not listed are zero. The kind is in bits
1:0 of every word and is never 0.

Result, kind 1:

=========  ==================================================
Bits       Field
=========  ==================================================
65:2       key, bytes at and above the length zero
69:66      key length
80:70      group code, ``{bank[1:0], bucket[7:0], way}``
112:81     count of rows, saturating at 2^32-1
176:113    sum of measure A, modulo 2^64
208:177    maximum of measure B, signed
=========  ==================================================

Spill, kind 2:

=========  ==================================================
Bits       Field
=========  ==================================================
65:2       key, bytes at and above the length zero
69:66      key length as received
133:70     measure A
165:134    measure B
167:166    reason: 0 bucket full, 1 length above 8
170:168    trie level of the full bucket, 1 to 4, or 0 for reason 1
=========  ==================================================

End of query, kind 3:

=========  ==================================================
Bits       Field
=========  ==================================================
33:2       rows of the query
65:34      spilled rows of the query
97:66      groups of the query (result words)
=========  ==================================================

Every spill of a query leaves before the first result of that query, and
every result leaves before its end-of-query word. Every word of a query
leaves after the end-of-query word of the previous query. The order of
results among themselves, and of spills among themselves, is free. Rows of
a query are the rows accepted from the first row after the previous end of
query up to and including the row whose last bit is set.

Group codes
-----------

The code of a key is fully determined by the keys of the query in the order
in which they were accepted. The reference model in ``model/`` computes it.

The bank number is ``bank_hash(key, length)`` from ``rtl/gbe_pkg.sv``. The
four 16-bit chunks of the masked key are XORed into one 16-bit word F. Bank
bit 0 is the parity of ``F & 0x55FF`` and of length bits 0 and 2, and bank
bit 1 the parity of ``F & 0xAA33`` and of length bits 1 and 3. The masks
keep the bank number independent of each level's bucket, so keys that differ
in one chunk only still reach every bucket of that level.

Each bank holds four trie levels of 256 buckets with two ways. Level *i*
takes key chunk *i* (chunk 1 is bits 15:0). The parent is nine bits wide.
At level 1 it is the length, zero-extended, and at level *i* > 1 the node
``{bucket, way}`` found at level *i-1*. The bucket is
``level_hash(i, parent, chunk)`` of the same package::

   bucket = chunk[7:0] ^ rotl8(chunk[15:8], r) ^ rotl8(parent[7:0], p) ^ (parent[8] ? c : 0)

Here ``rotl8`` rotates a byte left by the given count, and r, p and c
depend on the level:

=====  ===  ===  ======
Level  r    p    c
=====  ===  ===  ======
1      1    3    0x1D
2      2    5    0x2B
3      3    7    0x47
4      4    1    0x8E
=====  ===  ===  ======

A way matches when it is valid and holds the parent and the chunk. On no
match, the row takes the lowest free way, and at every deeper level it takes
the lowest free way of its bucket without a compare. A row that finds both
ways taken and none matching is spilled with reason 0 at that level.
Entries that the row wrote at shallower levels stay for the rest of the
query. The node found or written at level 4, below the bank number, is the
group code.

Accumulation
------------

A group's count starts at 0, its sum at 0 and its maximum at -2^31, and each
row adds 1 to the count (saturating at 2^32-1), adds measure A to the sum
modulo 2^64 and keeps the larger of measure B and the maximum (signed).

Query sequence
--------------

#. After `rst_n` is released, the engine clears its memories. If
   CTRL.enable is set, `row_ready` then rises at the 265th rising edge of
   `clk` after `rst_n` rises, or at the 266th where the release meets the
   synchronizer late.
#. Rows are accepted until one carries the last bit. `row_ready` then stays
   low until the query has ended.
#. Spills leave during the query. Once every row of the query has been
   processed, the results leave, then the end-of-query word.
#. The engine clears its tries and, if CTRL.enable is set, raises
   `row_ready` again for the next query. With `out_ready` held high it
   rises at the 262nd rising edge of `clk` after the edge that transfers
   the end-of-query word.

A query may be empty of rows only in the sense that its last row is its only
row. A row with the last bit set is counted and processed like any other.

A query has ended when its end-of-query word has entered the output stage,
which holds ``OUT_STAGE_DEPTH`` (6) words with its head register, so at most
five earlier words wait ahead of it. With `out_ready` low, the words of
several queries can wait there in order, and rows of the next query may be
accepted before the previous end-of-query word is presented.

Throughput is one row per cycle while fewer than 1 row in 64 carries a new
key and the hot set of groups is at most 16 (``COMBINE_DEPTH``), with
`out_ready` high. The testbench holds this to 99% of a row a cycle. A hot
set that rotates over more groups than that still gives correct results, at
a lower rate (75% to 100% with every row missing the combining buffer).

In the base revision the full rate needs the rows spread over more than one
bank. A bank that receives every row reads each level's single-port SRAM in
every cycle, and the write of each new key takes one of those cycles from
the rows. With every row in one bank and 1 new key in 65 rows the rate is
therefore at most 65/66 (98.5%), and the base revision gives at least 98%.

The final revision gives at least 98% for that load too, and more only as
far as its key cache serves rows. A row that the cache serves does not need
the bank, so it can pass while the bank writes a new key, and that write
need not cost the row port a cycle. The cache serves a row only while it
holds the row's key (section Final revision: key cache), and its eight
entries can't hold a hot set of more than eight keys. An order of such a hot
set that comes back to keys that the cache does not hold sends most rows to
the bank, and nearly every new key then costs a cycle, as in the base
revision. One such order is 16 hot keys in turn over every row, each key
recurring every 16 rows: a key's code is written into the cache at the end
of the 16th cycle after the lookup that missed at the earliest, one cycle
too late for the key's next row, and before its row after that the fills of
the other keys have pushed it out. No rule of replacement would hold 99% for
every order, because with more than eight hot keys some key is always not
held, and an order that always sends such a key misses on every row.

Register port
-------------

The register port is a four-phase handshake on `csr_clk`:

#. The host raises `csr_req` with `csr_write`, `csr_addr` and, for a write,
   `csr_wdata`, and holds them until it sees `csr_ack`.
#. The engine performs the access once, raises `csr_ack` with `csr_rdata`
   valid for a read (zero for a write), and holds `csr_rdata` while
   `csr_ack` is high.
#. The host drops `csr_req`.
#. The engine drops `csr_ack`. The host may raise `csr_req` again in the
   cycle after it sees `csr_ack` low.

`csr_clk` may have any period of 20 ns or more, at any phase to `clk`, and
may stop between accesses, but it runs through every reset.

An access to an unmapped address is acknowledged, writes nothing and reads
zero. Every address but the seven in the table is unmapped, unaligned ones
included. The final revision maps two more (section Final revision: key
cache). Every register is 32 bits wide and word aligned.

=======  ===========  ======  ========  =========================================
Address  Name         Access  Reset     Content
=======  ===========  ======  ========  =========================================
0x0000   CTRL         RW      0         bit 0 enable; other bits read 0
0x0004   STATUS       RO      0x0100    bits 2:0 phase, bit 8 busy
0x0008   ROWS         RO, WC  0         rows accepted
0x000C   SPILLS       RO, WC  0         spill words sent
0x0010   GROUPS       RO, WC  0         result words sent
0x0014   QUERIES      RO, WC  0         end-of-query words sent
0x0018   CONFIG       RO      0x0010    bits 7:0 combining depth, bits 15:8 revision
=======  ===========  ======  ========  =========================================

WC means that a write of any value clears the counter. Counters wrap at
2^32. ROWS counts a row, and STATUS takes it as in flight, in the cycle
after its transfer at the west edge. SPILLS, GROUPS and QUERIES count a
word of their kind in the cycle after its transfer at the east edge.

The phases in STATUS are 0 init (memory clear after reset), 1 run
(accepting rows), 2 wait (last row taken, rows in flight), 3 flush, 4 drain
and 5 clear. Busy is set in every phase but run, and in run while any row
is in flight. With `out_ready` low, STATUS can read clear, or a phase of a
later query, while a query's words still wait in the output stage.

CTRL.enable gates `row_ready` in the run phase. Clearing it stops the
acceptance of rows, and the query stays open until enable is set again.

Accesses that meet a query event
--------------------------------

A register access takes effect in one `clk` cycle, the access cycle. Its
outcome against events of the same cycle is fixed:

* A counter cleared in the cycle in which it counts an event reads 1
  afterwards, so no event is lost.
* A read of a counter returns the value before the access cycle's events.
* A read of STATUS returns the phase and busy bit before the access cycle.
* A write of CTRL.enable affects `row_ready` from the cycle after the access
  cycle. A row transferred in the access cycle is processed.

Because the access cycle follows the host's request by a variable number of
`clk` cycles (two synchronizer stages), the host cannot choose it relative to
row traffic. Only the outcomes above are defined.

Resets
------

`rst_n` resets the `clk` domain, and `csr_rst_n` resets the register port
front end in the `csr_clk` domain. Both are asserted asynchronously at the
pins and are synchronized in both directions, so the logic enters and leaves
reset on its own clock edges.

=============  ====================================  ===========================
Reset          Minimum length                        Both clocks
=============  ====================================  ===========================
`rst_n`        the longer of 100 ns and 5 `csr_clk`  running
               periods
`csr_rst_n`    the longer of 80 ns and 4 `csr_clk`   running
               periods
=============  ====================================  ===========================

`rst_n` alone:

* `row_ready` falls within 3 `clk` cycles after `rst_n` falls, from a
  register, one cycle before the logic behind it enters reset. A row
  transferred before `row_ready` falls is lost with the reset.
* Rows, results, counters, CTRL and the query state are cleared. Output
  words not yet transferred are lost, and `out_valid` falls within 4 cycles.
* The pass stages have no reset and keep passing the filter engine's stream
  and credits.
* `row_ready` stays low after `rst_n` rises, while the memories are
  cleared, and rises at the edge that section Query sequence gives.
* An access on the register port that the core has not performed when it
  enters reset waits, with `csr_ack` low while the core is in reset and
  until its release has been seen by the `csr_clk` domain. The waiting
  access is then performed once and acknowledged.
* An access that the core performed just before it entered reset is
  acknowledged if its acknowledge reaches the `csr_clk` domain ahead of the
  core's in-reset flag. `csr_ack` then rises at the latest at the third
  rising edge of `csr_clk` after `rst_n` falls, and the host sees it at the
  fourth. Otherwise the access waits as above and is performed again after
  the reset. A write acknowledged before `rst_n` fell is undone by the
  reset.
* A `csr_ack` that is high stays high until the host drops `csr_req`, also
  while the core is in reset.

`csr_rst_n` alone:

* `csr_ack` falls within 3 `csr_clk` cycles, from a register, one cycle
  before the front end enters reset.
* An access that the core has not yet performed is dropped. An access that
  the core has performed stays performed, and its acknowledge is lost. The
  host must issue such an access again, and no access is ever repeated or
  invented by the engine.
* The core keeps processing rows.

The synchronizers set how soon each port falls. With `test_mode` low,
`row_ready` falls at the third rising edge of `clk` after `rst_n` falls,
and a `csr_ack` that the host still holds with `csr_req` falls at the third
rising edge of `csr_clk` after `csr_rst_n` falls. With `test_mode` high both
fall at the first edge.

After either reset ends, an access may start in the first `csr_clk` cycle.
It is performed once, when both domains are out of reset.

Pass stream
-----------

The filter engine's stream enters at `pass_in_valid` and `pass_in_data`,
and leaves after exactly two `clk` register stages at `pass_out_valid` and
`pass_out_data`. `pass_credit_in` leaves after exactly two `clk` register
stages at `pass_credit_out`. The data leaving with `pass_out_valid` low is
not defined. Neither reset affects these stages.

Scan
----

`scan_en` high shifts every chain by one bit on each rising edge of its
clock. `test_mode` high makes both resets act directly from their pins,
without the synchronizers, for capture. Chain *k* runs from `scan_in[k]` to
`scan_out[k]`. Chains 0 to 10 are the top's `clk` registers, chain 11 the
top's `csr_clk` registers, chains 12 to 43 the banks (eight each, bank 0
first) and chains 44 to 63 the aggregator. Each chain holds at most 600
registers. The chain order is written by the layout flow.

Final revision: key cache
-------------------------

The final revision holds an eight-entry cache from key and length to group
code ahead of the banks. A row whose key was already given a code earlier in
the same query can be served by the cache instead of its trie bank. The
ports and their timing, the row and output formats, the codes, results,
spills, end-of-query words, the query sequence, the throughput and the
resets are those of the base revision, and the engine sends the same words
for the same rows. You see the cache only in the registers below and in the
order and timing of words, which neither revision fixes.

Registers
~~~~~~~~~

The final revision maps two more addresses and reads CONFIG as 0x0110
(revision 1). In the base revision both addresses are unmapped and read
zero, so a host driver can tell the revisions apart by CONFIG bits 15:8.

=======  ==========  ======  =====  ================================================
Address  Name        Access  Reset  Content
=======  ==========  ======  =====  ================================================
0x001C   CACHE_CTRL  RW      0x1    bit 0 enable; bit 1 write 1 to flush, reads 0; other bits read 0
0x0020   CACHE_HITS  RO, WC  0      rows served by the cache
=======  ==========  ======  =====  ================================================

With CACHE_CTRL.enable clear every row goes to its bank, as in the base
revision, and CACHE_HITS holds still. A write of CACHE_CTRL always sets
enable from bit 0, also when bit 1 asks for a flush, so you write 0x3 to
flush and keep the cache on. A write of 0x2 flushes it and turns it off.

A row is served by the cache, and counted in CACHE_HITS, when all of the
following hold at its lookup, in the cycle after its transfer:

* CACHE_CTRL.enable is set.
* An earlier row of the query with the same key and length was given a
  code (it was not spilled), and that code has reached the cache.
* The cache has not been flushed since, and the key is still held. A key
  leaves the cache when eight later fills have been written after it. A
  fill is written for every row that is given a code while its key is not
  held.

The first row of every group and every spilled row are never served, so in
every query CACHE_HITS grows by at most the rows minus the spills minus the
groups of its end-of-query word. When you send each row, and write
CACHE_CTRL, only while STATUS.busy reads 0 and no row is being sent, every
code has reached the cache before the next lookup, and the rules above give
the exact count. With the engine otherwise idle, a row sent 17 or more
cycles after the row that gave its key a code is served. At full rate that
can take longer, and only the bound holds. A write of CACHE_CTRL made while
rows are in flight can meet a row before or after its lookup or its fill,
and then only the bound holds too.

Accesses that meet a cache event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the access cycle defined as in the base revision:

* CACHE_HITS follows the rules of the other counters. It counts a row in
  the cycle after the row's lookup.
* A write of CACHE_CTRL.enable applies to lookups from the cycle after the
  access cycle. Rows looked up before it keep their outcome.
* A write with bit 1 set flushes the cache at the end of the cycle after the
  access cycle. Rows looked up up to then may still be served from the old
  entries.
* A flush write whose flush falls on a query-start flush gives one flush.

Flush rules (proposed)
~~~~~~~~~~~~~~~~~~~~~~

.. note::

   These rules await the approval of the host driver team. No result
   depends on them.

The cache is emptied in three cases:

* At the start of every query. The flush falls on the edge, after the clear
  sweep, at which `row_ready` rises for the new query, and on the same edge
  after the sweep that follows a reset. It is made also while CTRL.enable
  is clear, and a rise of `row_ready` inside a query flushes nothing.
* When CACHE_CTRL is written with bit 1 set.
* At `rst_n`.

Resets and scan
~~~~~~~~~~~~~~~

`rst_n` alone empties the cache, sets CACHE_CTRL to 0x1 and clears
CACHE_HITS. `csr_rst_n` alone leaves the cache running, and a write of
CACHE_CTRL that meets it is performed once or dropped, like every access.
The minimum lengths of both resets are unchanged. The cache's registers are
on chains 0 to 10, and every chain still holds at most 600 registers.
