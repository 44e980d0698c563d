==============================
Casablanca-ZTS design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. Each finding below gives the failing case, its severity, the fix
now in the specification, and the bench run or flow run that covers it. A
finding stays open until its covering run passes. Bench runs are named as
``signoff`` names them (``test=NAME``).

1.1 First review
----------------

The findings of the first review are listed below.

====== ======== ================================================ ================================================ ==========================
ID     Severity Failing case                                     Fix                                              Covered by
====== ======== ================================================ ================================================ ==========================
DR-01  High     A lookup matches a tracker entry whose last      Entries are freed at their last completion and   ``test=hazards``,
                completion arrives before the lookup reaches     the completion broadcast marks every lookup in   pipeline model
                the release window; the entry is freed and the   flight that matched the entry as ready
                lookup waits forever
DR-02  High     Two misses in one set in consecutive records     Each bank forwards every written word into the   ``test=hazards``,
                each write a two-way word read before the        in-flight lookups of that set and builds writes  pipeline model
                other's write, so one tag is lost                from the forwarded word; allocations in flight
                                                                 are counted in pipeline advances
DR-03  High     A metadata fetch is answered before a            The acknowledgement returns the written format;  ``test=hazards``,
                write-back of a tile of its line is applied,     a fetch waits while any tile of its line has an  message model
                so the line is installed with an old format      unacknowledged write-back; one fetch per line;
                                                                 an acknowledgement during a fetch is applied at
                                                                 install
DR-04  High     Retires that set line state need a               Dirty bits in flops beside each bank; tag words  ``test=workload``
                read-modify-write of a two-way word, halving     written only at allocation, flush and the sweep  (``hit_lookups_per_cycle``)
                hit throughput
DR-05  High     ``dt_token_ready`` on the output register alone  Two-entry output buffer; ready enables only it   ``test=tokens``
                halves token rate or loses tokens
DR-06  High     A cold metadata line makes a tracker entry live  Metadata prefetch probes at ingress with a       ``test=workload``
                two round trips                                  recent-line filter and an eight-entry fetch      (``miss_sectors_per_cycle``)
                                                                 table
DR-07  High     A format-0 fill gets no completion and never     A format-0 fill completes without requests once  ``test=hazards``
                completes                                        its write-back holds are clear
DR-08  High     Tag and metadata words survive reset, so the     256-cycle sweep after ``rst_n`` with             four-state reset run,
                first lookup can hit on stale contents           ``rast_ready`` low                               ``test=reset_core``
DR-09  High     A reset of ``clk`` alone lets old returns land   ``rst_n`` is the partition's shared core reset;  ``test=reset_core``,
                on new allocations                               stale returns are dropped and counted            ``test=stale``
DR-10  Medium   The fabric side cannot see a core reset, and a   Core reset state synchronized into ``hclk``;     ``test=reset_core``,
                transfer just after ``hresetn`` is dropped       ERROR during a core reset; configuration sent    ``test=reset_fabric``,
                                                                 again after either reset                         ``test=resets``
DR-11  Medium   Sixteen write-back entries held for a            The specification states the 45-cycle            ``test=workload``
                200-cycle acknowledgement cap the miss rate      acknowledgement latency that 16 entries cover
DR-12  Medium   The bands of the floorplan could not hold        Token table, release window and pin match in     floorplan check,
                their units and the cell estimate was low        the centre; core resized from synthesis          placed utilization
DR-13  Medium   The stage budget left out skew and derate, and   800 ps stage budget; victim choice at edge 7     placed timing at SS,
                port registers could be 80 ps apart              and tag write at edge 8; port registers          port skew at sign-off
                                                                 balanced as one group
====== ======== ================================================ ================================================ ==========================

1.2 Second review
-----------------

The cases of the second review are listed below with their settlement.

====== ======== ================================================ ================================================ ==========================
ID     Severity Failing case                                     Fix                                              Covered by
====== ======== ================================================ ================================================ ==========================
R2-1   High     A format-0 fill evicting a dirty victim whose    Both write-back holds apply to every miss,       ``test=hazards``
                write-back waits lets the depth test write the   format 0 included; a fill held on its own
                slot before L2 copies the victim out; a tile     tile's write-back takes the format from the
                missed again before its acknowledgement uses a   acknowledgement
                stale format
R2-2   High     The fill request does not say which way          The request carries the slot                     every bench run (data
                receives the data                                                                                 array checked by slot)
R2-3   Medium   A flush leaves stale formats in the metadata     The flush waits for fetches in flight and then   ``test=flush``
                cache                                            invalidates every metadata line and the probe
                                                                 filter
R2-4   High     A miss whose metadata probe was dropped waits    A miss whose line is absent with no fetch        ``test=hazards``
                for a fetch that nobody started                  pending starts the fetch, ahead of probes,
                                                                 unless its tile's own write-back is still
                                                                 queued and gives the format
R2-5   Medium   An AHB address phase taken while the slave is    Address phases are captured in reset and their   ``test=reset_fabric``
                still in reset completes with OKAY and is lost   data phase is held until the slave leaves reset
R2-6   High     The tracker's own cycles put miss throughput     At most four cycles beyond the round trip:       ``test=workload``
                below 0.625 sectors a cycle                      format known before allocation, first request
                                                                 the next cycle, entry freed at its last
                                                                 completion
====== ======== ================================================ ================================================ ==========================

1.3 Findings during implementation
----------------------------------

The cases below were found by the first synthesis, the workload run and the
protocol models after the plan was fixed.

====== ======== ================================================ ================================================ ==========================
ID     Severity Failing case                                     Fix                                              Covered by
====== ======== ================================================ ================================================ ==========================
R3-1   Medium   The first synthesis gave 79,487 cells against    ``TRACKER_ENTRIES`` set to 48, the nearest legal flow-01, the placement
                the planned 45,000 to 49,000, with the release   value; the planned size corrected from synthesis record of 9edb259
                unit holding more flops than the tracker
