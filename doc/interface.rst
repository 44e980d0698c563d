=============================
Casablanca-ZTS interface
=============================

1 Overview
==========

The ``zts`` block takes coverage records from the coarse rasterizer, looks up
the tiles that each record covers, fetches missing tiles from L2, writes back
dirty victims and hands one tile-ready token per record to the depth test, in
the order the records were accepted. This document gives every port, every
field and every register, and what is seen at them, in enough detail to
verify the block from its ports.

Every interface but AHB is synchronous to ``clk`` (875 MHz). AHB is
synchronous to ``hclk`` (400 MHz), which is asynchronous to ``clk``. A
valid/ready transfer takes place on a rising edge at which both are high. A
valid output is held, with its payload unchanged, until it is taken. Reserved
fields of outputs are driven to zero and reserved fields of inputs are
ignored.

2 Ports
=======

2.1 Port list
-------------

The ports are grouped by interface in the table below.

=================== ===== ===== ======= ==========================================
Port                Dir   Width Clock   Function
=================== ===== ===== ======= ==========================================
``clk``             in    1     \-      Core clock
``rst_n``           in    1     \-      Core reset, active low, asynchronous
``hclk``            in    1     \-      Fabric clock
``hresetn``         in    1     \-      Fabric reset, active low, asynchronous
``rast_valid``      in    1     clk     Record offered
``rast_ready``      out   1     clk     Record taken when high with valid
``rast_record``     in    64    clk     Coverage record (3.1)
``dt_token_valid``  out   1     clk     Token offered
``dt_token_ready``  in    1     clk     Token taken when high with valid
``dt_token``        out   32    clk     Tile-ready token (3.3)
``dt_retire_valid`` in    1     clk     Retire notice, accepted every cycle
``dt_retire_token`` in    6     clk     Token index of the notice
``dt_retire_dirty`` in    4     clk     Tiles written by the record's quads
``l2_req_valid``    out   1     clk     Request, one credit each
``l2_req``          out   64    clk     Fill or metadata request (3.5)
``l2_req_credit``   in    1     clk     One request credit returned
``l2_cpl_valid``    in    1     clk     Completion, accepted every cycle
``l2_cpl``          in    32    clk     Completion (3.6)
``l2_wb_valid``     out   1     clk     Write-back request offered
``l2_wb``           out   64    clk     Write-back request (3.7)
``l2_wb_ready``     in    1     clk     Write-back request taken
``l2_wb_ack_valid`` in    1     clk     Write-back acknowledgement
``l2_wb_ack``       in    6     clk     Acknowledgement (3.8)
``ahb_hsel``        in    1     hclk    AHB-Lite slave select
``ahb_haddr``       in    12    hclk    Byte address
``ahb_htrans``      in    2     hclk    Transfer type
``ahb_hwrite``      in    1     hclk    Write
``ahb_hsize``       in    3     hclk    Transfer size
``ahb_hwdata``      in    32    hclk    Write data
``ahb_hready``      in    1     hclk    Bus ready (all slaves)
``ahb_hrdata``      out   32    hclk    Read data
``ahb_hreadyout``   out   1     hclk    Slave ready
``ahb_hresp``       out   1     hclk    Error response
``scan_en``         in    1     \-      Scan shift enable, 0 in function
``test_mode``       in    1     \-      Test mode, 0 in function
``scan_in``         in    9     \-      Scan chain inputs
``scan_out``        out   9     \-      Scan chain outputs
=================== ===== ===== ======= ==========================================

Scan chains 0 to 7 are clocked by ``clk`` and chain 8 by ``hclk``. In function
``scan_en`` and ``test_mode`` are held at 0, and ``scan_out`` carries no
function.

2.2 Parameters
--------------

The block has the parameters below. They are set in the RTL and are not
changed at run time.

