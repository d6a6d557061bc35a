Protocol models
===============

Two Murphi models check, cycle by cycle, the two protocols that the trie bank
and the aggregator must get right before their RTL is trusted: insertion into
the trie levels with the bypass registers, and the combining buffer with its
eviction queue, flush and drain. Each model is cut to the smallest size at
which requests collide. The models live in ``model/protocol/`` and are
checked with Rumur, which you install from Debian with
``apt-get install rumur``.

Running the models
------------------

Run ``model/protocol/run_models.sh`` from the repository (``make model``
calls it). The script generates each checker with ``rumur --threads 1``,
compiles it with ``cc -std=c11 -O2 -mcx16 ... -lpthread`` and runs it with a
limit of 300 s. Work files and logs go to ``build/model/protocol/``, or to
``$MODEL_BUILD`` if you set it. Progress and the cover counts are printed as
each model runs, and the last line reads ``protocol models: N passed, N
failed``. The script exits non-zero if a checker cannot be generated or
compiled, runs past the limit, reports an error, or leaves a cover point
unreached.

Besides the two models as specified, the script runs four variants in which
one rule is removed. Each must fail with a named error, so you can see that
the checks are alive. A variant that passes counts as a failure.

Trie insertion model
--------------------

``trie_insert.m`` contains one bank with its input head register, the level
pipeline with a single-port SRAM per level, the bypass register of each
level and the output FIFO. A row reads its bucket as it enters a level,
compares both ways in the next cycle, and either follows the matching way,
registers a write of the lowest free way, or spills. The write drives the
level's port in the following cycle. The sequential trie against which every
row is checked is a second copy of the tables, updated one row at a time as
rows leave.

======================  ==================================================
Parameter               Value
======================  ==================================================
Levels                  2
Buckets per level       2, with 2 ways
Keys                    5, written as chunk pairs (0,0), (0,1), (0,2),
                        (1,0) and (2,0)
Level 1 hash            bucket 0 for every chunk
Level 2 hash            the way of the parent node
Key length              one value, so the level 1 parent is constant
Rows in flight          3 (input head and two levels)
Output FIFO             3 words, read by a free reader
======================  ==================================================

The hashes make keys 0 to 2 share a level 1 entry and a level 2 bucket, and
make the chunks of keys 0, 3 and 4 compete for one level 1 bucket. A third
key therefore spills at either level while the earlier entries stay.

The model checks the following:

* no two valid entries of a level hold the same parent and chunk, and no
  write lands on a valid entry (ownership),
* every row leaves with the node, or the spill and its level, that the
  sequential trie gives for the same order (data),
* rows leave in the order in which they entered (order),
* from every state the pipeline can drain, and no state is stuck
  (deadlock),
* the tables equal the sequential trie whenever no row or write is in
  flight.

Cover points confirm that the model reaches a key that arrives twice in a
row, two new keys in one bucket back to back, and a full bucket at each
level.

Combining buffer model
----------------------

``combine_flush.m`` contains the three update stages, the combining buffer
with its least recently used pointer and forward register, the eviction
queue, the eviction pipeline (read, registered select, add, write) into one
single-port SRAM each, the flush controller with its done condition, and
the drain path, which reads an accumulator, returns it and writes the empty
value back. Each query accepts up to 10 rows, is flushed and drained, and
then the model returns to the start of a new query with the SRAM contents
it has left.

======================  ==================================================
Parameter               Value
======================  ==================================================
Buffer entries          2
Groups                  3 (groups 0 and 2 share SRAM 0, group 1 is in
                        SRAM 1)
Eviction queue          3 entries (buffer entries plus one)
Accumulator             row count, saturating at 3
Rows per query          up to 10, one per cycle at most
======================  ==================================================

The model checks the following:

* no group sits in more than one buffer entry (ownership),
* at flush done every accumulator equals the saturated row count of its
  group, a drain returns exactly that count, and every accumulator is zero
  when the query ends (data),
* no eviction reads an accumulator whose previous write has not landed,
  and no drain reads an accumulator while a partial of its group is still
  in the buffer, the queue or the eviction pipeline,
* the eviction queue never overflows, and no SRAM port takes two writes in
  one cycle,
* from every state the query can end (deadlock).

Cover points confirm that the model reaches a victim whose group is the
next row's, rows a, x, a back to back, an eviction that waits for an older
eviction of its group, and the end of the buffer flush with evictions still
queued.

