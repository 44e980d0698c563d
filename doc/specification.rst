=================================
Casablanca-ZTS specification
=================================

1 Function
==========

The ``zts`` block schedules the depth tiles of one render-output partition's
depth cache. Coverage records from the coarse rasterizer are queued in a
lookahead queue of 256 records and looked up in order, four tiles a cycle, in
a tag store of four banks. A tile that is not resident is given a way of its
set, its victim is written back to L2 when dirty, and its sectors are
fetched from L2 by a fill tracker, with the number of sectors taken from a
metadata cache of compression formats. A release unit hands one tile-ready
token per record to the depth test, in record order, and applies the retire
notices that come back. The data of the tiles stays in the depth cache's data
array outside the block, so the block handles tags, slots, formats and
tokens only.

What is seen at the ports is given in the Casablanca-ZTS interface. This
document gives the design behind it: the pipeline, its tables, the rules it
keeps and its sizes. The units are the modules in the table below, each
instantiated once in ``zts`` under the instance name given, the tag bank four
times.

================ ============= =================== ===============================================
Module           Instance      Memories            Function
================ ============= =================== ===============================================
``zts_ingress``  ``u_ingress`` 2 x 128x64 1R1W     Rasterizer port, lookahead queue, bypass,
                                                   metadata probes and probe filter
``zts_split``    ``u_split``   none                Record to four tile addresses
``zts_xbar``     ``u_xbar``    none                Tile to bank routing, record stages, bank to
                                                   tile routing of the token
``zts_tag_bank`` ``u_bank0``   2 x 128x64 SP each  128 sets x 4 ways, compare, read replay, 512
                 to                                  dirty flops
                 ``u_bank3``
``zts_meta``     ``u_meta``    2 x 256x64 SP       Metadata cache, fetch table, acknowledgement
                                                   updates
``zts_tracker``  ``u_tracker`` 1 x 64x64 1R1W      Fill entries, five-port match, sector issue,
                                                   credits, completions
``zts_hazard``   ``u_hazard``  none                Miss sequencer, victim choice, write-back queue,
                                                   holds, sweep and flush
``zts_release``  ``u_release`` none                Release window, tokens, token table, pins,
                                                   retire notices
``zts_csr``      ``u_csr``     none                AHB-Lite slave, registers, counters
================ ============= =================== ===============================================

The memory wrappers are ``u_queue_even`` and ``u_queue_odd`` in
``u_ingress``, ``u_way01`` and ``u_way23`` in each bank, ``u_meta_even`` and
``u_meta_odd`` in ``u_meta`` and ``u_payload`` in ``u_tracker``. Every
memory has its read data registered one cycle after the read, returns the old
word on a read of the word written in the same cycle, holds its read data
until the next access, and starts with unknown contents. A single-port
memory that is written shows the old word of the written address on its read
data, so a write also destroys the read data of an earlier read.

2 Pipeline
==========

2.1 Hit path
------------

Edges are counted from the one that takes the record at the port (edge 1),
and cycle n is the cycle after edge n. The table gives the work of each edge
for a record whose tiles are all resident, on an idle block.

==== =========== ==============================================================
Edge Stage       Work
==== =========== ==============================================================
1    Ingress     Record into the port register; its metadata lines are checked
                 against the probe filter
2    Head        Record into the bypass register (queue empty) or queue read
                 address captured; probe lines registered
3    Split       Four tile addresses, covered bits, bank parity
4    Tag read    Tiles routed to banks by parity; tag read address captured in
                 both macros of each bank; lane addresses registered in the
                 tracker
5    Compare     Four-way compare of each bank; tracker match of the four lanes
                 registered
6    Insert      Record written into the release window, per bank: set, way,
                 and the tracker entry of a fill still pending
7    Token       Head record complete: token formed, token-table index taken,
                 table entry written
8    Output      Token into the two-entry output buffer, on ``dt_token``
==== =========== ==============================================================

The record is on the port in cycle 0 and its token on ``dt_token`` in cycle 8.
With the queue holding records, the head stage reads the queue instead and
the record takes one more cycle from its write to its read. Every stage takes
one record a cycle, so a stream of hits runs at four lookups a cycle.

2.2 Miss path
-------------

A lookup whose tag is not in any valid way of its set is a miss. A record
with one or more misses stays in the compare stage while its misses are
processed through the stages of the miss sequencer in ``u_hazard``: the format
read, the commit register and a two-entry allocation queue. The misses are
taken from bank 0 to bank 3, except that a miss whose format read finds no
free fetch entry is passed by the record's later misses. The table gives the
edges for the first miss of a record.

==== ============= ============================================================
Edge Stage         Work
==== ============= ============================================================
5    Compare       Miss known; record held in the compare stage; metadata read
                   address of the first miss captured, from the tag-read
                   stage's compare of cycle 4; pins of the record's sets
                   registered, found in cycle 4 for the tag-read stage
6    Commit        Format, write-back holds and fetch state registered in the
                   commit register; victim of each bank with a miss
                   registered, and again in every later cycle while the
                   record waits
7    Tag write     Tag word written in the victim's macro; dirty flop of the
                   slot cleared; a dirty victim's write-back entry created and
                   loaded into the ``l2_wb`` buffer (on the port in cycle 7);
                   miss moved into the allocation queue
8    Allocate      Head of the allocation queue allocated, with its first
                   sector request registered (on ``l2_req`` in cycle 8); with a
                   dirty victim, not before the edge after its write-back
                   request was taken (edge 9 at the earliest)
a+1  Insert        Record written into the window at the edge after its last
                   allocation, with the result of each miss; the next record
                   enters the compare stage at the same edge
==== ============= ============================================================

The pin match, the victim choice and the tag write are separate stages, each
starting from registers (DR-13). The pins are found for the compare stage's
sets while its record has misses to place, and otherwise for the tag-read
stage's sets, together with the lines of the record leaving the compare
stage, so that they are registered when the next record arrives. This puts
the victim choice at edge 6 and the tag write at edge 7, one edge earlier
than the pipeline table of the Casablanca-ZTS architecture (section 4). A
later miss of the record has its format read as soon as the commit register
is free or written at the same edge, so it overlaps the earlier miss's
commit and allocation.

