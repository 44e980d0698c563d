===============================
Casablanca-ZTS verification
===============================

1 Testbench
===========

The top-level testbench ``zts_tb`` drives ``zts`` (instance ``dut``) at its
ports only, from the Casablanca-ZTS interface. It is written in
SystemVerilog for Verilator (``--binary --timing``) and runs from the
project's root, one run per plusargs entry. A run passes when its last line
is ``BENCH PASS``. Every run has a watchdog of 120,000 ``clk`` cycles, and
stops after 40 errors or at the first wait that times out, since the checks
after a stalled block would only time out in turn.

The bench is made of the files below.

======================== ==========================================================
File                     Contents
======================== ==========================================================
``tb/zts_tb.sv``         Clocks, resets, port monitors, the tests and their
                         sequencing; includes the other files
``tb/zts_tb_pkg.sv``     Field helpers, the random source and the reference
                         model with its checks
``tb/zts_rasterizer.sv`` Record source on ``rast_``
``tb/zts_depth_test.sv`` Token sink and retire notices on ``dt_``
``tb/zts_l2_model.sv``   Requests, completions, credits, write-backs and
                         acknowledgements on ``l2_``
``tb/zts_ahb_master.sv`` AHB-Lite master and the bus ready of a fabric with
                         other slaves
======================== ==========================================================

The reference model holds the L2 memory (content and format of every tile),
the depth cache's data array by slot, and the view of every slot that the
ports give: its tile, pins and dirty state. The L2 model writes each sector
into the data array at the request's slot before it drives the completion,
and copies the slot out when a write-back is taken. The memory takes the new
content and format only at the acknowledgement, and metadata completions
return the formats held when the fetch was requested, so any read that the
block issues too early returns stale data. The depth-test model checks each
token's slots against the latest content of each tile, writes a new version
(or the clear value) into the slots of the tiles that it marks dirty, and
retires the token later, in random order. A lost write-back, a wrong way, a
fill with the wrong sectors or a stale format therefore shows up as wrong
data at a later token.

The bench keeps its own random generator, so that a run repeats exactly on
RTL and netlists. Clocks are ``clk`` at ``+period_ns`` and ``hclk`` at 2.5 ns
with a phase set by ``+seed``. No check is made before the power-on reset has
acted.

2 Checks
========

The reference model and the port monitors check the rules below in every
run.

========================================== ===================================================
Rule                                       Check
========================================== ===================================================
Tokens                                     One per record, in order, with the record's
                                           sequence number and mask; index not outstanding;
                                           way and clear 0 for uncovered tiles
Ways                                       The slot named holds the tile (its last fill or
                                           clear allocation), with the tile's latest data in
                                           every sector of its format
Clear bit                                  Only for a tile whose current content is clear,
                                           with no unacknowledged write-back, and not for a
                                           tile already resident and pinned in that slot
Fills                                      Slot in the tile's bank and set; sectors exactly
                                           those of the tile's current format, each once;
                                           complete before the token
Write-back holds                           No sector and no clear token for a slot before its
                                           victim's write-back was taken; no fill of a tile
                                           with a write-back offered and not acknowledged
Metadata fetch                             Never while a tile of the line has a write-back
                                           offered and not acknowledged; one fetch per line;
                                           fetch entry 0 to 7 and not reused in flight
Pins                                       No slot refilled or written back while a token
                                           that names it is outstanding; no tile in two slots
Write-backs                                Only of a slot that holds the tile and is dirty;
                                           index not outstanding; request held unchanged
                                           until taken
Tracker entries                            Below ``TRACKER_ENTRIES``; not reused while a
                                           sector is outstanding
Credits                                    No request without a credit (16 after ``rst_n``)
Fields                                     Reserved bits of requests and write-backs zero
Resets                                     ``rast_ready``, ``dt_token_valid``,
                                           ``l2_req_valid`` and ``l2_wb_valid`` low from the
                                           fifth ``clk`` edge of ``rst_n`` on;
                                           ``ahb_hreadyout`` low from the fourth ``hclk``
                                           edge of ``hresetn`` on; ``rast_ready`` up within
                                           300 cycles of ``rst_n`` rising; random transfers on
                                           every input during ``rst_n`` leave no trace
AHB                                        Two-cycle ERROR response; no hang; counters equal
                                           to the reference counts at idle, and between the
                                           counts at start and end of a read in traffic