Rules decided for the models
----------------------------

The plan leaves these points open. The models use the choices below, and
the RTL should follow them.

* A write at level *i* holds every row at level *i* and shallower, and the
  input, for that cycle. Rows at deeper levels go on, and writes are never
  held.
* A held row keeps its read data in a register, because the SRAM output is
  valid only in the cycle after the read, and decides in the next cycle.
* The bypass register of a level holds the last write of that level
  (bucket, way and entry). It stays valid after the write lands, and a row
  overlays it whenever its bucket matches. One register per level is
  enough.
* A row enters the level pipeline only when the output FIFO can take it and
  every row already in flight, so a row never waits for the output between
  levels.
* A row that has spilled passes the deeper levels without a read or write.
* With two buffer entries the least recently used entry is a single
  pointer. A hit and an allocation both make the entry the most recent.
* Stage 2 reads the victim's partial from the entry registers before stage
  3 of the new row writes the entry.
* A row that hits an entry allocated by the row just ahead finds no partial
  in the entry yet and takes the forward register in stage 3. The forward
  register holds the stage 3 result of the previous cycle and its entry
  index, and is empty after a cycle without a row in stage 3.
* The flush starts evicting once stages 1 to 3 are empty. It evicts one
  entry per cycle, lowest index first, and waits while the queue is full.
* The eviction pipeline takes one cycle each for read, select, add and
  write. The queue head waits while its SRAM is written and while any
  eviction of its group is between read and landed write.
* A drain read waits on the same conditions, and the drain writes the
  empty value in the cycle after its read.

Directed tests
--------------

Each counterexample that the variants produce is a row sequence for the
top-level testbench. Scale the model's buffer of two entries to
``COMBINE_DEPTH`` by adding resident hot groups in front of the sequence.

==================  ==========================================================
Variant             Row sequence to replay
==================  ==========================================================
No bypass           One new key three times back to back into one bank on an
                    empty trie. The second row reads level 1 before the first
                    row's write lands. Every row must get the same code and
                    each level one entry.
No flush rule       A query of one row of group a. Done must wait for the
                    flushed partial of a to land, and the result count must
                    be 1.
Early drain         Rows a, c, b with a and c in one SRAM (``code[3:1]``
                    equal), where b evicts a, and the last row is b. The drain
                    must not start until every flushed partial has landed.
No in-flight wait   Rows a, b, a, c, b with b last. Row c evicts b and the
                    flush evicts b again two cycles later. The result count
                    of b must be 2.
==================  ==========================================================

What the models leave out
-------------------------

The trie model has two levels instead of four, one key length, no drain or
clear, and a hash chosen for collisions rather than ``level_hash``. A
sixth key in level 1 bucket 1, which makes parents of two level 1 buckets
share a level 2 bucket, was checked once without error (778,673 states in
340 s). That is over the limit of five minutes, so the sixth key is cut. Because
the clear sweep is not modelled, nothing here shows that the bypass
registers are emptied by ``ctl_clear``. They must be, or the first row of
the next query can match a stale entry. The row order tags count modulo 4,
which is enough for three rows in flight.

The aggregator model keeps only the row count. Sum and maximum follow the
same path and are not checked. It has no input FIFO, credits, spills,
result output or end-of-query word, and it takes at most 10 rows per query,
so it does not show that a queue of ``COMBINE_DEPTH`` + 1 entries never
overflows at full size under a long run of misses. The least recently used
pointer is written for two entries only.

Last run
--------

Both models and all four variants ran on one core with Rumur 2025.02.02,
and the run ended with ``protocol models: 6 passed, 0 failed`` after
3 minutes.

=========================  =========  ==========  =====  ===================================
Run                        States     Rules       Time   Result
=========================  =========  ==========  =====  ===================================
``trie_insert``            162,888    1,954,656   48 s   no error, 4 of 4 covers hit
``combine_flush``          2,036,578  7,282,186   106 s  no error, 4 of 4 covers hit
``trie_no_bypass``         2,856                  0 s    insert overwrites a valid entry
``combine_no_flush_rule``  647                    0 s    accumulator differs at flush done
``combine_early_drain``    388,960                3 s    two writes on one SRAM port
``combine_no_wait``        41,550                 0 s    read before the previous partial
                                                         landed
=========================  =========  ==========  =====  ===================================

Most of the time of ``trie_insert`` is spent proving the liveness property.
