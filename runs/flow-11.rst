==============================================
flow-11: release run of zts, release 1.0
==============================================

1 Purpose
=========

The run is ``make signoff`` on a clean clone of commit a7b21a7 with an empty
build folder, on 8 threads: the RTL of c1ec103 from synthesis to GDS, the
project's checks with their bad cases, the four-state reset run, the whole
sign-off run and the hand-off views. Two commits reached the clone while it
ran, before the stages that read them: 9961b9f and 427d8b0 (the ECO round's
retry on pins without access, which was not needed) before the ECO stage,
and c2d5fd0 (the rule check's treatment of clock nets that drive nothing)
before the checks. The sign-off step of ``make signoff`` stopped at once,
because it wrote its log into the output folder, which ``signoff`` refuses.
That was fixed in 4d9c6d5 and 089d7be, and the sign-off run (with
``--record``), ``make handoff`` and ``make handoff-check-fails`` were then
run on the same build from commit 089d7be. The flow's files of that commit
are those that made every stage, so ``make signoff`` on 089d7be rebuilds
the same layout.

============ ======= ============ ============ ==========
Stage        Time    Cells        Setup SS     Hold FF
============ ======= ============ ============ ==========
synthesis    168 s   74,739       \-           \-
floorplan    59 s    \-           \-           \-
placement    402 s   72,462       +39.1 ps     -9.8 ps
clock tree   392 s   80,460       +0.3 ps      -1.6 ps
global route 480 s   80,762       +13.6 ps     -16.2 ps
route        2,934 s \-           -44.4 ps     +1.0 ps
ECO round    1,907 s 85,474       +25.2 ps     \-
finish       292 s   85,474       -45.2 ps     +0.8 ps
============ ======= ============ ============ ==========

Setup and hold up to global routing are the flow's own figures (ideal
clocks at placement, placement or global-route parasitics after), the hold
figure at global route read on the route guides. The route row is the ECO
round's reading of sign-off's extraction before its repair, the ECO row its
setup after repair and before routing again, and the finish row sign-off's
own result on the final layout.

2 Clock tree and routing
========================

The leaf split made 198 buffers fed from the net above their leaf, and the
balance step after it delayed 342 leaf nets. The tree stage added 5,094
hold buffers (5,091 HB4xp67), 4,844 of them on scan hops only, against
14,500 in flow-08. Global routing had no overflow, and the trunk step moved
6,345 guides on 649 trunk nets up to M6 and M7. Detailed routing converged
to 0 violations in 49 minutes (28,837 markers after the first iteration,
4,966 after the second).

3 ECO round
===========

The round read sign-off's extraction of the routed layout (setup -44.4 ps,
hold +1.0 ps), split 2 leaves with 5 buffers, delayed 16 leaf nets, repaired
slew on 12 nets with ``scan_en`` free and setup to +25.2 ps. Hold repair at
its 20 ps margin then added 4,671 hold buffers, since the tree stage now
repairs to 10 ps only. After the routing of 9,498 nets again, setup was
70 ps below the round's own reading, and the round's detailed routing
converged to 0 violations without a retry.

.. code-block:: text

    [INFO FLW-0991] Routed: setup -44.4 ps, hold 1.0 ps.
    [INFO FLW-0994] After setup repair: setup 25.2 ps.
    [INFO FLW-0990] 4767 new, resized or moved cells, 9498 nets to route again.
    [INFO FLW-0985] Moved 55 trunk guides below M6 up to M6 and M7 on 11 nets.

Lowering the tree stage's hold margin moved the hold buffers from before
routing into the ECO round. The setup loss was first put down to them, but
run flow-12, which added 43 hold buffers and routed 348 nets again, lost
more on the same path (flow-12.rst), so they were not its cause.

4 Sign-off
==========

``signoff run`` gave SIGNOFF FAIL: 23 checks passed; ``clocks``, ``ir`` and
``drc`` failed only because their rows in ``signoff/pending`` no longer
matched a miss (clock-pin slew 42.5 ps at TT, IR drop 0.84% and 0.76%,
no M6.W.2 or V7.M7.EN.1 marker), so those rows were removed; ``slack`` and
``electrical`` stayed open.

