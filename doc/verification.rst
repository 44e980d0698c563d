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

The payload of every input port with a valid (``rast_record``,
``dt_retire_token``, ``dt_retire_dirty``, ``l2_cpl`` and ``l2_wb_ack``) is
driven with random values in each cycle in which its valid is low, so that a
block that uses a payload without its valid takes a random notice.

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
design review and each case of its second review has a directed part. The
protocol models' counterexample of a probe fetch started during a flush
(Casablanca-ZTS protocol models, section 5.9) has a directed case in
``test=flush``. The runs that drain, namely the workload, random, token,
hazard and flush runs, end with the every-entry phase of section 3.1.

================================ ============================================== ===============================================
Run                              Covers                                         Stimulus and checks beyond section 2
================================ ============================================== ===============================================
``test=workload``                DR-04, DR-06, DR-11, second review case 6,     2,048 cleared tiles fill every way; idle hit
                                 section 4                                      latency; 2,400 resident records back to back
                                 figures                                        with retires setting dirty bits; 1,000
                                                                                records of four cold tiles with a 200-cycle
                                                                                round trip, every victim dirty,
                                                                                acknowledgements 45 cycles after the
                                                                                write-back is taken
``test=random,seed=1`` to ``3``  Mixed traffic                                  Tiles on few sets and lines, random masks and
                                                                                formats, random ready, retire order, L2
                                                                                latency and completion order, write-back ready
                                                                                and acknowledgement latency, clear writes
``test=tokens``                  DR-05                                          ``dt_token_ready`` random every cycle; no
                                                                                cycle with ready high and no token while hits
                                                                                wait; then mixed traffic; then the token
                                                                                table held full by retires 250 to 400 cycles
                                                                                late in random order, every index given, with
                                                                                misses that evict unpinned lines; then every
                                                                                way of every set evicted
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
                                                                                record, probes dropped, prefetch disabled;
                                                                                sixteen held fills on tracker entries 32 to 47
                                                                                behind 32 waiting fills (own write-back holds,
                                                                                some acknowledged as cleared, with the lines
                                                                                cached or replaced; metadata holds; refills
                                                                                acknowledged behind an older write-back);
                                                                                a tile acknowledged as cleared while its
                                                                                second miss waits in the allocation queue,
                                                                                at its head and behind another miss
                                                                                (section 3.1);
                                                                                acknowledgements at -8 to 7 cycles from a miss
                                                                                in the same metadata macro, whose first sector
                                                                                must be on ``l2_req`` in cycle 8 (Casablanca-ZTS
                                                                                specification, section 2.2); a probe of a line
                                                                                one address bit away from a pending fetch, for
                                                                                each of the 29 bits, with every fetch entry busy
``test=flush``                   Flush, second review case 3, probe             Flush with 40 records in flight, a second
                                 fetch during a flush                           flush written during it; no dirty line left,
                                                                                every tag invalid after it; a fetch held
                                                                                across a flush that writes back a tile of
                                                                                its line; a flush with a probe waiting for a
                                                                                fetch entry (section 3.1)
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
                                                                                each counted in ``STALE``; a sector completion
                                                                                in the cycle of the fill's sector-0 request,
                                                                                one cycle ahead of sector 1, and a metadata
                                                                                completion one cycle ahead of its fetch
                                                                                request, each counted while the real
                                                                                completion is held, with no token before it
================================ ============================================== ===============================================

The prefetch enable is observed at the ports: four pinned ways stall the
lookups behind a fifth tile of their set, and only a running prefetch
fetches the lines of the records queued behind it.

3.1 Every tracker entry, the flush probe and the cleared acknowledgement
------------------------------------------------------------------------

The every-entry phase runs on a drained block, with tiles on a surface that
no other traffic uses. It first puts held fills on entries 0 to 45.
Thirty-eight tiles of format 0 miss on five lines whose fetches are held,
and take entries 0 to 37 with a metadata hold. Eight dirty tiles are then
evicted, with their acknowledgements held, by cleared tiles that take no
entry, and their refills take entries 38 to 45 with an own write-back hold.
Four of these tiles were written clear, so their acknowledgements give
format 0. Once all of them are complete, 56 fills of one sector are sent
with their completions held. Exactly ``TRACKER_ENTRIES`` (48) distinct
entries must be outstanding at once on ``l2_req``, and an entry that is not
seen is named in the error.

The flush-probe case follows the protocol models' counterexample. Nine
resident dirty tiles have their lines, all in ``u_meta_even``, replaced in
the metadata cache. Hits on eight of them fill the fetch table with probe
fetches whose completions are held, and a hit on the ninth (line B) leaves B
waiting in the probe register, which is confirmed by ``rast_ready`` staying
low. A flush is then written. The completions are returned one a cycle only
after every dirty line has been written back and the set scan is over, and
a fetch sent from then on would return after the clear of the metadata
words. After the flush, every tile is rewritten in L2 with a new format and
looked up again.