The victim is chosen among the four ways of the set from the words and
dirty bits of the compare stage and the pins of the release unit. An invalid
way is taken first (the lowest), else the first way that is not pinned,
searched from a per-bank pointer that moves past each chosen way. When every
way is pinned, the miss waits in the commit register and the block waits
with it.

The format comes, in this order of precedence, from the write-back queue
(the tile's own write-back, acknowledged but not yet applied), from a hold on
the tile's own write-back still unacknowledged, from the metadata cache, or
from a pending fetch of the line. A line that is absent with no fetch pending
gets a fetch-table entry at the edge that fills the commit register, the
lowest entry that is neither valid nor reserved by a probe (3.4), unless the
tile's own write-back gives the format, which takes no entry; the line is
then fetched when a probe or another miss needs it. When no entry is free,
the format read is repeated until one is, whenever the line is absent with
no fetch pending, also when the tile's own write-back gives the format, so
that the write-back queue's match does not reach the load enable of the
commit register.

A miss with a known format of 0 and no hold takes no tracker entry: its tile
is ready at once and its clear bit is set. Any other miss takes an entry. A
miss whose format is known and nonzero and has no hold is allocated only in a
cycle in which its first sector can be registered (a credit held, no sector
of another fill or fetch request due that cycle), so the entry's life starts
with its first request. A held miss is allocated without a request.

2.3 Advance and stalls
----------------------

Each stage advances when the stage after it is empty or empties at the same
edge. The conditions are these.

- The compare stage empties into the window when its record has no miss
  left and the window has a free entry (registered count below 32).
- The tag-read stage moves into the compare stage only when the read data of
  both macros is its own (see 2.4).
- The split stage moves into the tag-read stage only at an edge without a tag
  write.
- The queue head moves into the split stage when the split stage moves on.
- The token stage takes the window head when the head record is complete, a
  token-table index is free and the token register is empty or moves on. The
  token register moves into the output buffer when the buffer's registered
  occupancy is below 2, and ``dt_token_ready`` controls only the buffer.

A stream of hits therefore has no bubble. A record with misses holds the
compare stage for the cycles of its misses, and the stages before it stop.
Retire notices, completions, acknowledgements and credits are taken in every
cycle, stalled or not.

2.4 Replay, snooping and forwarding
-----------------------------------

Tag words are written only while a record with misses holds the compare
stage, so the only lookup in flight behind it is the one in the tag-read
stage. A write to either macro of a bank destroys that lookup's read data in
the bank, so the bank marks the read stale and reads the lookup's set again
at the next edge without a write. The replayed read returns every word that
was written, so no lookup can compare against a word older than the last
write of its set. This replay is the design's forwarding of written words
into lookups in flight (DR-02). The last tag write of a record comes at least
two edges before the record leaves the compare stage, so the replay is done
by then and costs no cycle.

The tracker match of the tag-read stage is evaluated in every cycle, also
while it waits, and registered when it moves into the compare stage, so it
sees every entry allocated before that edge.

Every holder of a tracker entry index snoops the done channel in every cycle:
the compare stage lanes, the miss results, and the window. The done channel
is registered at the edge that frees the entry, from the registered
completion of its last sector or from a held fill that completes with format
0, and is valid for the cycle after that edge. A holder that sees its entry on
the channel is ready at the next edge, and the window insert applies the
channel to the record it moves, so every lookup that matched the entry is
marked ready although the entry is freed at its last completion (DR-01).

When no entry is free, an entry freed by its last completion at edge e is
allocated again at the same edge (3.5), so in cycle e the channel names the
old fill while the entry holds the new one. Every other holder that snoops
in cycle e took the index from a tracker match of cycle e-1 or earlier, which
saw the old fill, and a tracker match of cycle e sees the new fill but is
registered at edge e+1, after the channel has gone. The one holder of the new
fill in cycle e is the miss result loaded at edge e, and it ignores the
channel in that cycle. A freed entry that is not taken at once stays free in
cycle e, and a tracker match in that cycle does not find it.

The commit register and the allocation queue snoop the acknowledgement and
install broadcasts of ``u_hazard`` and ``u_meta`` in the same way and apply
them to the allocation made in that cycle, so a hold found at the format read
that is cleared before the allocation is not carried into the tracker.

3 Tables
========

3.1 Lookahead queue
-------------------

The queue holds 256 records, record k in macro k[0] at word k[7:1]
(``u_queue_even`` and ``u_queue_odd``). Bits 45:0 of the record are stored
and bits 63:46 are written 0. A write and a read pointer of 8 bits and a
count of 9 bits are reset. A record is written at the edge after it was
taken unless it bypasses the queue. It bypasses when the queue is empty and
the head is free or moves on, and is then loaded into the bypass register.
The head is the bypass register or the read data of one macro, selected by a
registered flag. ``rast_ready`` is registered. It is high when the queue
count is below 252, no sweep or flush is running or pending, the probe
condition of 3.4 allows it, and the block is out of reset.

3.2 Tag words and dirty flops
-----------------------------

Each bank holds 128 sets. Word s of ``u_way01`` holds ways 0 (bits 31:0) and
1 (bits 63:32) of set s, and ``u_way23`` ways 2 and 3. The tag word has the
fields below.

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
22:0        tag       ``{surface, tile_y[13:4], tile_x[13:5]}``
23          valid     Way holds a tile
25:24       format    Format known at allocation, 0 for a held fill; not read
31:26       \-        Written 0
=========== ========= ==========================================================

A tag word is written at a miss's tag write, by the sweep and by the flush,
always as a whole macro word built from the compare stage's copy of the
other way. Each bank has 512 dirty flops, one per slot, in 16 groups of 32
that each have their own clock gate. A retire notice sets the flop of each
covered tile written by the record's quads, and a tag write clears the flop
of its slot. The dirty flops are not reset. A dirty flop is read only for a
valid way, and every valid way has had its flop cleared by the tag write
that made it valid.

3.3 Metadata cache and fetch table
----------------------------------

The metadata cache holds 512 lines, direct mapped. Line address L (29 bits)
is held in macro L[0] (``u_meta_even`` or ``u_meta_odd``) at word
``{L[15:12], L[4:1]}``, so that a region of 32 line columns by 16 line rows
maps to distinct words. The word's fields are given below.

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
15:0        formats   Format of tile k of the line in bits 2k+1:2k
35:16       tag       ``{L[28:16], L[11:5]}``
36          valid     Line present
63:37       \-        Written 0
=========== ========= ==========================================================

The fetch table has eight entries, at most one for each line. An entry is
taken by a miss or a probe and holds the line address, a sent flag,
and for each of the line's eight tiles an override bit and format. It is
released at its metadata completion, which writes the line with the fetched
formats, each replaced by its override where the bit is set, and broadcasts
the entry index and the formats for one cycle. Entries are offered for
sending in turn from a pointer. An entry whose line has an unacknowledged
write-back, or that would go out in a cycle in which a write-back entry is
created, is passed over.

A write-back acknowledgement reaches the cache when its entry reaches the
head of the write-back queue (3.6). It is written into the override of the
line's fetch entry when there is one, and otherwise read, compared and
written into the line, in the next cycle, when the line is present. The queue
entry is released at the edge after that write. A format read before the
release finds the queue entry (2.2), whose format is the one written, and a
format read after it finds the line.

Each macro takes one access a cycle, in this order of priority: install
write, acknowledgement write, miss format read, acknowledgement read, probe
read. An acknowledgement read refused in one cycle goes ahead of a format
read in the next. The format read is served first because a miss waiting for
its format holds the miss sequencer, while an acknowledgement waits only at
the head of the write-back queue. An acknowledgement whose write meets an install in the
same macro starts again.

3.4 Probe filter
----------------

Each record taken names up to four metadata lines. The lines that no covered
tile before it in the record shares, and that are not among the last four
lines probed, are loaded into a probe register of four lines at edge 2,
replacing whatever it held. One line a cycle is probed, when its macro is
free, prefetch is enabled and the fetch table has an entry for it. A probed
line leaves the probe register and enters the filter at the next edge. The
filter is a four-entry list of line addresses with valid bits that is cleared
by reset and at the end of a flush.

A probe reserves a fetch entry at the edge of its macro read: the lowest
entry that is neither valid nor reserved, or the second such entry in a cycle
in which a miss's format read result is checked, since that miss may take
the lowest at the same edge. A line is not probed while no such entry exists,
so it stays in the probe register. In the next cycle the probe's check either
fills the reserved entry, when the line is absent with no fetch pending, or
lets it go. A line is never dropped for want of an entry while a fetch is
pending, since ``rast_ready`` then holds the probe register (below). While
prefetch is disabled, or a flush runs, the probe register is emptied without
probes. A probe that started a fetch after the flush had found the fetch
table empty would install a stale line after the flush (a counterexample of
the message model, Casablanca-ZTS protocol models, section 5.9).

``rast_ready`` is also held low while any fetch is pending and the probe
register holds, or is about to hold, lines not yet probed, so that a record
taken never overwrites lines still to be probed. With warm metadata no fetch
is pending and the probes do not slow the port.

3.5 Tracker entries and payload
-------------------------------

The tracker has ``TRACKER_ENTRIES`` entries (48). Each entry is a set of flops
with the fields below, all reset but the address.

================ ===== ===========================================================
Field            Bits  Meaning
================ ===== ===========================================================
valid            1     Entry in use
address          32    Tile address, matched by the five ports
outstanding      4     Sectors requested and not returned
issued           1     Every sector of the format requested
format           2     Format, once known
own hold         1     Waits for the acknowledgement of the tile's own write-back
metadata hold    1     Waits for the install of fetch entry ``fetch``
fetch            3     Fetch entry of the metadata hold
issue            1     Ready to request its sectors through the payload
zero             1     Completed with format 0, waits for the done channel
================ ===== ===========================================================

The payload macro (``u_payload``, 64x64 1R1W) holds each entry's tile address
and slot, written at allocation and read when a held entry starts its
sectors. With more than 64 entries the payload is a 128x64 macro. Entries are
matched in one cycle against five addresses: the four tag-read lanes and the
acknowledged tile of ``u_hazard``. An acknowledgement clears the own hold of
every matching entry and gives it the acknowledged format.

An entry is freed at the edge after its last completion is registered. An
allocation takes the lowest free index, and when no entry is free it takes
the entry that a last completion frees at the same edge, so that a full
tracker loses no cycle between two fills of an entry (2.4). The entry's
update at that edge is the allocation's. A held entry that gets format 0 is freed through the done channel
with its clear flag.

Sector requests go out one a cycle, on a credit each, in this order of
priority: the next sector of the entry being issued (the burst register), the
first sector of a held entry read from the payload, a metadata fetch, the
first sector of an allocation. Credits start at ``REQUEST_CREDITS`` (16) and
each ``l2_req_credit`` cycle returns one.

3.6 Write-back queue
--------------------

The write-back queue has 16 entries in a ring with three reset pointers:
create, send and release. An entry holds the victim's tile address and slot
and the flags valid, sent, acknowledged and superseded, with the
acknowledged format. It is created at a dirty victim's tag write (or by the
flush), offered on ``l2_wb`` in creation order through a two-entry output
buffer that only ``l2_wb_ready`` controls, marked sent when taken, and marked
acknowledged by its acknowledgement. The release pointer moves over the head
entry at the edge after its acknowledged format has been applied to the
metadata cache (3.3). Creating an entry for tile V marks every older entry
for V superseded, so that the format check of a miss finds at most one
entry for a tile.