.. code-block:: text

    OPEN  slack        35 of 36 items passed, 264 s
            fail setup/func/SS: -0.045157 ns (at least 0), u_tracker.completion_header[3]$_DFF_P_/QN
            to u_tracker.g_entry[37].u_gate.u_cell/ENA; 8 of 25802 endpoints miss, by 0.123 ns in all
    OPEN  electrical   11 of 13 items passed, 262 s
            fail slew/func/SS: 8 pins over; worst _091945_/A 0.3789 ns (at most 0.32)

The eight slew misses are all on the ``test_mode`` net, 26 loads driven by
the port with no buffer. Both modes hold ``test_mode`` constant, so no
repair step of the flow sees its slew; the flow must free it for slew
repair as it now frees ``scan_en``.

=========================== ================= =================
Figure                      flow-08           flow-11
=========================== ================= =================
Setup WNS, func SS          -3.0 ps           -45.2 ps
Setup WNS, func TT / FF     +121 / +184 ps    +121 / +179 ps
Setup WNS, shift SS         +571 ps           +487 ps
Hold WNS, SS / TT / FF      +36 / +20 / +6 ps +29 / +18 / +0.8 ps
Slew misses                 25 pins           8 pins
Clock-pin slew at TT        83.5 ps           42.5 ps
Sign-off clock skew         115 ps            70.0 ps
Sign-off port skew          77.6 ps           43.1 ps
IR drop VDD / VSS           2.33% / 2.35%     0.84% / 0.76%
DRC M6.W.2 / V7.M7.EN.1     110 / 15          0 / 0
Router violations           0                 0
Placed cells                91,375            85,474
Utilization, final          61.1%             60.7%
SLVT share                  9.3%              10.0%
Power                       79.96 mW          79.95 mW
=========================== ================= =================

5 Project checks
================

========================= ================================================ ======
Check                     Result                                           Status
========================= ================================================ ======
Scan shift                9 chains, 12,364 flops, 2,054 bits, 0 wrong      pass
Rule: padding             0 violations, 2,513 padded cells                 pass
Rule: reserved tracks     0 violations, 16,608 M7 shapes                   pass
Rule: clock trunks        4,845 shapes below M6 on 220 nets                fail
Core skew                 87.9 ps SS, 67.2 ps TT, 55.0 ps FF (limit 80)    fail
Port registers            27.4 ps SS, 20.6 ps TT, 16.6 ps FF (limit 25)    fail
Size                      52.0% start, 60.7% final, SLVT 10.0%             pass
Four-state reset run      8 tokens, no unknown control output              pass
Bad cases                 scan, rules, clocks, size, hand-off read-backs   caught
========================= ================================================ ======

The skew at TT was read with the same script after the run (commit
4568d78), since ``make check-clocks`` read SS and FF only at 089d7be.

The trunk guides were held on M6 and M7, which took the off-layer wire of
the trunks from 1,033 um to 457 um and the longest run from 25.5 um to
9.6 um. The 4,845 shapes left are mostly the detailed router's jogs
through M5 and M4 between M6 tracks: 582 of the 953 wires are 0.3 um or
shorter. The router takes no layer range for a single net, so these need
another approach. The rule check also names 57 clock leaf buffers that
drive nothing: where every register of a slow leaf lay more than 12 um from
its driver, the leaf split moved them all and left the driver in place.

6 Hand-off
==========

``make handoff`` built every view in 157 s and every read-back passed: the
abstract's 395 pins against the RTL and the floorplan, the Liberty models
within 3 ps of the block at SS, TT and FF, and the netlist with its SPEF
equal to sign-off's slack within 1 ps. It exits 1 because the rule check
fails on the clock trunks. ``make handoff-check-fails`` caught every bad
input. The rule-check report kept with the views reads:

.. code-block:: text

    FAIL  clock_trunks     4845 violations, shapes off M6 and M7 on 220 nets, first clknet_0_clk,
          57 clock nets driving nothing, first clknet_3_2__leaf_u_release.g_window\[11\].gated_clk
    PASS  padding          0 violations, 2513 cells of 150 masters keep 1 site each side
    PASS  reserved_tracks  0 violations, 16608 M7 shapes clear of 665 reserved tracks
    RULE CHECK FAILED: 1

The views and their sizes are listed in the integration notes, section 5.