=================== ======= ====================================================
Parameter           Value   Meaning
=================== ======= ====================================================
``TRACKER_ENTRIES`` 48      Fill tracker entries (48 to 96 build and work, but
                            the miss goal of section 7 is met at 48 only)
``REQUEST_CREDITS`` 16      Request credits held after ``rst_n``
=================== ======= ====================================================

3 Fields
========

3.1 Coverage record
-------------------

A record names a footprint of two by two tiles by its origin tile, which
tiles of it are covered, and a sequence number that its token returns.

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
13:0        tile_x    Origin tile column
27:14       tile_y    Origin tile row
31:28       surface   Surface
35:32       mask      Covered tiles (bit i for tile i)
45:36       sequence  Returned in the token
63:46       \-        Reserved
=========== ========= ==========================================================

Tile i lies at column ``tile_x + i[0]`` and row ``tile_y + i[1]`` of the same
surface, each taken modulo 2^14. A record with a zero mask looks up nothing
and still gets its token.

3.2 Tile address, bank and set
------------------------------

A tile address is ``{surface[3:0], tile_y[13:0], tile_x[13:0]}``. The tag store
is divided as the table shows.

=========== ================================================ ==================
Part        Bits of the tile                                 Width
=========== ================================================ ==================
Bank        ``{tile_y[0], tile_x[0]}``                       2
Set         ``{tile_y[3:1], tile_x[4:1]}``                   7
Tag         ``{surface, tile_y[13:4], tile_x[13:5]}``        23
=========== ================================================ ==================

The four tiles of a record therefore fall in four different banks. A slot is
one line of the tag store, ``{bank[1:0], set[6:0], way[1:0]}`` (11 bits), and
names the place of a tile in the depth cache's data array, which lies outside
the block. Each bank holds 128 sets of four ways.

A metadata line holds the formats of a block of four by two tiles. Its line
address is ``{surface, tile_y[13:1], tile_x[13:2]}`` (29 bits) and tile
``{tile_y[0], tile_x[1:0]}`` of the line takes format bits ``[2k+1:2k]``.

3.3 Tile-ready token
--------------------

A token says that every covered tile of its record is in the data array.

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
5:0         index     Token index, returned by the retire notice
9:6         mask      The record's mask
17:10       way       Way of tile i in bits ``[11+2i:10+2i]``, 0 where not covered
21:18       clear     Tile i was filled as cleared (format 0) for this record
31:22       sequence  The record's sequence number
=========== ========= ==========================================================

The clear bit of a tile is set only in the token of the record whose lookup
allocated the line, when the fill had format 0. The data array holds no data
for such a tile, so the depth test writes the clear value into the slot
before it uses it. Every later token of the tile has its clear bit at 0.

3.4 Retire notice
-----------------

The depth test sends one retire notice for every token once the quads of its
record are done. ``dt_retire_token`` is the token's index and
``dt_retire_dirty[i]`` says that tile i was written. Dirty bits of tiles that
the record did not cover are ignored. A notice for an index that is not
outstanding is dropped and counted. A notice for the index of a token that has
not been taken yet is applied to that token.

3.5 Request
-----------

A request asks L2 for one 64-byte sector of a tile, or for one metadata line.

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
31:0        address   Tile address (kind 0), line address in bits 28:0 (kind 1)
42:32       slot      Slot that receives the sector (kind 0), 0 (kind 1)
47:43       \-        Reserved
54:48       entry     Tracker entry (kind 0), fetch entry 0 to 7 (kind 1)
55          \-        Reserved
57:56       sector    Sector 0 to 3 (kind 0), 0 (kind 1)
61:58       \-        Reserved
63:62       kind      0 sector fill, 1 metadata line
=========== ========= ==========================================================

The L2 side writes the sector into the data array at the slot before it sends
the completion. The formats give the sectors of a fill as follows.

====== ============== ==========
Format Meaning        Sectors
====== ============== ==========
0      Cleared        none
1      One sector     0
2      Two sectors    0, 1
3      Four sectors   0, 1, 2, 3
====== ============== ==========