3.7 Release window
------------------

The release window is a ring of 32 records, written at insert and read at the
head. Each record holds its sequence number, mask and bank parity, and for
each bank the fields below.

================ ===== ===========================================================
Field            Bits  Meaning
================ ===== ===========================================================
covered          1     Record covers a tile in this bank
set              7     Set of the tile
way              2     Way of the tile
pending          1     Waits for tracker entry ``entry``
entry            7     Tracker entry of the fill
allocator        1     Record's own miss allocated the entry
clear            1     Fill had format 0 for this record
================ ===== ===========================================================

A pending tile becomes ready when its entry appears on the done channel, and
an allocator tile takes the channel's clear flag. The head record is complete
when no covered tile is pending.

3.8 Token table and pins
------------------------

The token table has 64 entries. An entry holds the record's bank parity and,
per bank, the covered bit, the set and the way, and is valid from the edge at which its token is formed
until the retire notice is applied. A free entry is taken from a priority
encoder over the valid bits. A retire notice is registered at the port,
looked up in the next cycle, and applied at the edge after that: the dirty
flops of the covered tiles whose dirty bit is set are set, and the entry is
freed, at the same edge, so that no victim choice sees the slot unpinned and
still clean. A stale notice (4.2) is dropped and counted.

A slot is pinned while a valid window record or token-table entry holds it
with its bank, set and way. A record enters the window only after all its
misses are allocated, so a line that is filling is always pinned. The pins
of a bank are found for one set of that bank (2.2), as four bits, from 96
comparisons of 7 bits, and registered.