========================================== ===================================================

The five edges are the interface's (section 6.1). The four ``hclk`` edges
follow the control unit's reset distribution, since the interface asks for
``ahb_hreadyout`` to be low for the whole of the slave's reset.

3 Runs
======

The runs are listed below with what they cover. Each named finding of the
design review and each case of its second review has a directed part. No
counterexample of the protocol models has been added yet.

================================ ============================================== ===============================================
Run                              Covers                                         Stimulus and checks beyond section 2
================================ ============================================== ===============================================
``test=workload``                DR-04, DR-06, DR-11, second review case 6,     2,048 cleared tiles fill every way; idle hit
                                 section 4                                      latency; 2,400 resident records back to back
                                 figures                                        with retires setting dirty bits; 1,000
                                                                                records of cold tiles with a 200-cycle round
                                                                                trip, every victim dirty, acknowledgements
                                                                                45 cycles after the write-back is taken
``test=random,seed=1`` to ``3``  Mixed traffic                                  Tiles on few sets and lines, random masks and
                                                                                formats, random ready, retire order, L2
                                                                                latency and completion order, write-back ready
                                                                                and acknowledgement latency, clear writes
``test=tokens``                  DR-05                                          ``dt_token_ready`` random every cycle; no
                                                                                cycle with ready high and no token while hits
                                                                                wait; then mixed traffic
``test=hazards``                 DR-01, DR-02, DR-03, DR-07, second review      Last completion at offsets 0 to 49 cycles
                                 cases 1, 2 and 4                               around a second lookup of the tile, with no,
                                                                                short and long stall, and one allocation;
                                                                                same set and tile in three records with gaps
                                                                                of 0 to 20 cycles and held tokens; eviction
                                                                                of a dirty tile in six phases of a fetch of
                                                                                its line and twice with the line absent,
                                                                                then its refill with the acknowledged
                                                                                format; cleared tiles in the first record
                                                                                after reset, metadata miss and hit, and one
                                                                                cleared tile in each position and origin
                                                                                parity; cleared fill against a held
                                                                                write-back, refill before the
                                                                                acknowledgement (format 0 to 2, 1 to 3);
                                                                                fetch table full, probe filtered, line
                                                                                replaced while its lookup stalls or its
                                                                                record waits, two replaced lines in one
                                                                                record, probes dropped, prefetch disabled
``test=flush``                   Flush, second review case 3                    Flush with 40 records in flight, a second
                                                                                flush written during it; no dirty line left,
                                                                                every tag invalid after it; a fetch held
                                                                                across a flush that writes back a tile of
                                                                                its line
``test=csr``                     Register map                                   Reset values, read-only and unmapped words,
                                                                                sizes and addresses that take an ERROR, a read
                                                                                behind a write, merged configuration writes
                                                                                seen at the prefetch, counter reads in traffic
``test=reset_core``              DR-08, DR-09, DR-10                            Mid-traffic ``rst_n`` at its minimum length,
                                                                                record offered from the first cycle of
                                                                                ``rast_ready``, counter read in the first
                                                                                ``hclk`` cycle, configuration resent, counter
                                                                                ERROR and ``STATUS`` 1 during reset, stale
                                                                                completions, ``rst_n`` in each of 12 cycles of
                                                                                a configuration write and a counter read
``test=reset_fabric``            DR-10, second review case 5                    Mid-traffic ``hresetn`` at its minimum length,
                                                                                access in the first cycle after it, reset
                                                                                value of ``CONTROL`` sent to the core, a write
                                                                                to zts issued by the fabric in the last
                                                                                cycles of the reset while other slaves keep
                                                                                ``ahb_hready`` high, ``hresetn`` in each
                                                                                handshake cycle
``test=resets``                  DR-10                                          Both resets from random traffic in random
                                                                                order and overlap, and in each handshake
                                                                                cycle; state as after power-on
``test=stale``                   DR-09                                          Completions for free entries, unrequested and
                                                                                repeated sectors, acknowledgements for free
                                                                                indices, retire notices for free tokens,
                                                                                each counted in ``STALE``
================================ ============================================== ===============================================

The prefetch enable is observed at the ports: four pinned ways stall the
lookups behind a fifth tile of their set, and only a running prefetch
fetches the lines of the records queued behind it.

3.1 Results
-----------