3.6 Completion
--------------

A completion answers one request. Completions return in any order, one a
cycle at most, and are always accepted. A completion in the cycle in which its
request is on ``l2_req`` is taken as its answer.

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
15:0        formats   The line's 16 format bits (kind 1), ignored for kind 0
20:16       \-        Reserved
22:21       sector    Sector of the request (kind 0), ignored (kind 1)
29:23       entry     Entry of the request
31:30       kind      Kind of the request
=========== ========= ==========================================================

A completion that names a free entry, a sector that was not requested or a
sector that has already returned is dropped and counted as stale.

3.7 Write-back request
----------------------

A write-back request asks L2 to copy a victim's data out of its slot and store
it as the tile's new contents.

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
31:0        address   Tile address of the victim
42:32       slot      Slot that holds the victim's data
43          \-        Reserved
47:44       index     Write-back queue index, returned by the acknowledgement
63:48       \-        Reserved
=========== ========= ==========================================================

The L2 side copies the data out of the slot when it takes the request, so the
slot may be refilled from the next cycle on.

3.8 Write-back acknowledgement
------------------------------

``l2_wb_ack[3:0]`` is the queue index and ``l2_wb_ack[5:4]`` the format in
which the tile was written. The acknowledgement means that every later L2
read sees the new data and format. Acknowledgements return in any order, one
a cycle at most, and are always accepted. An acknowledgement in the cycle in
which its write-back request is taken is accepted. One for a free index is
dropped and counted.

4 Operation
===========

4.1 Lookups and tokens
----------------------

A record taken at the rasterizer port is queued in the lookahead queue (256
records) and looked up in order. Each covered tile is looked up in its bank.
A tile is resident when a valid way of its set holds its tag. A tile that is
not resident misses and is allocated a way of its set, the victim. A
record's token is offered once every covered tile is resident and its fill is
complete, and tokens are offered in the order the records were taken, one
per record.

The way in the token is the slot of the tile in the data array. Between two
fills of a slot, every token of the same tile carries the same way.

Each token is given a free index of the 64-entry token table, and the index is
free again when its retire notice is applied. Tokens wait while no index is
free. The retire notice sets the dirty state of each covered tile whose dirty
bit is 1, and unpins the record's lines.

With the depth test always ready and every tile resident, the block takes one
record a cycle (four lookups a cycle). A record that is on the port of an
idle block in cycle c, and is taken at the edge that ends it, has its token
on ``dt_token`` with ``dt_token_valid`` high in cycle c+8 when every tile is
resident.

4.2 Victims and write-backs
---------------------------

A line is pinned from the lookup that uses it until the retire notice of that
record is applied, and is filling from its allocation until its fill is
complete. The victim of a miss is an invalid way if the set has one, else a
way that is neither pinned nor filling. The choice among such ways is free.
When every way of the set is pinned or filling, the miss waits until one is
released, and lookups behind it wait too.

A valid victim whose dirty state is set is written back. Its write-back
request is offered on ``l2_wb`` in the order the victims were chosen, from a
queue of 16 entries, and the miss waits while the queue is full. A victim that
is not dirty is dropped without a request.

4.3 Fills
---------

A fill requests the sectors of the tile's format, each on its own credit. The
format comes from the metadata cache, or from the write-back acknowledgement
described below. The rules that order fills and write-backs are these:

- No sector of a fill is requested before the write-back request of the
  victim in the same slot has been taken.
- A fill of a tile whose own write-back has not been acknowledged waits for
  that acknowledgement and then uses the format that it returns.
- A fill of format 0 requests nothing. It completes once both holds above
  are clear, and its tile's clear bit is set in the token.
- A metadata fetch for a line waits while any tile of that line has a
  write-back that is not acknowledged.

