==============================================
flow-13: release run of zts, release 1.1
==============================================

1 Purpose
=========

The run is ``make signoff`` on a clean clone of commit 1b3c565 with an
empty build folder, on 8 threads, continued from commit ea7d69c. The flow's
files that feed the stages up to routing are the same in 1b3c565, ea7d69c
and flow-11's commit 089d7be, and those stages gave flow-11's databases
again (80,460 cells after the tree, 80,762 at global route, the same slack
at each stage).

The first pass through the ECO round and fill ended at -22.0 ps of setup at
SS on sign-off's extraction (section 4). ``make signoff`` was stopped in
the project's checks, and the clone was brought to b6ded7f, which adds a
second ECO round. That round's hold repair to 10 ps cost 28 ps of setup
(section 5), so it was stopped before routing and the clone brought to
ea7d69c. The first round was not run a third time: its script changed only
in what the second round does, and its two runs gave the same result (332
cells new, resized or moved, 731 nets routed again, the same slack), so its
stage record was set to the new script's. The rest of ``make signoff`` was
then run on the same build: the second ECO round, fill and GDS, the
project's checks with their bad cases, the four-state reset run, ``signoff
run --record``, ``make handoff`` and ``make handoff-check-fails``. ``make
signoff`` on ea7d69c rebuilds this layout.

Before the run, two ideas were judged on flow-11's databases (section 2),
and a fault of the project's own timing was found and fixed (section 3).

2 Trials before the run
=======================

2.1 Clock gates at the leaves (not carried)
-------------------------------------------

The setup miss of flow-11 and flow-12 was at the enables of the tracker
entries' clock gates. On sign-off's timing of flow-12 the gate's clock pin
was reached at 0.235 ns and the launching register at 0.401 ns: below a
one-drive gate (ICGx1) the tree builder puts two levels of buffers to its
32 registers, so the gate's clock pin is about 130 ps ahead of the registers
it feeds, and its enable check loses that much against registers at the
same depth.

The 216 clock gates are: tracker entries 48 (32 registers each, spread over
20.6 um on average, width plus height, 33.3 um at most), bank dirty masks
64 (32 registers, 28 to 47 um), CSR counters and read data 8 (32 registers,
24 um at most), release table 64 (28 registers over 123 um) and release
window 32 (70 registers over 150 um).

The trial gave each gate with at most 32 registers within 36 um an ICGx8DC
that drives its registers itself, placed at their centre, and removed the
tree's buffers and dummy loads below it (96 gates, 748 cells); the balance
step then delayed the gate's own clock pin by BUFx4s, to within 20 ps of
the latest register. With ICGx8DC swapped in for two gates of flow-12's
final layout, sign-off's ``equiv``, ``rtl`` and ``structure`` checks
passed. At the tree stage (placement parasitics) the tracker gates' clock
pins moved from about 280 ps to about 390 ps, but the worst enable slack
only from +0.3 to +5.1 ps and the stage's setup WNS from +0.3 to -9.4 ps:
the latest register of the tree moved from 415 to 435 ps, and the balance
step delayed 1,184 leaf nets in place of 342. At global route, setup was
-30.7 ps (TNS -112 ps, at ``u_release.out1[5]``) against +13.6 ps in
flow-11, and hold -35.7 ps at SS and -22.0 ps at FF against -1.4 and
-16.2 ps. The change was not carried to routing, and not committed.

2.2 ECO repair by sizing only
-----------------------------

The ECO round of flow-11 and flow-12 read +25.2 ps after its setup repair,
and sign-off then read -45.2 and -56.8 ps. In flow-12 the repair had made
one clone and twelve pin swaps; a clone or a new buffer drives a net that
the sign-off extraction read by the round does not cover, so the timer sees
it without wires. On flow-11's routed database, the repair with buffering,
cloning, pin swaps and buffer removal left out, and hold repaired to 10 ps,
read:

.. code-block:: text

    [INFO FLW-0991] Routed: setup -44.4 ps, hold 1.0 ps.
    [INFO RSZ-0051] Resized 111 instances: 32 up, 0 up match, 0 down, 79 VT
    [INFO FLW-0994] After setup repair: setup 27.0 ps.
    [INFO RSZ-0046] Found 203 endpoints with hold violations.

3 The project's timing without wires
====================================

