=================================
Casablanca-ZTS protocol models
=================================

1 Models
========

The fill, eviction and release protocol of ``zts`` is checked by two Murphi
models in ``model/``, compiled with Rumur and run by ``make model``. The
message model (``messages.m``) follows the messages between the block, L2 and
the depth test, one message at a time, and a message that its receiver does
not expect in its present state is an error. The pipeline model
(``pipeline.m``) follows one tag bank clock edge by clock edge, with the tag
word, the tag-read and compare stages, the miss sequencer, the tracker's done
channel, the release window and the token table as the specification gives
them. Both are built at the smallest size at which requests collide, and
both check ownership, data, order and progress.

The runs of ``make model`` and their results are listed below. The verifiers
are compiled with ``cc -O3 -mcx16`` and run single-threaded (Rumur
2025.02.02), one at a time. A run that ends with an error, or is still
running after five minutes, fails the target.

======================== ========================================= ========== ========
Run                      Size                                      States     Time (s)
======================== ========================================= ========== ========
``messages_fills``       2 records, 2 tokens, 1 write-back entry   1,386,548  91
``messages_writebacks``  1 record, 1 token, 2 write-back entries   1,218,436  58
``messages_flush``       2 records, 1 token, 1 write-back entry,   1,563,304  93
                         flush, no probe while it runs
``pipeline``             2 window records, 1 token entry,          795,283    193
                         2 tracker entries
``pipeline_one_entry``   2 window records, 1 token entry,          394,315    46
                         1 tracker entry
======================== ========================================= ========== ========

Every message run has three tiles, two ways, two tracker entries and one
metadata fetch entry. The design passes every run. Its flush first let a
waiting probe start a fetch after the wait for the fetch table (5.9), and
probes are now dropped while a flush runs, which ``messages_flush`` models.
``make model`` also runs eight copies of the models, each with one rule
taken out (section 5), and fails when a copy does not find its
counterexample. The whole target takes about ten minutes, most of it in
the pipeline run's liveness check.

2 Message model
===============

2.1 Contents
------------

Three tiles share one set of two ways. Tiles T0 and T1 lie in metadata line
L0, and tile T2 in line L1, which takes the same word of the direct-mapped
metadata cache. The model holds the tag store of the set with its dirty
bits, the tracker entries and their sector requests, the metadata word, the
fetch table with its overrides, the probe register, the write-back queue
with its order, acknowledged formats and superseded flags, the lookahead
queue and release window, and the token table. Outside the block it holds
the data array (the tile and version of each sector of each slot) and L2
(the newest version of each tile and its format).

The messages are the fill request of one sector (with its slot), the sector
completion, the metadata fetch and its completion, the write-back request
and its acceptance, the acknowledgement with its format, the token and the
retire notice. L2 answers requests in any order, takes write-back requests
in the order offered, acknowledges them in any order, and chooses the
format of every tile it stores. The depth test retires tokens in any order
and may write every tile it was given.

Whether a record probes its line is a free choice, which stands in for the
probe filter. A probe that finds the fetch entry free takes it when the line
is absent, at the record's acceptance. A probe that finds it taken waits in
the probe register, of one line, and is made at a later step of its own once
the entry is free, which also stands in for its wait for a macro cycle. No
record is taken while the register holds a line and a fetch is pending, and
each record taken replaces the register's line. A waiting probe may also be
dropped, as when prefetch is disabled. The flush's last step, the clear of
the metadata words, is a step of its own, during which an install is lost and
at whose end the probe register is emptied. A probe waits only while the
other line's fetch is in flight, which needs two records at once or a flush,
so ``messages_writebacks`` does not reach it.

2.2 Checks
----------

The checks of the message model are listed below.

=============== ================================================================
Class           Check
=============== ================================================================
Ownership       A tile holds one way, and has one fill at a time; every fill,
                window record and token names a way that holds its tile; a
                victim is never filling; one fetch per line
Data            Every sector that the depth test reads from a slot holds the
                newest version of the token's tile; a clear bit is set only
                when the newest version is the cleared one; a write-back
                copies the victim's newest data; a fill reads L2's newest
                version in its current format; a present metadata line holds
                L2's format of every tile that has no write-back entry
Order           Tokens in record order, one per record
Messages        Every completion, metadata completion and acknowledgement
                finds its entry waiting for it; no second request for a
                sector in flight
Progress        From every state, the window and the write-back queue can
                both empty (Rumur ``liveness``), and no state is without a
                next step