R3-2   High     A probe took its fetch entry one cycle after     A probe reserves its entry when it reads the     ``test=workload``
                its macro read, and lost it silently when a      macro and waits until it has one
                miss took the entry first; 16 of 98 lines were
                fetched on demand and the miss rate fell to 0.52
                per 64 entries
R3-3   Medium   Eight fetch entries carry at most 8 lines of 16  None needed at 48 entries (35% margin); a larger ``test=workload``
                sectors per 203 cycles on cold metadata (0.63    tracker needs a larger fetch table
                sectors a cycle), about the goal at 64 entries
R3-4   Medium   An entry idle for the cycle between its last     The entry freed by a last completion is          ``test=workload``,
                completion and its next allocation puts the      allocated again at the same edge, and the new    pipeline model
                entry life at 204 cycles, at the goal's limit    fill ignores the done channel that names the
                                                                 old fill in the next cycle
====== ======== ================================================ ================================================ ==========================

1.4 Findings of the first full pass
-----------------------------------

The cases below were found by reading the first full pass (run flow-08) and
its sign-off run. The fix of each is in the flow, and the last column names
the run that shows the result and whether the case is closed.

====== ======== ================================================ ================================================ ==========================
ID     Severity Failing case                                     Fix                                              Covered by
====== ======== ================================================ ================================================ ==========================
R4-1   Medium   The flops of banks 0 and 1 sit about 80 um east  Columns swapped at placement (flow-09); bank     flow-09, not kept; the
                of their macros, and the one setup miss runs     paths to the hazard unit and the tracker lost    miss is R4-8
                from bank 1 to the hazard unit                   19 to 70 ps, so the columns stay
R4-2   High     4,548 shapes of 441 clock trunk nets lie below   V6 cuts counted as trunk metal; trunk guides     flow-23, closed: 0 after
                M6 (3,120 once the V6 cuts between M6 and M7     below M6 moved to M6 and M7; trunks routed       the route stage's seventh
                are counted as trunk metal)                      first, alone, with M2 to M5 blocked outside pin  pass and the ECO rounds'
                                                                 windows, and held fixed while the rest routes;   passes (flow-20: 194
                                                                 strays routed again, a set at a time that keeps  shapes on 1 net that no
                                                                 out of each other's room, with each layer open   pass could route clean
                                                                 only at their own stack metal; guides kept       among four neighbouring
                                                                 through the hold's release for the ECO rounds;   window trunks)
                                                                 passes wait for every trunk's wire (dacf7ea);
                                                                 split leaf buffers moved to their registers
                                                                 (0123edd)
R4-3   High     Core skew 110.2 ps at SS and port registers      Split leaves fed from the net above the leaf;    flow-13, closed: 72.8,
                28.6 ps from their mean; the leaf-split buffers  balance after the leaf repairs and again in the  58.5 and 51.5 ps; port
                add a stage                                      ECO round; the check reads sign-off's            registers within 11.6
                                                                 extraction (it had timed without wires)          ps
R4-4   High     IR drop 2.33% on VDD and 2.35% on VSS at the     M5 every 2.56 um, M8 in every M6 gap, M9 at      flow-11, closed: 0.84%
                payload macro                                    10.88 um with 19 pins a supply                   and 0.76%
R4-5   Medium   110 M6.W.2 markers: the M6 landing of each       M8 straps of 0.672 um, so the landing is         flow-11, closed: no
                M5-to-M8 via stack is 1.536 um tall; 15          0.60 um tall                                     marker of either rule
                V7.M7.EN.1 markers
R4-6   Medium   Scan-enable pins of tracker entry 10 at 337 ps   The ECO round repairs slew with ``scan_en``      flow-12, closed; flow-11
                of slew against 320 ps                           and ``test_mode`` free and a 10% margin          missed 8 ``test_mode``
                                                                                                                  pins
R4-7   Medium   Three hclk registers of the fabric reset         ``hclk`` and ``hresetn`` beside the AHB pins;    flow-11, closed: 42.5
                synchronizer at 83.5 ps of clock slew, placed    one split buffer for each group of far           ps at TT
                by their south-edge port                         registers
R4-8   High     Setup -3.0 ps at SS after the ECO round, which   ECO setup repair by sizing only, margin 25 ps;   flow-13, closed: +7.9
                lost 14 ps when the repaired nets were routed    a second round on the first round's routed       ps at SS
                again                                            result
R4-9   Medium   14,500 hold buffers added at the clock tree      RVT hold buffers (HB1xp67 to HB4xp67) and a      flow-13: 5,094 at the
                stage, 13,575 of them on scan shift hops         10 ps tree-stage margin; ECO hold repair to 10   tree, hold at FF +0.12 ps
                                                                 ps in the first round                            
R4-10  Low      Mutant 90 survives                               No port can show it (the verification plan,      mutant check, stands
                                                                 section 3.4); the design is unchanged
R4-11  Low      57 clock leaf buffers drive nothing after the    The ECO round removes clock buffers that drive   flow-12, closed
                leaf split, where every register of a leaf lay   nothing
                far from its driver
R4-12  High     4 router markers (M4 end-of-line keep-outs)      M3 to M5 keep-outs from the edge, 0.4 um out,    flow-23, closed: 0 markers
                at the payload memory's pin edge, between used   beside each run of three or more unused memory   after the route stage and
                read-data nets and unused output pins (flow-21,  pins, from global routing on (785c1fa)           each ECO round's first
                flow-22); sign-off's routing check fails on                                                       session
                them
====== ======== ================================================ ================================================ ==========================