A fill is complete when all its sectors have returned. Requests are offered
only while a credit is held. ``REQUEST_CREDITS`` credits are held after
``rst_n``, a request takes one and each ``l2_req_credit`` cycle returns one.

4.4 Metadata
------------

The metadata cache holds 512 lines. Lines are fetched with kind-1 requests
from an eight-entry fetch table, at most one fetch per line. The ingress
probes the lines of each queued record and fetches those that are absent,
ahead of the lookups where the queue allows. A probe can still fetch a line
after its record has been looked up. A probe waits for a free fetch entry,
and probes are dropped while the prefetch is disabled or a flush runs. A miss
whose line is absent and has no fetch pending starts one itself, ahead of
probes, unless its tile's own write-back is still queued and gives the
format.

A write-back acknowledgement updates the format of its tile in the cache when
the line is present, and is kept and applied at install when the line's fetch
is pending. A metadata completion installs its line.

4.5 Requests that meet
----------------------

The table gives the outcome wherever requests meet on one tile, slot, line or
entry.

================================================= ===============================================
Case                                              Outcome
================================================= ===============================================
Two records in flight look up the same tile       One allocation, one fill; both tokens carry the
                                                  same way; only the first has a clear bit
Same tile is looked up while its fill is pending  Token waits for that fill; no second fill
Two misses in one set in consecutive records      Two different ways; neither allocation is lost
Miss evicts a dirty line while it is in a         Never happens: a pinned line is not a victim
record in flight
Tile evicted dirty, then missed again before the  Fill waits for the acknowledgement and uses
acknowledgement                                   its format
Slot refilled while its victim's write-back       No sector requested until ``l2_wb`` is taken
request waits
Two tiles of one metadata line miss together      One fetch; both fills wait for it
Fetch of a line while a tile of it is being       Fetch waits for the acknowledgement
written back
Acknowledgement while its line's fetch is         Format from the acknowledgement is installed
pending                                           over the fetched one
Retire notice and a lookup of the same line in    Both take effect; order free
one cycle
Completion for a free entry, a repeated sector,   Dropped and counted as stale
or an acknowledgement for a free index
Completion and retire in one cycle                Both accepted
Flush while traffic is running                    Accepted records finish first (5.3)
================================================= ===============================================

5 Control and status
====================

5.1 AHB-Lite slave
------------------

The slave takes 32-bit accesses (``ahb_hsize`` = 2) to word-aligned
addresses. An access of another size, or to an address with ``ahb_haddr[1:0]``
not zero, gets an ERROR response (two cycles, ``ahb_hresp`` high,
``ahb_hreadyout`` low then high). Addresses not in the
register map read as zero and ignore writes with an OKAY response. An
address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high, also while the slave is in reset. Its data phase is
extended with ``ahb_hreadyout`` low until the slave has left reset, and the
access is then performed. While the slave is in reset ``ahb_hreadyout`` is
low.

Registers in the core (``STATUS`` bits 1 to 3 and the counters) are read
through a handshake with ``clk``, with wait states until the value arrives.
While the core is in reset, an access to a counter gets an ERROR response, a
read of ``STATUS`` returns 1 (core in reset) without a handshake, and a
handshake in progress when the core enters reset is ended with an ERROR
response.

5.2 Register map
----------------

The registers are listed below. Counters count from the end of ``rst_n``,
wrap at 2^32, and are read as a value taken during the access.

======= ================ ===== ================================================
Address Name             Type  Contents
======= ================ ===== ================================================
0x000   ``ID``           RO    0x5A540001
0x004   ``CONTROL``      RW    Bit 0 prefetch enable (reset 1), bit 1 flush
                               (write 1 to start, reads 0)
0x008   ``STATUS``       RO    Bit 0 core in reset, bit 1 sweep running,
                               bit 2 flush running, bit 3 flush done