The clock check (``make check-clocks``) and the final stage's report ran
``extract_parasitics`` and then timed the layout, but the extraction
reaches OpenSTA only through a SPEF file, so both timed every net without
its wires. On flow-12's final layout the check read 89.8 ps of core skew
and +100 ps of setup at SS where sign-off read 73.7 ps and -56.8 ps. The
check now reads the SPEF of ``signoff run --only parasitics`` on the final
database (``make final-parasitics``), and fails on any driver with loads
that has no parasitics in it; on flow-12's layout it then read -56.8 ps of
setup and 73.7 ps of skew, as sign-off did. The report writes and reads its
SPEF. The clock check's bad case now fails on parasitics too.

4 First pass
============

============ ======= ============ ============ ==========
Stage        Time    Cells        Setup SS     Hold FF
============ ======= ============ ============ ==========
synthesis    179 s   74,739       \-           \-
floorplan    64 s    \-           \-           \-
placement    436 s   72,462       +39.1 ps     -9.8 ps
clock tree   438 s   80,460       +0.3 ps      -1.6 ps
global route 521 s   80,762       +13.6 ps     -16.2 ps
route        3,506 s \-           -44.4 ps     +1.0 ps
ECO round    1,856 s \-           +27.0 ps     +1.5 ps
finish       350 s   80,946       -22.0 ps     +5.6 ps
============ ======= ============ ============ ==========

The route row is the ECO round's reading of sign-off's extraction before its
repair, the ECO row its reading after the repairs and before routing again,
and the finish row the clock check's reading of the final layout on
sign-off's extraction. The round made 332 cells new, resized or moved and
routed 731 nets again. One path then lost 49 ps:

.. code-block:: text

    Startpoint: u_hazard.commit_bank[0]$_DFFE_PP_
    Endpoint: u_bank0.u_way01.memory (wd_in[8])
        48   44.8   30.6   39.0 1024.2 v wire19690/Y (BUFx16f_ASAP7_75t_R)
         1    0.8   26.1  171.5 1195.7 v _087569_/Y (OA211x2_ASAP7_75t_R)
         1    0.7   33.0  108.2 1303.9 v hold19792/Y (HB4xp67_ASAP7_75t_R)
                                  -22.0   slack (VIOLATED)