=============== ================================================================

2.3 What it leaves out
----------------------

The message model does not cover the points below.

- Only formats 0 and 2 are chosen by L2. Formats 1 and 3 differ from 2 only
  in their sector count, and a stale count shows as a stale format.
- Tile T2 is only read, so its format never changes.
- Request credits are not modelled, and the sectors of a fill are requested
  together when its holds clear.
- The block's own steps (a fetch sent once its line hold clears, a fill
  released once its holds clear) are taken at once. The application of an
  acknowledgement at the head of the write-back queue is a step of its own.
- The acknowledgement's read, compare and write of the metadata word is one
  step, so the restart on a conflicting install is not covered.
- The metadata macros and their order of access are not modelled. A format
  read is part of its miss's step, and the application of an
  acknowledgement is a step taken at any time, which covers every delay that
  format reads ranked above it can cause. That an acknowledgement read
  refused once goes first in the next cycle, so that it is never refused for
  ever, is assumed by the progress check and not shown.
- With one fetch entry, the choice of the second free entry by a probe read
  in a cycle in which a miss's format read is checked does not arise. A
  probe that finds the entry free is made at its record's acceptance, so a
  probe held back by the macros alone is not covered, and a line that is
  present or pending when its record is taken is not kept in the probe
  register.
- Resets, stale returns and the sweep are not modelled.
- The configurations leave out three records or tokens in flight at once
  and, apart from ``messages_writebacks``, a second write-back entry.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model holds one set of one bank, its two ways packed in one
macro word, and one lane a record. Each Rumur step is one clock edge, at
which the split stage, the tag-read stage, the compare stage with the miss
sequencer, the window, the token stage and the tracker all move together.
The macro is single-ported: a tag write takes the edge, destroys the read
data of the lookup in the tag-read stage, and keeps the split stage from
moving.

A miss follows the edges of the specification: format read from the edge
that moves it into the compare stage, commit (format, hold and pins
registered), victim registered from those pins, tag write and entry into
the allocation queue, and allocation at the earliest one edge later. The
record is inserted into the window at the edge after its allocation, and
the next record enters the compare stage at that edge. The lookup in the
tag-read stage reads its set again at the first edge without a write and
moves on only with read data of its own. The tracker match is the one of the
cycle in which the lookup moves. An entry is freed at an edge, the done
channel is registered at that edge and valid for the next cycle, and every
holder and the window insert apply it.

An allocation takes the lowest free entry. When no entry is free, it takes
the entry that a last completion frees at the same edge, and the miss result
so loaded ignores the done channel in the next cycle, which names the old
fill (``alloc_reuse``). A held entry freed with format 0 is not taken at its
own edge. There are no other stalls, forwarding or bypasses.

In each cycle the environment chooses whether a record is offered, which
entry (if any) is freed, whether a held entry sends its request, whether a
token is retired, and for a miss its format, whether it is held and when the
allocation queue is granted.

3.2 Checks
----------

The pipeline model checks that a tile holds one way, that every window
record, token and tracker entry has its tag in the word, that the compare
stage works on the current word, that no lookup misses on a tile whose fill
is in the tracker, that every lane or record that waits on an entry waits on
the fill of its own tile (or on an entry that the done channel names, other
than the one it was just given again), that a token names a way that holds
its tile and leaves only after the fill of that tile is complete, that
tokens leave in record order, and that from every state the pipeline can
empty. A cover statement makes the one-entry run fail unless an entry is
taken at the edge that frees it.

3.3 What it leaves out
----------------------

The pipeline model does not cover the points below.

- One lane a record, so records with several misses, the crossbar and the
  other banks are not modelled.
- The rasterizer offers a record only to an empty split stage, so records
  enter at most every second cycle. A long stream of hits at full rate is
  not covered.
- One token entry. A second takes the run past five minutes.
- With two ways, the two tracker entries can never both be busy while a
  third miss allocates, so an entry freed and taken at one edge is reached
  only in the runs with one entry (``pipeline_one_entry`` and
  ``pipeline_reuse``).
- Metadata, write-back holds and credits appear only as the free choices of
  format, hold and grant, so fetches, probes and the metadata macros are not
  in this model. A fill has one sector, since only its last completion
  reaches the done channel.
- The lookahead queue, the queue bypass and the output buffer are not
  modelled.

4 Decisions
===========

The models fix the points below, which the specification must state or
confirm.