The new checks and their results on the RTL of commit c1ec103 are given
in the table below. Each was also run against RTL with the fault named in
the last column, made in a copy under the build folder.

====================================== ========================== ================================================ ====================================================
Check                                  Runs                       Result                                           Fault that makes it fail
====================================== ========================== ================================================ ====================================================
48 distinct tracker entries            ``test=workload``,         Pass; entries 20 and 38 were seen to take a      Entry 20 not freed after a format-0 fill (mutant
outstanding at once, every missing     ``test=random`` (seeds     format-0 fill held on its metadata and a fill    28): each of the seven runs fails, naming
entry named                            1 to 3), ``test=tokens``,  held on its own write-back before the check      entry 20
                                       ``test=hazards``,
                                       ``test=flush``
``STATUS`` bit 3 low and bit 2 high    ``test=flush``             Pass                                             Flush ending without waiting for fetches in
while probe fetches are held in the                                                                                flight: ``STATUS`` reads 0x8 with eight fetches
flush                                                                                                              held, and old formats are used after it
No metadata fetch sent while the       ``test=flush``             Pass                                             Probes no longer dropped during a flush: line B
flush runs, and no fetch in flight                                                                                 fetched while the flush runs and still in flight
when it is done                                                                                                    when it is done
Every tile misses after the flush,     ``test=flush``             Pass                                             Same fault: B installed with its old formats,
every line fetched again, fills use                                                                                wrong sectors requested for its tile
the formats written after it
====================================== ========================== ================================================ ====================================================

The cleared-acknowledgement case of ``test=hazards`` runs in two variants,
each after a core reset on a fresh region. Tile T, of format 0 in L2, is
looked up, written with the clear value and retired dirty. Three pinned
tiles fill the rest of its set, and a fourth tile V evicts T. T's
write-back is taken and its acknowledgement is held. T is then missed again
with ``l2_wb_ready`` held low, so its format can only come from the
acknowledgement, which reports format 0. In variant 0, V is dirty, and T's
miss is the head of the allocation queue, waiting for V's write-back. In
variant 1, V is clean, and T's miss is the second entry of the queue. It
comes behind a miss on tile X of the same record, whose own dirty victim
waits for its write-back. The acknowledgement is released once the victim's
write-back is on ``l2_wb``. The case checks at the ports that the
acknowledgement arrives while that write-back is still offered and not
taken, with no token given; otherwise it reports that it was not reached.
After ``l2_wb_ready`` is released, no sector of T may be requested, and T's
token must carry the clear bit, which the reference model checks.

The case was run on the RTL of commit a548f20 (unchanged since), and on
three copies of that RTL, each with a fault made in a copy outside the
repository. The table below gives the results.

====================================== ========================== ================================================ ====================================================
Check                                  Runs                       Result                                           Fault that makes it fail
====================================== ========================== ================================================ ====================================================
No sector requested for a tile whose   ``test=hazards``           Pass                                             ``snoop_known[k] = 1'b1`` removed from the
write-back acknowledgement reports                                                                                 acknowledgement branch of the allocation queue's
format 0 while its second miss waits                                                                               snoop in ``zts_hazard``: both variants fail, with
in the allocation queue, at its head                                                                               sector 0 of T requested for a format 0 tile; the
and behind another miss                                                                                            other eleven runs pass. With the flag left unset
                                                                                                                   for entry 0 only, variant 0 alone fails; for entry
                                                                                                                   1 only, variant 1 alone fails
====================================== ========================== ================================================ ====================================================

3.2 Results
-----------

On the RTL of commit c1ec103 every run passes, and the workload's figures
are unchanged. The twelve runs together take 10.3 to 11.9 s in the
project's own build (``make bench``) on a shared machine, where the bench before
section 3.1 took 12.1 s, and 12.9 s of simulation under ``signoff``. The new
cases add about 800 cycles to each run that drains and 5,400 cycles to
``test=flush``. ``signoff run
--only bench,coverage`` passes, with coverage of 99.5% of lines and 99.4% of
branches. ``signoff run --only mutants`` passes its bars with one survivor,
mutant 90 (section 3.4), and one mutant replaced as equivalent.

With the cleared-acknowledgement case, on the RTL of commit a548f20, every
run of ``make bench`` passes, the twelve taking 9.2 s, and ``test=hazards``
ends at cycle 46,394 where it ended at 45,073 before. ``signoff run --only
lock,design,bench,coverage,mutants`` (``make ci-function``) passes: the
bench's 16 items, coverage of 99.474% of lines and 99.406% of branches, 30
of 30 mutants over the whole RTL and 19 of 20 of the control draw, the
survivor being mutant 90.

In the full sign-off runs of release runs flow-11, flow-13, flow-14, flow-15, flow-17, flow-19, flow-20, flow-23 and flow-24 the bench, coverage (99.5%
of lines, 99.4% of branches) and mutant checks pass again: 30 of 30 mutants
drawn over the whole RTL are caught, and 19 of 20 of the control draw, the
survivor being mutant 90. The gate-level runs of the bench on the
synthesized and final netlists pass.