3.9 Output buffers and port registers
-------------------------------------

Every input port goes into a flop at the edge, and every output port comes
from one. The exceptions are ``dt_token_ready`` and ``l2_wb_ready``, which
control only their output buffers, and ``rast_valid``, which is qualified by
``rast_ready`` ahead of its flop. The token and write-back outputs each come from a two-entry buffer
whose head is the output register. The request, completion, credit,
acknowledgement and retire ports have one register each.

4 Protocol rules and decisions
==============================

4.1 Rules kept
--------------

The block keeps the rules below.

- A slot is never chosen as a victim while it is pinned. A line that is
  filling belongs to a record in the window or the token table, and so is
  pinned, or to the record in the compare stage, whose other misses are in
  other banks.
- No sector of a fill is requested before the write-back request of the
  victim in its slot has been taken.
- A fill of a tile whose own write-back is unacknowledged waits for the
  acknowledgement and uses its format, format 0 included.
- A metadata fetch is not sent while a tile of its line has an
  unacknowledged write-back. An acknowledgement during a fetch is kept in the
  fetch entry and installed over the fetched format.
- A format-0 fill with no hold takes no entry. A held fill that ends with
  format 0 completes without requests once its holds are clear.
- Tokens leave in record order, one per record, when every covered tile is
  ready.
- Retire notices, completions and acknowledgements are taken one a cycle
  each, in any cycle. A stale one is dropped and counted.

4.2 Decisions
-------------

The interface leaves the outcomes below free, and the design fixes them as
shown.

================================================ ===============================================
Case                                             Outcome in this design
================================================ ===============================================
Victim among several ways that are not pinned    Lowest invalid way, else the first unpinned
                                                 way from a per-bank pointer that moves past
                                                 each chosen way
Dirty and clean ways both unpinned               No preference for clean ways
Order of a record's misses                       Bank 0 to bank 3, except that a miss whose
                                                 format read finds no free fetch entry is
                                                 passed by the record's later misses
Order of write-back requests                     Order of the tag writes
Fetch wanted by a probe and a miss in one cycle  The probe's entry is reserved at its read,
                                                 the second free one when a miss may take the
                                                 lowest at that edge
Sectors of one fill                              In order 0 to 3, on consecutive cycles while
                                                 credits allow
Requests wanting the port in one cycle           Next sector of the fill being issued, first
                                                 sector of a held fill, metadata fetch, first
                                                 sector of an allocation
Token-table index                                Lowest free index
Tracker entry                                    Lowest free index, else the entry freed by a
                                                 last completion at the same edge
Retire notice and lookup of one line             The pin holds until the notice's edge
================================================ ===============================================

The design also fixes the points below.

- A completion is stale when its kind is 2 or 3, when a kind-0 completion
  names an entry that is free or a sector that is not outstanding, or when a
  kind-1 completion names an entry above 7 or one that was not sent.
- An acknowledgement is stale when its queue entry is free, not yet taken or
  already acknowledged. A retire notice is stale when its index is not valid,
  or repeats the index of the notice taken one cycle before.
- Counter inputs lag their events: ``count_record`` is set in the cycle after
  the record's port register, ``count_hits`` at the window insert, and
  ``count_misses`` in the cycle after each allocation (format 0 included).
- The distributed reset reaches the units after two synchronizer edges and
  two tree edges, so ``dt_token_valid``, ``l2_req_valid``, ``l2_wb_valid`` and
  ``rast_ready`` are low from the fifth rising edge after ``rst_n`` falls.
- A flush started during the reset sweep is ignored, like one started during
  a flush.
- The format field of a tag word is written but not used.
- A record with a zero mask passes every stage and gets its token like any
  other record.

4.3 Flush
---------

A flush runs the steps below in order.

1. ``rast_ready`` falls at the edge after ``flush_start``. The block waits
   until the queue, the pipeline, the window, the token register and buffer,
   the token table and the tracker are empty, so every record taken has had
   its token and its retire notice.
2. For each set from 0 to 127, both macros of every bank are read, the 16
   lines are visited in bank and way order, a write-back entry is created
   for each valid dirty line (waiting while the queue is full), and the set is
   written invalid in every bank.
3. The block waits until the write-back queue is empty, which means that
   every acknowledgement has been taken and applied, and the fetch table is
   empty.
4. Every metadata word is written invalid (256 cycles) and the probe filter
   is cleared. ``flush_done`` is then set, ``flush_running`` cleared, and
   ``rast_ready`` may rise.

5 Stalls and bypasses as built
==============================

The stalls are those of 2.3, and the bypasses are the ones below. There are
no others.

- The queue bypass register at the head (3.1).
- The first format read of a record is started from the tag-read stage's
  compare at the edge that moves the record into the compare stage (edge 5).
- The first sector of an allocation goes into the request register at the
  allocation edge, without the payload.
- With no entry free, the entry freed by a last completion is allocated
  again at the edge that frees it (3.5).
- The commit register and the allocation queue take acknowledgement and
  install broadcasts of the same cycle (2.4).

6 Sizes
=======

The sizes below come from a mapping of the RTL at 64 tracker entries by Yosys
to the ASAP7 RVT cells (``synth``, ``dfflibmap``, ``abc``), unit by unit. Mapped flat, the block has 66,600 cells, of which
13,100 are flops, and 232 clock gates.

=============== ======== ======== =================================================
Unit            Cells    Flops    Main contents
=============== ======== ======== =================================================
``u_ingress``   1,790    330      Port and bypass registers, pointers, probe
                                  register and filter