- Two tiles of one metadata line never share a set of one bank, since they
  differ in ``tile_x[1]``, which is a set bit. The message model puts them in
  one set anyway, which only adds collisions.
- L2 reads a tile's data and format when it answers. The data and format of
  a write-back become visible at its acknowledgement, and a read answered
  before it returns the old version.
- The hold of a metadata fetch ends at the acknowledgement of the last
  write-back of its line, not at its application to the cache. The models
  find no case against this.
- Between the acknowledgement and its application at the head of the
  write-back queue, a miss takes the format from the queue entry. Only the
  newest entry of a tile counts, so an older, superseded entry never gives a
  format.
- A line that is filling is always pinned, so the victim choice needs the
  pins only. The message model asserts it on every victim.
- A flush is assumed to exist so that another agent may rewrite tiles in L2
  between its end and the next record. The flush must then leave no format
  in the cache or in a fetch that was read before its end, and no fetch in
  flight. No probe reads the metadata macros from the flush start to its
  end (5.9), and ``messages_flush`` passes with that rule.
- The done channel carries one entry a cycle. The specification does not
  say which goes first when a registered last completion and a held entry
  ending with format 0 meet in one cycle (the RTL gives the channel to the
  last completion). The pipeline model lets either go first and the other
  wait a cycle, and both orders pass.
- An entry is taken at the edge that frees it only when its last completion
  frees it. A held entry that ends with format 0 is freed through the
  zero-format pick and is free from the next edge, like any other.
- Of the holders of an entry index, only the miss result loaded at the
  reuse edge needs to ignore the done channel of the next cycle. Every other
  holder took its index from a tracker match before that edge, and a match
  that sees the new fill is registered after the channel has gone. The
  pipeline model finds no case against this with one entry.
- Pins only disappear while a record holds the compare stage, since no
  record enters the window meanwhile, so the victim may be chosen from pins
  registered one or two cycles before the tag write.
- A retire notice takes effect at its edge, after the victim choice of that
  cycle.

5 Counterexamples
=================

5.1 Overview
------------

Each settlement of the second review, and each DR-01 and DR-02 rule of the
pipeline, was taken out again, one at a time, and each run found the
failing case that the rule prevents. The flush with probes left running
(5.9) was a counterexample against the design, which now drops probes while
a flush runs. No other run found a counterexample against the
specification. The
table gives the runs, and each case is written out below as a directed test.

============================ ============ ======================================================
Run                          Case         Error found
============================ ============ ======================================================
``messages_cleared_hold``    R2-1         Write-back copies data that is not the victim's
``messages_ack_format``      R2-1         Cleared fill of a tile that has data
``messages_miss_fetch``      R2-4         Deadlock
``messages_flush_fetch``     R2-3         Cached format is not current
``messages_flush_probe``     Flush        Cached format is not current
``pipeline_replay``          DR-02        Compare stage works on an old word
``pipeline_insert_done``     DR-01        Window record waits on a freed entry
``pipeline_reuse``           DR-01        Token before the fill of its tile is complete
============================ ============ ======================================================

5.2 Format-0 fill past a waiting write-back (R2-1)
--------------------------------------------------

In L2, T2 has format 0. T0 is resident in way 1 and T1 in way 0.

1. The token of a record of T0 is retired with its dirty bit set, so way 1
   holds new data of T0. A token of T1 is still outstanding, so way 0 is
   pinned.
2. A record of T2 misses. L1 is absent, so a fetch of L1 is sent. The victim
   is way 1 (T0, dirty), and its write-back request is offered on ``l2_wb``
   with ``l2_wb_ready`` held low.
3. The metadata completion of L1 gives T2 format 0. The fill completes at
   once and the token of T2 leaves with its clear bit set for way 1.
4. The depth test writes the clear value into way 1.
5. ``l2_wb_ready`` rises and L2 copies way 1 as T0, so the depth written to
   T0 in step 1 is lost.

The specification holds every fill, format 0 included, until the victim's
write-back request has been taken. The directed test keeps ``l2_wb_ready``
low for many cycles, with the format 0 coming both from a metadata
completion and from a metadata hit, and checks that no token of T2 leaves
before ``l2_wb`` is taken and that L2 receives T0's newest data.

5.3 Stale format between acknowledgement and application (R2-1)
----------------------------------------------------------------

L0 is present in the metadata cache with T0 at format 0.

1. The token of a record of T0 is retired with its dirty bit set.
2. A record of T2 misses and evicts T0 from its way. The write-back of T0 is
   taken.