3.3 Figures
-----------

The workload prints the figures below, on the RTL of commit 8a91cd3 and
unchanged with the bench of section 3.1.

=========================== ========= ========= ==========================================
Figure                      Goal      Measured  Window
=========================== ========= ========= ==========================================
``hit_lookups_per_cycle``   4.0       4.000     Tokens while records 400 to 2,200 are sent
``hit_latency_cycles``      8 max     8         Worst of four records on an idle block
``miss_sectors_per_cycle``  0.469     0.4703    Completions in cycles 8,000 to 12,000 of
                                                the miss phase
``tracker_entries``         48        48        Most fill entries outstanding in that window
=========================== ========= ========= ==========================================

The miss goal is 0.469 sectors a cycle at the 48 entries built, 0.625 scaled
to 64, and the figure scales to 0.627. The miss phase takes about
8,000 cycles to reach its steady rate while the lookahead queue fills. On an
earlier RTL with 64 entries, probes lost their fetch entries and the figure
was 0.42. The margin is small: an entry may live 204.8 cycles for a fill of
two sectors, and lives about 204.1.

3.4 Mutant survivors
--------------------

Seven mutants survived the mutant check on the bench of commit b3efb9e, and
mutant 28 survived on later benches. The directed phases of ``test=tokens``
and ``test=hazards`` and the every-entry phase were added for them. On the
RTL of commit c1ec103 the mutant check gives the results below, with
every run passing with no mutant on.

====== ===================================================== ================= ================================================
Mutant Change                                                Caught by         First failure
====== ===================================================== ================= ================================================
1      Bit 24 of fetch entry 7's line stuck at 0 in the      ``test=hazards``  Line one bit away not probed while entry 7
       probe compare                                                           holds its fetch
14     Clock of token-table entry 37 stuck at 1              ``test=tokens``   Slot refilled before its dirty victim's
                                                                               write-back
28     Free of tracker entry 20 by a format-0 completion     ``test=flush``    47 entries outstanding at once, entry 20
       stuck at 0                                                              never seen (also in the other four runs that
                                                                               drain)
90     Own write-back hold of tracker entry 38 stuck at 1    not caught
94     Retire notice of bank 2 stuck valid for dirty group 4 ``test=tokens``   Write-back of a slot that was never retired
                                                                               dirty
95     Valid bit of token-table entry 28 stuck at 0 in the   ``test=tokens``   Token index given while outstanding
       free-entry search
108    Retire index compare of token-table entry 54 inverted ``test=tokens``   Token index 54 given while outstanding
110    Format read no longer ahead of an acknowledgement     ``test=hazards``  First sector of a miss in cycle 9, not 8
       read in the metadata macros
====== ===================================================== ================= ================================================

Mutant 90 sets the own write-back hold of entry 38 again in every cycle
after the acknowledgement or install that clears it. The flag is used only
to qualify the match of an acknowledged tile against the entry, so the
mutant can change a port only if a write-back of a tile is acknowledged
while a fill of that tile holds the entry and does not wait for that
write-back. The interface rules this out. A fill whose tile has an
unacknowledged write-back waits for that one, and while the fill is in the
tracker its line is pinned, so the tile is not evicted again. No test at
the ports can catch the mutant. A copy of the RTL with the mutant, read
either as the flag set again after it is cleared or as the flag never
cleared, was run with a monitor in the copy that reports any
acknowledgement meeting entry 38 with a flag other than the correct one.
None was reported in the twelve runs and seven more seeds, and every run
passed. Mutant 110 costs a cycle of miss latency and no function, so it is
caught by the miss path's timing alone.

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
it was dirty is seen when its slot is refilled. A write-back that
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
line sharing its word. The RTL was fixed and these runs pass, but no
directed case reproduced the stop, so only the random runs cover it.

Mutant 90 (tracker entry 38's own write-back hold stuck at 1) cannot be
caught at the ports (section 3.4). An acknowledgement that arrives in the
cycle of the entry's allocation is not tried, nor one that reports a
cleared tile in the cycle in which the tile's miss enters the allocation
queue or moves to its head. That the second miss of variant 1 of the
cleared-acknowledgement case is in the queue when the acknowledgement
arrives is not seen at the ports; the runs with the flag left unset for one
entry only (section 3.1) show that it is, on this RTL.

The every-entry phase places its held fills on entries 0 to 45 through the
specification's choice of the lowest free entry. With another choice the
check of 48 entries still holds, but the held fills may miss some entries.
The flush-probe case relies on the specification's rule that ``rast_ready``
stays low while a probe waits, to show that line B waits, and returns the
held fetches 4,000 cycles after the flush is written, which covers the scan
of the 128 sets. With a slower scan the fetches would return during it,
which is still a valid case but not the model's.