``u_split``     320      75       Four tile addresses
``u_xbar``      710      34       Routing, record stages
``u_bank0-3``   3,560    710      Each: 512 dirty flops in 16 gated groups,
                                  compare stage words, lane
``u_meta``      3,990    530      Fetch table, three line comparators, update
``u_tracker``   25,100   3,340    64 entries of 47 flops, five-port match,
                                  request issue, credits
``u_hazard``    11,600   1,420    Write-back queue (16 x 50 bits), three 16-entry
                                  comparators, sequencer, victims, sweep and flush
``u_release``   21,300   6,030    Window (32 records), token table (64), pins
                                  (96 x 4 comparators), done channel snoop
``u_csr``       1,360    330      AHB-Lite slave and counters
=============== ======== ======== =================================================

The sum of the units is larger than the flat figure because logic is shared
across units only when mapped flat. The tracker's match is 320 comparators of
32 bits. The release unit is the largest departure from the planned size:
its window and table hold 5,800 flops, and every one of their 384 slots is
compared with the compare stage's set in every cycle. The block is about
40% above the planned 45,000 to 49,000 cells.

With ``TRACKER_ENTRIES`` at 48, the flow's synthesis of the flat block (LVT,
RVT and SLVT cells at the slow corner) gives 73,600 cells, of which 12,400
are flops. The tracker then holds 2,460 flops and the release unit 4,550.

7 Performance
=============

7.1 Hits
--------

A hit takes the edges of 2.1, 8 cycles from the port to ``dt_token``. Each
stage takes one record a cycle and retires change only flops, so four lookups
a cycle are sustained while the depth test is ready and returns its retire
notices within about 40 cycles (the token table's 64 entries cover the
tokens in flight).

7.2 Misses
----------

Miss throughput is the number of entries times the sectors of a fill over the
cycles that an entry is in use for each fill. An entry allocated at edge A
with two sectors requests sector 0 in cycle A and sector 1 in cycle A+1.
Sector 1's completion is on ``l2_cpl`` in cycle A+201 and in the completion
register in cycle A+202. With every entry in use, the entry is freed and
allocated again at edge A+203 (3.5), so it is in use for 203 cycles per
fill. A fill of one sector takes 202 cycles and one of four sectors 205, and
the workload's lines (two tiles of one sector, five of two and one of four)
average 203.0 cycles at two sectors a fill. Forty-eight entries then give
48 x 2 / 203 = 0.473 sectors a cycle, or 0.630 scaled to 64 entries, against
the goal of 0.625 scaled (0.469 at 48 entries, an entry life of at most
204.8 cycles).

Reaching this needs a miss ready to allocate whenever an entry is freed. A
fill holds the request port for as many cycles as it has sectors, so
allocations of two-sector fills are at least two cycles apart, and a dirty
victim is allocated two edges after its tag write at the earliest. A record
of four misses holds the compare stage for 10 to 14 cycles, and its first
allocation comes about five cycles after the previous record's insert, since
the misses of two records do not overlap. An entry freed while the request
port is busy or in such a gap waits, and in the all-miss phase of the
workload these waits add 1.3 cycles to the 203, for 0.470 sectors a cycle
(0.627 scaled).

With cold metadata every line must be fetched at least a round trip ahead of
its first lookup, or the tile's entry waits for the fetch. Every line loaded
into the probe register is probed (3.4), and the lookahead queue lets the
probes run far ahead of the lookups, so in the all-miss phase every format
read finds its line present. Eight fetch entries that each live about 220
cycles (the round trip, the install, and about 20 cycles until the next new
line is probed) fetch 0.036 lines a cycle, which covers 0.29 tiles a cycle
against the 0.235 of the miss rate, only if every tile of every fetched line
misses.

The write-back queue entry lives from its creation to its release: one cycle
to the request, the acknowledgement within 45 cycles of the request being
taken, one cycle in the acknowledgement register, two for the update and one
for the release, 50 cycles in all. Sixteen entries then cover 16 / 50 = 0.32
evictions a cycle, just above the 0.3125 of the miss rate with every victim
dirty.

8 Control and status
====================

8.1 Design
----------

The control unit ``zts_csr`` holds the AHB-Lite slave, the ``ID``,
``CONTROL`` and ``STATUS`` registers and the seven event counters of the
block. The slave and ``CONTROL`` are clocked by ``hclk``. The counters and the
configuration outputs to the core are clocked by ``clk``. Two request and
acknowledge handshakes join the domains. The configuration handshake carries
``CONTROL`` from ``hclk`` to ``clk``, and the read handshake fetches one core
register from ``clk`` for an AHB read. A third synchronizer carries the core's
reset state into ``hclk``. The register map and the bus rules are those of the
Casablanca-ZTS interface, section 5. This section gives the timing and the
reset behaviour of the unit as built.

All flops have a synchronous reset or none. Flops without a reset are the
synchronizer stages, the address-phase capture flops and the held data
registers. None of them reaches an output before it has been written.

8.2 Responses
-------------

The slave registers ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp``. An
address phase is taken at a rising edge of ``hclk`` with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high. The response to each kind of
access is given below, with the wait states counted as data-phase cycles with
``ahb_hreadyout`` low.

=========================================== ========== =========================
Access                                      Response   Wait states
=========================================== ========== =========================
Read of ``ID``, ``CONTROL`` or an           OKAY       0
unmapped word
Write of ``CONTROL``                        OKAY       0
Write of ``ID``, ``STATUS`` or an unmapped  OKAY       0 (ignored)
word in any state, or of a counter with the
core running
Read of ``STATUS`` or a counter with the    OKAY       3 to 5 (8.4)
core running
Read of ``STATUS`` with the core in reset   OKAY       0 (reads 0x00000001)
Access of a counter with the core in reset  ERROR      1
``ahb_hsize`` other than 2, or an address   ERROR      1
with ``ahb_haddr[1:0]`` not zero
=========================================== ========== =========================

An ERROR response takes two cycles. In the first, ``ahb_hresp`` is high and
``ahb_hreadyout`` low, and in the second both are high. The core's reset state
is the output of the reset-state synchronizer, so it follows ``core_reset``
by two or three ``hclk`` cycles.

A read of ``CONTROL`` that directly follows a write of ``CONTROL`` returns the
value just written.