0x010   ``RECORDS``      RO    Records taken
0x014   ``HITS``         RO    Lookups that found their tile resident
0x018   ``MISSES``       RO    Lookups that allocated a line
0x01C   ``SECTORS``      RO    Sector requests sent
0x020   ``WRITEBACKS``   RO    Write-back requests sent
0x024   ``FETCHES``      RO    Metadata fetches sent
0x028   ``STALE``        RO    Stale completions, acknowledgements and retire
                               notices dropped
======= ================ ===== ================================================

``STATUS`` bit 0 is read in ``hclk`` and needs no handshake. ``STATUS`` bits 1
to 3 come from the core. Flush done is set when a flush ends and cleared when
the next one starts. A write to ``CONTROL`` reaches the core through a
handshake. The write is complete on the bus at once. Writes that arrive
while one is still being sent are merged into one, in which the last prefetch
enable holds and a flush bit in any of them starts one flush. A flush written
while the core is in reset is dropped. A write whose data phase is under way
when ``hresetn`` falls may or may not take effect.

5.3 Flush
---------

A flush writes back every dirty line and invalidates every tag and metadata
line. While it runs ``rast_ready`` is low. The block first finishes every
record taken, and waits for every retire notice. It then offers a write-back
for every valid dirty line, invalidates every way, waits for every
acknowledgement and every metadata fetch in flight, and invalidates the
metadata cache and the probe filter. ``STATUS`` bit 3 is then set and
``rast_ready`` can rise again. A flush started while one runs is ignored.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` is the partition's core reset. The rasterizer, the depth test and
the partition's L2 interface are reset with it, so no completion,
acknowledgement, credit or retire notice is outstanding across it. It must be
held low for at least 16 ``clk`` cycles and 8 ``hclk`` cycles. ``rst_n`` reaches
the core through a two-flop synchronizer and a registered distribution tree,
so the block enters reset at the latest at the fifth rising edge of ``clk``
after ``rst_n`` falls, and leaves it at the same count of edges after
``rst_n`` rises. From that edge until the block's own reset ends,
``rast_ready``, ``dt_token_valid``, ``l2_req_valid`` and ``l2_wb_valid`` are
low and every input transfer is ignored. After it the block invalidates every tag and metadata word (SRAM
contents survive reset), and ``rast_ready`` rises within 300 ``clk`` cycles
of the rising edge of ``rst_n``. The configuration held in ``hclk`` is sent to
the core again once the core has left reset.

6.2 Fabric reset
----------------

``hresetn`` resets the AHB slave and its registers alone. It must be held low
for at least 8 ``hclk`` cycles and 16 ``clk`` cycles. The core keeps running on
its last configuration, and the reset value of ``CONTROL`` is sent to it once
the slave has left reset.

6.3 Both resets
---------------

The two resets may be asserted and released in any order and at any time,
also during a transfer between the clocks. Once both have ended, the block
behaves as after a power-on reset of both.

7 Performance
=============

The figures below are met with the depth test always ready and the L2 model
of the workload.

=============================== ========== =====================================
Figure                          Goal       Conditions
=============================== ========== =====================================
``hit_lookups_per_cycle``       4.0        Every tile resident, every retire
                                           setting dirty bits
``hit_latency_cycles``          at most 8  Record cycle to token cycle, idle block
``miss_sectors_per_cycle``      0.469      Every tile missing, records of four
                                           tiles, two sectors a fill on
                                           average, 200-cycle round trip,
                                           every victim dirty
``tracker_entries``             48         ``TRACKER_ENTRIES``
=============================== ========== =====================================

The miss goal is 0.469 sectors a cycle at 48 entries, 0.625 scaled to 64.
With fewer tiles a record, the 32-record release window limits the fills in
flight to 33 with one tile a record (about 0.31 sectors a cycle). The round
trip is counted from the cycle in which a request is on ``l2_req`` to the
cycle in which its completion is on ``l2_cpl``. The 16-entry write-back
queue keeps the miss rate with every victim dirty when each acknowledgement
returns within 45 cycles of its request being taken.