3. L2 acknowledges it with format 2. The entry waits in the write-back queue
   until it is applied to the metadata cache.
4. Before it is applied, a record of T0 misses. The metadata cache still
   gives format 0 and the write-back is acknowledged, so no hold applies.
   The fill completes at once with the clear bit set, and the depth test
   clears T0, losing the depth written in step 1.

The specification takes the format of a miss from the tile's acknowledged
write-back entry ahead of the metadata cache, and from the acknowledgement
itself while the write-back is outstanding. The directed test makes the gap
long by keeping an older write-back unacknowledged, acknowledges T0's
write-back with format 2 (and, in a second run, with format 0 after format 2),
misses T0, and checks that two sectors are requested and no clear bit is
set.

5.4 Miss waiting for a fetch that is never sent (R2-4)
------------------------------------------------------

1. A record of T0 is taken and its probe of L0 is left out, because L0 is
   among the last lines probed (it was installed and then replaced by L1)
   or because prefetch is disabled.
2. A second record of T0 is taken and its probe is dropped as well.
3. The first record misses. L0 is absent and no fetch is pending, and the
   miss waits for the fetch. The second record hits on the pending fill.
4. No further record arrives, so no probe ever starts the fetch and no token
   leaves.

The specification has the miss take a fetch entry itself, ahead of probes,
unless its tile's own write-back is still queued and gives the format, and
wait while the table is full. The directed test installs L0, then L1,
then offers records of T0 within four probes and stops the rasterizer; a
second run fills the fetch table with fetches held by write-backs of their
lines before the miss.

5.5 Flush ending with a fetch in flight (R2-3)
----------------------------------------------

1. Records of T0 and T2 fill both lines, L1 replacing L0 in the metadata
   word.
2. A record of T0 probes L0, and the fetch of L0 is sent. The record hits.
3. Every token is retired and a flush starts. It writes back and
   invalidates every way and, with no acknowledgement outstanding, ends
   while the fetch of L0 is still in flight.
4. The completion of the fetch installs L0 with the formats L2 held before
   the flush ended.
5. Another agent rewrites T0 in L2 with format 2.
6. The next record of T0 misses, finds L0 present with the old format and
   requests the wrong sectors.

The specification's flush waits for every fetch in flight before it
invalidates the metadata cache and the probe filter. The directed test holds
a metadata completion back across the flush and checks that flush done is
not set before it, and that a miss after the flush sends a fetch.

5.6 Compare on an old word without the replay (DR-02)
-----------------------------------------------------

The edges are those of the model, one apart, for two records of tile T0 in
one set.

1. Edge 2: record A enters the tag-read stage and reads the set (both ways
   invalid).
2. Edge 3: A enters the compare stage, a miss. Record B, of T0 as well,
   enters the split stage.
3. Edge 4: B enters the tag-read stage and reads the set (both ways still
   invalid). A's format and hold are registered.
4. Edge 6: A's tag write puts T0 into way 0, and B's read data is now old.
5. Edge 7: A's entry E is allocated.
6. Edge 8: A is inserted into the window, and B enters the compare stage
   with the old word. B misses on T0 although E holds T0's fill, so it would
   take way 1 and a second entry for the same tile. With another tile of
   the set in B, the same order lets B take way 0 over T0 while A is in
   flight.

The run stops at edge 8, where the compare stage takes the old word. The
specification reads B's set again at the first edge without a write (edge
7), so B enters the compare stage with T0 in way 0, hits, and waits on E. The
directed test is DR-02's, with the second record of the same tile, and of
another tile of the set, offered so that its tag read falls in each cycle
between the first record's compare and its tag write.

5.7 Record moved into the window without the done channel (DR-01)
-----------------------------------------------------------------

1. Record A (T0) misses with a hold (for example, a dirty victim whose
   write-back waits) and gets format 0. Its entry E is allocated from the
   allocation queue without a request.
2. Record B (T0) waits in the tag-read stage, reads the set again after A's
   tag write, and hits.
3. At the edge at which A is inserted into the window, B moves into the
   compare stage with the match of that cycle, pending on E, and A's hold
   clears, so E is freed at that edge and the done channel names E in the
   next cycle.
4. At the end of that cycle B is inserted into the window. If the insert
   copies B's pending flag without the channel, B waits on a free entry: it
   never becomes ready, or it wakes on the next fill that takes E.