8.3 Address phases during the slave's reset
-------------------------------------------

The address-phase capture flops have no reset. They load at every edge with
``ahb_hready`` high, also while the slave is in reset, so an address phase
taken in the cycles after ``hresetn`` rises is kept. While the slave is in
reset ``ahb_hreadyout`` is low, which holds the data phase. The access is
performed once the slave has left reset. Every cycle with ``ahb_hready`` high
and no transfer clears the capture flops, which removes any power-up value
before the slave leaves reset.

8.4 Timing of a core register read
----------------------------------

A read of ``STATUS`` bits 1 to 3 or of a counter starts the read handshake in
the cycle that takes its address phase, when the previous handshake has
returned to idle. The table gives the sequence for an isolated read. Edge 0 is
the ``hclk`` edge that takes the address phase.

====================== ==========================================================
Point                  Event
====================== ==========================================================
``hclk`` edge 0        ``read_request`` rises, ``read_index_held`` loaded
2 to 3 ``clk`` edges   ``read_acknowledge`` rises, ``read_data_held`` loaded with
later                  the selected counter or the status bits
``hclk`` edge 1 or 2   Acknowledgement sampled by ``u_sync_read_acknowledge``
Two edges later        ``ahb_hrdata`` loaded, ``ahb_hreadyout`` high,
                       ``read_request`` low
One edge later         Data phase ends
====================== ==========================================================

An isolated read therefore takes 3 or 4 wait states. Simulation at 875 MHz and
400 MHz gives 3 in about one read in five and 4 in the rest. A synchronizer
that resolves a cycle late adds one ``hclk`` cycle at most, so 5 wait states
is the bound. A core read that directly follows another must wait for both
handshake signals to return low and takes 6 or 7 wait states, 9 at most. The
counter value is the one held at the ``clk`` edge that loads
``read_data_held``, which lies inside the data phase.

8.5 Configuration handshake
---------------------------

A write of ``CONTROL`` updates the register in ``hclk`` and marks a send
pending. The send loads ``control_held`` with the prefetch enable and the
pending flush bit and raises ``control_request`` in the next cycle, provided
that the previous handshake has returned to idle and the core is not in reset.
The ``clk`` side loads ``prefetch_enable`` from ``control_held[0]`` two or
three ``clk`` edges later and, when ``control_held[1]`` is set, drives
``flush_start`` high for one ``clk`` cycle. A handshake takes about seven
``hclk`` cycles from request to idle.

Writes that arrive while a send is in progress are merged into one pending
send. It carries the latest prefetch enable and a flush when any of the
merged writes had bit 1 set, so each such burst of writes gives one
``flush_start`` pulse. A flush written while the core is in reset is dropped,
because the reset sweep leaves no line to flush. After either reset ends a
send of ``CONTROL`` is made without a write (section 9).

8.6 Clock crossings
-------------------

Every signal that passes between ``clk`` and ``hclk`` is listed below.
Synchronizers are ``zts_sync`` instances, two flops each, with their own reset
input tied low so that they always follow their input. Held registers change
only while their handshake is idle, and the register that receives them is
enabled from a synchronizer output of the same handshake.

============================== ============ ===== ===== ========================================
Crossing                       Scheme       From  To    Receiver and qualifier
============================== ============ ===== ===== ========================================
``hresetn``                    reset        port  hclk  ``u_sync_fabric_reset``, then
                                                        ``fabric_reset_distributed``
``core_reset``                 synchronizer clk   hclk  ``u_sync_core_reset``
``control_request``            synchronizer hclk  clk   ``u_sync_control_request``
``control_acknowledge``        synchronizer clk   hclk  ``u_sync_control_acknowledge``
``read_request``               synchronizer hclk  clk   ``u_sync_read_request``
``read_acknowledge``           synchronizer clk   hclk  ``u_sync_read_acknowledge``
``control_held[1:0]``          qualified    hclk  clk   ``prefetch_enable_current`` and
                                                        ``flush_pulse``, enabled from
                                                        ``u_sync_control_request``
``read_index_held[2:0]``       qualified    hclk  clk   ``read_data_held``, clock gate enabled
                                                        from ``u_sync_read_request``
``read_data_held[31:0]``       qualified    clk   hclk  ``bus_read_data``, selected from
                                                        ``u_sync_read_acknowledge``
============================== ============ ===== ===== ========================================

Held data is launched at the same edge as its request. The constraints bound
the data path to the receiving register to one ``clk`` period, and the
request takes at least two ``clk`` periods through its synchronizer, so the
data has settled when it is loaded.

Both handshakes use four phases. A request is raised only when the request
and the synchronized acknowledgement are both low, so an acknowledgement is
never taken for a request that it does not answer. After a core reset, each
``clk`` side answers only once its synchronized request has been seen low, so
a request cut short by the reset is not answered late.