Both ``wire19690`` (the round's slew repair on a 48-load net) and
``hold19792`` (its hold repair ahead of a memory input) are new in the
round, and drive nets that the extraction it read did not cover. The flow
now makes a second ECO round (``make eco2``) on sign-off's extraction of the
first round's routed result, by sizing and hold repair only, and leaves the
clock tree alone.

The project's checks of the first pass read: core skew 72.7 ps at SS,
58.5 ps at TT, 51.6 ps at FF; port registers within 11.6, 10.4 and 11.0 ps
of their mean; every loaded driver annotated; scan shift 2,054 bits, 0
wrong; utilization 52.0% at the start and 59.0% final; SLVT 10.6%; clock
trunks 5,480 shapes below M6 on 219 nets.

5 Second ECO round
==================

The second round reads sign-off's extraction of the first round's result
and leaves the clock tree alone. At b6ded7f it repaired hold to the first
round's 10 ps margin:

.. code-block:: text

    [INFO FLW-0991] Routed: setup -22.0 ps, hold 5.6 ps.
    [INFO FLW-0994] After setup repair: setup 17.8 ps.
    [INFO FLW-0995] After hold repair: setup -10.1 ps, hold 10.0 ps.

With ``scan_en`` free for the hold repair, the shift paths to scan-enable
pins already miss setup at the core period, so the repair guards setup no
better than that. At ea7d69c the second round repairs hold only where it
misses:

.. code-block:: text

    [INFO FLW-0991] Routed: setup -22.0 ps, hold 5.6 ps.
    [INFO FLW-0994] After setup repair: setup 17.8 ps.
    [INFO FLW-0995] After hold repair: setup 17.8 ps, hold 5.6 ps.
    [INFO FLW-0990] 17 new, resized or moved cells, 42 nets to route again.

Its detailed routing converged from 467 violations to 0 (1,572 s for the
round with its extraction), and fill and GDS took 315 s. Sign-off then read
+7.9 ps of setup at SS: the routing of the 42 nets cost 9.9 ps.

6 Sign-off
==========

``signoff run --record`` gave SIGNOFF PASS: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 246 s
    PASS  clocks       16 of 16 items passed, 656 s
    PASS  electrical   13 of 13 items passed, 244 s
    PASS  ir           2 of 2 items passed, 830 s
    PASS  drc          3 of 3 items passed, 956 s
    PASS  lvs          7 of 7 items passed, 313 s
    SIGNOFF PASS zts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ================= ================= =================
Figure                      flow-11           flow-12           flow-13
=========================== ================= ================= =================
Setup WNS, func SS          -45.2 ps          -56.8 ps          +7.9 ps
Setup WNS, func TT / FF     +121 / +179 ps    +160 / +212 ps    +157 / +209 ps
Setup WNS, shift SS         +487 ps           +489 ps           +489 ps
Hold WNS, SS / TT / FF      +29 / +18 / +0.8  +16 / +6 / -0.28  +16.3 / +9.4 /
                            ps                ps                +0.12 ps
Slew misses                 8 pins            0                 0
Clock-pin slew at TT        42.5 ps           44.1 ps           44.2 ps
Sign-off clock skew         70.0 ps           73.7 ps           72.8 ps
Sign-off port skew          43.1 ps           43.2 ps           43.2 ps
IR drop VDD / VSS           0.84% / 0.76%     0.84% / 0.76%     0.84% / 0.76%
DRC (judged rules)          0                 0                 0
Router violations           0                 0                 0
Placed cells                85,474            80,791            80,950
SLVT share                  10.0%             10.6%             10.6%
Power                       79.95 mW          79.93 mW          79.94 mW
=========================== ================= ================= =================

The worst setup path runs from ``u_tracker.completion_header[2]`` to the
enable of tracker entry 22's clock gate. The worst hold path is the port
path from ``dt_token_ready`` to ``u_release.out0[24]`` at FF, the one that
missed by 0.28 ps in flow-12; it now passes by 0.12 ps, which is no margin.
The project's clock check read +5.6 ps of hold at FF on the same
extraction; the difference from sign-off's figure was not traced, and
sign-off's figure is the one that counts.

7 Project checks
================

========================= ================================================ ======
Check                     Result                                           Status
========================= ================================================ ======
Scan shift                9 chains, 12,364 flops, 2,054 bits, 0 wrong      pass
Rule: padding             0 violations, 2,513 padded cells                 pass
Rule: reserved tracks     0 violations, 16,630 M7 shapes                   pass
Rule: clock trunks        5,480 shapes below M6 on 219 nets                fail
Parasitics of the check   every driver with loads annotated (SS, TT, FF)   pass
Core skew                 72.8 ps SS, 58.5 ps TT, 51.5 ps FF (limit 80)    pass
Port registers            11.6 ps SS, 10.4 ps TT, 11.0 ps FF (limit 25)    pass
Size                      52.0% start, 59.0% final, SLVT 10.6%             pass
Four-state reset run      8 tokens, no unknown control output              pass
Bad cases                 scan, rules, clocks, size, hand-off read-backs   caught
========================= ================================================ ======

The skew figures are read on sign-off's extraction of the final layout
(section 3); on the same layout OpenROAD's timing without wires would have
read about 90 ps at SS, as it did on flow-12. The clock trunks stay open:
the shapes are the detailed router's short jogs through M5 and M4 between
M6 tracks, and the router takes no layer range for a single net.

8 Hand-off
==========

``make handoff`` built every view in 172 s and every read-back passed: the
abstract against the RTL and the floorplan, the Liberty models at SS, TT
and FF within 3 ps of the block, and the netlist with its SPEF within 1 ps
of sign-off's slack in both modes. It exits 1 because the rule check fails
on the clock trunks. ``make handoff-check-fails`` caught every bad input.
The rule-check report kept with the views reads:

.. code-block:: text

    FAIL  clock_trunks     5480 violations, shapes off M6 and M7 on 219 nets, first clknet_0_clk
    PASS  padding          0 violations, 2513 cells of 150 masters keep 1 site each side
    PASS  reserved_tracks  0 violations, 16630 M7 shapes clear of 665 reserved tracks
    RULE CHECK FAILED: 1

The views and their sizes are listed in the integration notes, section 5.