The specification has the window insert apply the channel to the record it
moves. The directed test is DR-01's, with the last completion (or the
release of a held format-0 fill) at each edge from the record's tag read to
one edge after its window insert.

5.8 New fill taking the done channel of the old one (DR-01)
-----------------------------------------------------------

The edges are those of the model, one apart, with one tracker entry E.

1. Edge 3: record A (T0) enters the compare stage and misses. Its format
   (nonzero, no hold) is registered at edge 4, way 0 is written at edge 6,
   and E is allocated at edge 7 with A's request. A is inserted into the
   window at edge 8, pending on E.
2. Edge 8: record B (T1) enters the compare stage and misses. It is held
   (its victim's write-back not yet taken, say) with format 0, so it needs
   an entry. Way 1 is written at edge 11 and B waits in the allocation
   queue, since E is in use.
3. Edge 12: A's last completion, registered in cycle 11, frees E, and B is
   allocated E at the same edge. In cycle 12 the done channel names E for
   A's fill, and E holds B's held fill.
4. Without the guard, B's miss result takes the channel in cycle 12, as A's
   window record rightly does. B is inserted into the window at edge 13
   ready and without its clear flag.
5. A's token leaves at edge 14 and is retired. B's token leaves at edge 16,
   while B's fill is still held in E, without its clear bit, so the depth
   test reads a slot that holds neither T1's data nor the clear instruction.

The specification has the miss result loaded at the reuse edge ignore the
channel in the next cycle (``alloc_reuse``). The directed test fills all 48
entries, frees one by its last completion while a miss of another tile waits
for an entry, with the waiting miss both held and not held, and checks that
the waiting miss's token leaves only after its own completion (or, held with
format 0, with its clear bit set).

5.9 Probe fetch started during the flush's clear
------------------------------------------------

In the model, with its one fetch entry, a record of T0 misses and fetches
L0. A record of T2 is taken while that fetch is in flight, so its probe of
L1 waits in the probe register. T2's own miss fetches L1 once the entry is
free, both records get their tokens and are retired, and the probe is still
waiting when the flush reaches its clear of the metadata words. It then
finds L1 absent and fetches it. The fetch completes after the flush has
ended and installs L1, and the rewrite of T2 in L2 that the flush allows
leaves the cache with T2's old format.

In the RTL the same case needs the probe held back until the fetch table
empties at the end of step 3, which the order of access to the metadata
macros allows. The cycles below are counted from the last install (cycle
c). Line B is absent and lies in ``u_meta_even``.

1. Before the flush, probes fill all eight fetch entries with fetches of
   lines in ``u_meta_even``. The last record taken (a hit) loads B into the
   probe register, where it waits, since no entry is free, and
   ``rast_ready`` falls.
2. ``flush_start`` is set. The flush drains, writes back every dirty line,
   and waits in step 3 until the write-back queue is empty and no fetch is
   valid. L2 holds the eight metadata completions back until the write-back
   queue is empty.
3. Cycles c-7 to c: the eight completions are installed one a cycle, each a
   write of ``u_meta_even``, which ranks above a probe read. B's probe has a
   free entry from cycle c-6 but not its macro.
4. Cycle c+1: no fetch is valid, so step 3 ends (``writebacks_done``) and
   step 4 starts at edge c+2. B's probe reads ``u_meta_even`` in cycle c+1
   and reserves entry 0 at edge c+2. The reservation is not part of
   ``fetch_idle``.
5. Cycle c+2: B's check finds B absent with no fetch pending, and entry 0 is
   valid from edge c+3. Its fetch is sent in the following cycles, while
   the words are cleared, since probes are not held during the flush.
6. L2 answers after the 256 clear cycles. The completion installs B with
   the formats of that moment, after ``flush_done`` is set.
7. Another agent rewrites a tile of B in L2 with a new format. The next miss
   of that tile finds B present with the old format and requests the wrong
   sectors, the failure of 5.5.

The design now drops probes while a flush runs (``probe_hold`` of
``u_meta``), so no probe reads the macros from step 1 of the flush on, and the
case cannot arise. The bench run ``test=flush`` has a directed test of it
(Casablanca-ZTS verification, section 3.1).

``messages_flush`` passes when no probe is made from the flush start to its
end. A directed test of the fix keeps a line waiting in the probe register
through the flush as in steps 1 to 3 and checks that no kind-1 request is
sent after step 3 has ended and that no metadata completion is taken after
``flush_done``.