The counters and ``read_data_held`` are clocked through ``zts_clock_gate``
instances with ``scan_en`` as the test enable. A counter clock runs in the
cycles in which the counter counts and while ``core_reset`` is high.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` enters ``clk`` through the two-flop synchronizer ``u_reset_sync``
and two registered stages of a distribution tree, whose leaves drive the
units' synchronous resets. ``test_mode`` forces the distributed reset off, so
that scan shift and capture are not disturbed by it. The block therefore
enters reset at the fourth or fifth ``clk`` edge after ``rst_n`` falls and
leaves it the same number of edges after ``rst_n`` rises. The port registers
of ``rast_ready``, ``dt_token_valid``, ``l2_req_valid`` and ``l2_wb_valid``
are reset with the rest, and every input transfer is ignored while the reset
is active.

SRAM contents survive reset and scan shift, so ``u_hazard`` then runs the
sweep: 256 cycles in which every word of the tag and metadata macros is
written invalid, one word of each macro a cycle, with ``rast_ready`` low.
``rast_ready`` then rises, inside the 300 cycles after ``rst_n`` rises that
the interface allows, which the bench run ``test=reset_core`` checks. The dirty flops and the data flops of the
tables are not reset, since every one of them is written before it is read.

9.2 Fabric reset
----------------

``hresetn`` is synchronized by ``u_sync_fabric_reset`` and registered once in
``fabric_reset_distributed``. ``test_mode`` forces the distributed reset off.
The slave's flops therefore take their reset values at the fourth rising
edge of ``hclk`` after ``hresetn`` falls, and leave reset at the fourth edge
after ``hresetn`` rises.
``core_reset`` arrives already synchronized and distributed by the top level.

9.3 Effect of each reset
------------------------

The table gives what each reset does to the unit and to the crossings.

============== ==================================================================
Reset          Effect
============== ==================================================================
``hresetn``    ``CONTROL`` returns to 0x00000001 and a send is marked pending.
               ``ahb_hreadyout`` is low until the slave leaves reset. Both
               requests fall, and a read in progress is abandoned with the bus.
               Held registers keep their value, so a ``clk`` side that is
               loading one is not disturbed. The core keeps running on its last
               configuration and receives the reset value of ``CONTROL`` once
               the slave has left reset and the handshake is idle.
``core_reset`` The counters clear, ``prefetch_enable`` returns to 1 and the
               ``clk`` sides of both handshakes return to idle. Once the
               reset-state synchronizer shows the reset, a core read in
               progress ends with ERROR, a configuration send in progress is
               abandoned, a pending flush is dropped and a send is marked
               pending. The send is made when the synchronizer shows the reset
               has ended.
Both           Either order and any overlap. Once both have ended, the unit is
               in the state that follows a power-on reset.
============== ==================================================================

9.4 Minimum reset lengths
-------------------------

The specification's minimum is 8 ``hclk`` cycles and 16 ``clk`` cycles for
each reset, at least 20 ns. The table gives what the unit needs of each reset.

============== ================================================= ============ ============
Reset          Needed for                                        Needed       Given
============== ================================================= ============ ============
``hresetn``    Seen by ``u_sync_fabric_reset``                   1 ``hclk``   8 ``hclk``
``hresetn``    Each ``hclk`` flop reset from the distribution    1 ``hclk``   7 ``hclk``
               stage                                                          at least
``hresetn``    A request cut short by the reset answered and     12.1 ns      17.5 ns
               withdrawn on the ``clk`` side, and the
               acknowledgement seen low in ``hclk``, before the
               slave can raise a new request
``core_reset`` Seen by ``u_sync_core_reset``                     1 ``hclk``   7 ``hclk``
``core_reset`` Each ``clk`` flop reset                           1 ``clk``    16 ``clk``
============== ================================================= ============ ============

The third row is the longest need. A request that falls at the first cycle of
reset may still be answered by the ``clk`` side within four ``clk`` cycles
(4.6 ns, one of them for a late synchronizer), and the falling acknowledgement
takes up to three ``hclk`` cycles (7.5 ns) to be seen in ``hclk``. The
distributed reset lasts at least seven ``hclk`` cycles (17.5 ns) of the eight
at the port. A core reset needs only to be seen in ``hclk``, because each
``clk`` side waits for its request to be seen low after the reset. Both
minimums are therefore sufficient for the unit.

10 Clocking and test
====================

The block has two clocks and two modes, as the table gives. The names are
those of the constraints and the sign-off configuration.

========= ======== ================== ================ =================================
Clock     Port     ``func``           ``shift``        Domain
========= ======== ================== ================ =================================
``clk``   ``clk``  875 MHz, 1142.8 ps 100 MHz, 10 ns   Everything but the AHB slave
``hclk``  ``hclk`` 400 MHz, 2500 ps   100 MHz, 10 ns   AHB slave and ``CONTROL``
========= ======== ================== ================ =================================

The clocks are asynchronous in both modes. In ``func`` the constraints hold
``scan_en`` and ``test_mode`` at 0, and in ``shift`` at 1. Crossings and the
reset inputs are bounded to one core period by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, each with its reason in
the constraints.

The stage budget at the slow corner is derived as follows: the period of
1142.8 ps, less 35 ps of setup uncertainty, up to 80 ps of skew, 5% derate on
clock and data (about 60 ps) and about 140 ps of clock-to-output and setup,
leaves about 800 ps of logic and wire a stage. Paths through the macros carry
a 10% derate, since the macros have a typical view only, and figures that
rest on them are estimates. The depth-test ports leave about 400 ps inside
the block, so each ``dt_`` input goes straight into a flop and each output
comes straight from one.

The tree of each clock is built after placement from BUFx8 and BUFx12
buffers, with leaf clusters of at most 10 registers within 30 um, so that
clock pins see at most 60 ps of slew at the typical corner. The memories'
clock pins are taken off the clock before the tree is built and each is
joined, through a BUFx12 of its own, to the net that feeds the nearest
register leaf, so that no macro tree runs ahead of the registers. A leaf
driver with a pin over 50 ps at the slow corner is sized up, and registers
of a slow leaf that lie more than 12 um from its driver move to a BUFx12 of
their own, one for each group of them, fed from the net above the leaf so
that they keep the leaf's depth; the leaf's buffer then moves to the centre
of the registers it keeps, so that buffers of trees whose branch points
coincide do not line up along a memory's edge. A balance step then delays early leaf nets
by a buffer, until every ``clk`` register lies within 55 ps of the latest
and the port registers within 20 ps of it. The constraints are then read
again with the tree built, and setup and hold are repaired with a hold
margin of 10 ps, using the RVT hold buffers (HB1xp67 to HB4xp67). The first
ECO round on the routed layout splits and balances the leaves once more on
sign-off's extraction, with the split leaves' buffers kept where they stand,
repairs setup by sizing only and hold to 10 ps; the
second round, on sign-off's extraction of the first round's routed result,
repairs setup by sizing and hold only where it misses, and leaves the tree
alone. Both rounds read the constraints after the extraction, so that the
port budgets stand on the register that sign-off takes as reference, and
give each endpoint under 10 ps of hold at FF whose setup at SS has 40 ps
a BUFx2 of its own before the repair (port paths in the first round, every
path in the second), which leaves hold margin for a top level that times
the block flat. Each round's detailed routing runs in a session of its
own: when the router stops on pins without an access point, or ends with
1 to 100 markers, every net with a pin within 1 um of them (on a cell, or
on a memory's pin) loses its wires, and the database is routed again in a
new session, up to five sessions a round of at most 20 router iterations
each. Skew is measured on sign-off's
extraction of the final layout.

Beside each run of three or more unused signal pins of a memory (pins
whose net has no other pin), M3, M4 and M5 are obstructed from the
memory's edge 0.4 um outwards, from the first pin's lower edge to the last
pin's upper edge, from global routing on, so that no other net runs up
the pin edge past them: the payload memory's read-data bits 43 to 63 lie
on an edge between two M5 supply straps, and in run flow-21 every router
marker left lay between such a pin and a used read-data net.

Trunks, from the root to the last buffer or gate ahead of the registers,
route on M6 and M7, and leaf nets on any signal layer. Global routing does
not hold every trunk to its layer range, so after it each trunk guide below
M6 is moved to M6 (runs along x) or M7 (runs along y), with a full via
stack kept at each pin. The detailed router takes no layer range for one
net, so the trunks are routed before the other nets, alone, with M2 to M5
blocked outside a window of 0.9 um round each of their pins; they are then
held as fixed metal while the other nets are routed, and made ordinary nets
again afterwards. Where a trunk still steps below M6 away from its pins, a
later pass routes it again with each of M2 to M5 open only where its own
metal of that layer stood at its pins in the pass before, and only
together with strays that have no stray shape in each other's room; the
router stops such a pass at 20 iterations, and a net it leaves with a
violation loses its wire to the next pass. The passes stop once no trunk
strays and every trunk has its wire. The route stage makes up to 12 such
passes, the first ECO round up to six and the second one, and the hold's
release gives the trunks their guides back so that the ECO rounds' passes
can route them again. In release runs flow-23 and flow-24 the route
stage's passes left no trunk below M6 after seven passes, and the ECO
rounds' after three and one.

Clock gates are ``zts_clock_gate`` instances (an ICG cell with a test
enable) on registers that hold for many cycles: the tracker entries, the
token table, the release window, the dirty flops in groups of 32, the
counters and the held read data. Their test enable is ``scan_en``.

Every flop is a scan flop after synthesis. Nine chains are stitched by
location: chains 0 to 7 in ``clk`` and chain 8 in ``hclk``, so no chain
crosses clocks and no lockup latch is needed. No chain ends on the first
stage of a synchronizer. ASAP7's scan flop has an inverted output, so the
pattern inverts at each stage.

11 Floorplan
============

The outline is a 3:2 rectangle of 220.320 by 146.880 um (32,361 um2) on the
placement grid, with a core of 216.000 by 142.560 um (30,793 um2) 2.16 um
inside it. It was sized so that the netlist that placement starts from, with
its scan flops and taps (10,939 um2 of cells) and the macros (5,090 um2),
fills 52% of the core. The die-area goal of 32,350 to 32,370 um2 holds it at
these figures from the RTL freeze on, so that a change of synthesis settings
can't move it. The floorplan follows the data flow from west to east in the bands
below.

================= ===============================================================
Band              Contents
================= ===============================================================
West edge         Lookahead queue macros flush with the edge at mid-height,
                  pins facing east; rasterizer and depth-test port registers
West tag column   Banks 0 and 1, four macros in one column, pins facing east
Centre            Split, crossbar, compare logic and dirty flops, tracker with
                  its payload macro, hazard unit, release window and token table
East tag column   Banks 2 and 3, four macros in one column, pins facing west
East edge         Metadata macros against the edge, pins facing west; L2 port
                  registers, write-back queue, fetch table
================= ===============================================================

The control unit sits under the north edge beside the AHB pins, with
``hclk`` and ``hresetn`` next to them, so that the fabric clock tree and the
fabric reset synchronizer stay with the control unit. ``clk``, ``rst_n`` and
the scan pins are at the middle of the south edge. Rasterizer and
depth-test pins are on the west edge, L2 pins on the east edge. Each macro
has a halo and a channel on its pin side for hold buffers, and no row shorter
than 14 um is left beside a macro, since such rows get no taps. Each macro is
placed at a height where its M4 signal pins lie on the M4 tracks, since the
router found no access to some pins of a macro placed off them.

The power grid is given in the table below. The memories' M4 supply pins
connect to the M5 straps that cross them. The M8 width is held at 0.672 um
because each M5-to-M8 via stack lands on M6 with a pad nearly as tall as
the M8 strap, and M6 may be at most 640 nm tall.

===== =============================================== ==============================
Layer Straps                                          Pitch
===== =============================================== ==============================
M1/M2 Rails on the cell rows                          0.54 um
M5    0.12 um, centred between two reserved M7 tracks 2.56 um (8 reserved periods)
M6    Pairs of 0.288 um, 0.096 um apart               5.4 um
M8    0.672 um, one VDD and one VSS in each M6 gap    5.4 um
M9    1.6 um, the block's supply pins (19 a supply)   10.88 um
===== =============================================== ==============================

Signals use M1 to M7. The manufacturability rules are applied by the flow
from the installed kit: one M7 track in five carries no shape of the block
(routing blockages from the floorplan on, power vias placed off them),
every cell with six or more signal pins gets one site of padding on each
side, and clock trunks route on M6 and M7 only.

12 RTL freeze
=============

The RTL is frozen at commit c1ec103, whose files under ``rtl/`` are those
of every later commit up to the first full pass (run flow-08). That pass
called for no change to the RTL: its timing misses were closed in the
layout, and its crossing and structure findings were reserved port fields
and the register handshake, listed in the sign-off configuration. A later
change to the RTL needs a reason from a report, a review finding or a
failing test, and is recorded here with it. The release runs flow-11
(release 1.0), flow-13 (release 1.1), flow-14 (release 1.2), flow-15
(release 1.3) and flow-17 (release 1.4) were made on that RTL.

The RTL changed once after the freeze, at commit 91c7036. The completion
port is registered and judged in the next cycle, and the tracker and the
metadata unit had judged a completion against entry state that already
held the request loaded into ``l2_req`` at the same edge. A completion one
cycle ahead of its request was therefore taken as its answer, against the
interface's rule on stray completions (section 3.6). Both units now leave
out the request loaded at that edge. The ``test=stale`` run of the
testbench drives both cases and failed on the RTL before the change.
Releases 2.0 (run flow-19), 2.1 (run flow-20) and 2.2 (runs flow-23 and
flow-24) are made on this RTL.