The last results are on the RTL of the working tree over commit e324d0d
(RTL sources SHA-1 15e434d9), all twelve runs together taking 5.3 s. Every
failing run fails first on the same fault: a token carries the clear bit for
a tile whose fill requested and received its sectors. The counter and data
errors that follow in some runs come from the same tokens, since the
depth-test model writes the clear value into such a slot. With that check
relaxed in a local build, every run passes but ``test=flush``, which stops
as described in section 5.

================================ ======= ========================================================
Run                              Result  First failure
================================ ======= ========================================================
``test=workload``                pass
``test=random,seed=1`` to ``3``  fail    Clear bit on a filled tile (34, 38 and 38 times)
``test=tokens``                  fail    Same (31 times)
``test=hazards``                 fail    Same (2 times), in the records that follow 200
                                         records of cleared tiles
``test=flush``                   fail    Same (19 times); after the flush the block stops
                                         with 81 records waiting
``test=csr``                     fail    Same (23 times)
``test=reset_core``              fail    Same (14 times)
``test=reset_fabric``            fail    Same (33 times)
``test=resets``                  fail    Same (31 times)
``test=stale``                   fail    Same (17 times)
================================ ======= ========================================================

3.2 Figures
-----------

The workload prints the figures below.

=========================== ======== ========= ==========================================
Figure                      Goal     Measured  Window
=========================== ======== ========= ==========================================
``hit_lookups_per_cycle``   4.0      4.000     Tokens while records 400 to 2,200 are sent
``hit_latency_cycles``      8 max    8         Worst of four records on an idle block
``miss_sectors_per_cycle``  0.625    0.4225    Completions in cycles 8,000 to 12,000 of
                                               the miss phase
``tracker_entries``         64       56        Most fill entries outstanding in that window
=========================== ======== ========= ==========================================

The miss phase takes about 8,000 cycles to reach its steady rate while the
lookahead queue fills. In the window the fetch table limits the miss rate. A
fetch entry waits 97 cycles on average from its completion to its next
request, so each entry carries one line every 297 cycles and the eight
entries about 0.027 lines a cycle, 0.43 sectors a cycle at 16 sectors a
line. Even with no wait, eight entries and a 200-cycle round trip carry at
most 0.64 sectors a cycle on cold metadata. Tracker entries wait 102 cycles
from a last completion to their next request on average.

4 Four-state reset simulation
=============================

``make reset-xsim`` runs ``scripts/reset_xsim.sh`` on the RTL under Icarus,
with the SRAM models of ``models/`` starting unknown and the kit's cell
models for the clock gates. Both resets are held for 40 ``clk`` cycles and
checked from the sixteenth. From then on no control output (``rast_ready``,
``dt_token_valid``, ``l2_req_valid``, ``l2_wb_valid``, ``ahb_hreadyout``,
``ahb_hresp``) may be unknown, through the sweep, eight records with their
fills, tokens and retires, and three register reads. ``make
reset-xsim-case`` runs it on ``tests/cases/zts_unknown_output.v``, whose
``rast_ready`` comes from a flop that no reset clears, and passes only when
the check fails. The RTL (SHA-1 15e434d9) passes, with eight tokens and no
unknown control output.

5 Not checked
=============

The bench does not check the order of write-back requests against the order
of victim choice, which the ports do not show. A victim dropped clean while
it was dirty is seen only when its tile is fetched again. A write-back that
waits in the block's queue is seen by the metadata-fetch check only once it
is offered on ``l2_wb``. Pins are counted from the token rather than from
the lookup, and a second clear bit for one allocation is caught only while
the first token is outstanding.

The AHB master issues single NONSEQ transfers and one back-to-back pair, and
no BUSY or SEQ transfer. A flush written during a core reset is not tried.
That a random start of the address-capture flops creates no access is left
to the netlist runs from random starts. Scan ports are held at 0. The bench
reports and does not judge the figures, which ``signoff`` holds to their
goals.

On earlier RTL the random, flush and stale runs also stopped with a record
whose tiles lie on a metadata line that had been replaced in the cache by a
line sharing its word, with no new fetch of the line ever sent. The last RTL
shows it in ``test=flush`` after the flush, and in ``test=flush +seed=7``
(record 106, tiles 10008003 and 10008004, line 2001000 replaced at cycle
1087). The directed cases of the second
review's case 4 and the refill phases of DR-03 do not reproduce it.
