=================================================================
flow-17: trunk passes on every layer's own footprint, release 1.4
=================================================================

1 Purpose
=========

Run flow-16 (flow-16.rst) showed that the route stage's set-at-a-time
trunk passes leave their strays in each other's rooms, and that a pass
whose rooms on M2 to M4 are cut to each net's own stack metal chooses
larger sets and leaves fewer strays. This run takes that change (2a03a00)
through the route stage and the stages after it, from flow-15's build in
a clone of its own: synthesis, floorplan, placement, the tree and global
routing kept their databases, since their files did not change. It met
the clock-trunk rule with every other figure and is release 1.4.

2 The change
============

- 2a03a00: a later trunk pass opens each of M2 to M5, for each net it
  routes again, only at the net's own metal of that layer within reach of
  its pins (1.0 um) in the pass before, 100 nm round it, and 0.5 um round a
  pin with no M5 metal. The rooms that choose the pass's set are the same
  openings. On flow-15's first-pass database the second pass chose 116 of
  187 strays (79 with 6bd81a3) and left 79 stray nets (111).
- 2964e9e: a later pass stops the router at 20 iterations. Passes 5 and 7
  of this run stayed at one or two violations to the router's 64th
  iteration (about 20 minutes each), after which the nets named lose their
  wires (FLW-0948) either way.

3 Route stage
=============

``make finish`` at 2a03a00 ran the first seven passes; the make was then
stopped between passes, and passes 8 to 12 and the rest of the stage ran by
hand at 2964e9e as ``mk/flow.mk`` runs them, the stage record set to the
files of 2964e9e.

===== ============== ============= ====================== ==================
Pass  Routed         Pairs in the  Left after the pass    Nets that lost
      (strays +      conflict      (shapes / nets)        their wire
      without wire)  graph                                (FLW-0948)
===== ============== ============= ====================== ==================
1     1,052          \-            1,736 / 187            0
2     116 + 0        525           1,026 / 79             0
3     30 + 0         411           782 / 52               0
4     17 + 0         280           622 / 39               0
5     13 + 0         192           464 / 32               1
6     12 + 1         142           529 / 29               0
7     13 + 0         134           358 / 22               2
8     7 + 2          89            286 / 18               6
9     6 + 6          63            465 / 24               0
10    7 + 0          141           372 / 18               1
11    6 + 1          84            282 / 15               4
12    4 + 4          60            279 / 14               4
===== ============== ============= ====================== ==================

Against flow-16's passes (555 shapes on 33 nets after the twelfth), the
footprints on every layer halved what the passes leave. From the sixth
pass on, nets that had lost their wires came back in the next pass with
the first pass's 0.9 um windows round all their pins, since only nets with
wires have footprints, and the passes with such nets lost the most wires:
the twelfth pass stopped with 33 violations (shorts, cut spacing,
end-of-line rules) on four nets, three of which had entered the pass
without wires, against each other, held trunks, a leaf net and the VSS
rail. The four nets without wires after the twelfth pass are routed by the
main detailed routing with the other nets.

Passes 8 to 12, detailed routing and fill took 4,940 s by the clock,
detailed routing 46 minutes of it: 28,433 violations after the first
iteration, none at the end (flow-15's route stage had left one short
against a held trunk). The rule check on the routed database read 990
shapes below M6 on 18 nets (1,446 on 62 in flow-15); 480 of them are on
the four nets that the main routing routed
(``clknet_2_1_0_`` of windows 12, 26 and 9 and ``clknet_2_0_0_`` of window
2: 162, 130, 124 and 64 shapes), and the other 14 nets carry 510. The
first ECO round read setup -49.5 ps and hold -6.1 ps on sign-off's
extraction of the routed database (-50.1 and +0.5 ps in flow-15).

Every net left but one (``clknet_leaf_2_clk``, 3 shapes) is a tree of the
release unit's windows, as in flow-16 (section 2 of its record).

4 ECO rounds
============

``make finish`` at 2964e9e kept the route stage (its record matched the
files) and ran both ECO rounds and the finish.

The first round read setup -49.5 ps and hold -6.1 ps on sign-off's
extraction of the routed database, repaired setup by sizing to +25.2 ps,
gave 11 endpoints under 10 ps of hold at FF a buffer of their own, and
ended its repair at setup +15.7 ps and hold +5.8 ps (299 cells new,
resized or moved, 657 nets to route again). Its trunk passes, now with the
trunks' guides kept through the hold's release (b668cc6):

===== ======================== ==========================
Pass  Routed (strays + others  Left after the pass
      without wire)            (shapes / nets)
===== ======================== ==========================
1     3 + 68                   448 / 50
2     33 + 0                   170 / 18
3     11 + 0                   79 / 8
4     5 + 0                    43 / 4 (one net lost its wire)
5     2 + 1                    39 / 3
6     2 + 0                    19 / 1
===== ======================== ==========================

The 68 nets of the first pass are trunks whose wires the round took off
because their pins moved or changed. The routing of the other nets
stopped once on a pin without access point (DRT-1231) and routed 77 nets
again, then ended with no violation. The round took 3,930 s. The rule
check read 35 shapes below M6 on one net,
``clknet_2_1_0_u_release.g_window[27].gated_clk``, on its database (328 on
26 in flow-15).

The second round read setup -40.8 ps and hold +0.6 ps on sign-off's
extraction of the first round's result, repaired setup by sizing to
+22.7 ps, gave 29 endpoints under 10 ps of hold at FF a buffer of their
own and ended at setup +22.7 ps and hold +9.3 ps (77 cells new, resized or
moved, 168 nets to route again). Its one trunk pass routed the last stray
again and left no shape below M6 away from the pins; the other nets'
routing ended with no violation. The round took 1,767 s. The rule check
on its database passed all three rules: no trunk shape below M6 (1,063
trunk nets, 84,301 shapes on M6 and M7), padding 0, reserved tracks 0.

5 Sign-off
==========

``signoff run --record`` on the final layout gave SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge.

=========================== ================= =================
Figure                      flow-15           flow-17
=========================== ================= =================
Setup WNS, func SS          +15.8 ps          +26.1 ps
Setup WNS, func TT / FF     +134 / +194 ps    +130 / +191 ps
Setup WNS, shift SS         +483 ps           +487 ps
Hold WNS, SS / TT / FF      +15.9 / +14.0 /   +14.9 / +12.3 /
                            +9.6 ps           +8.5 ps
Slew misses                 0                 0
Clock-pin slew at TT        44.7 ps           43.8 ps
Sign-off clock skew         72.4 ps           72.3 ps
Sign-off port skew          42.0 ps           44.8 ps
IR drop VDD / VSS           0.84% / 0.76%     0.84% / 0.76%
DRC (judged rules)          0                 0
Router violations           0                 0
Placed cells                80,940            80,962
SLVT share                  10.6%             10.6%
Power                       79.91 mW          79.92 mW
=========================== ================= =================

The worst setup path runs from the depth-test port ``dt_token_ready`` to
``u_release.out0[23]``. The worst hold path is at FF, +8.5 ps, from
``u_bank1.e5_words[123]`` into the write data of the memory
``u_bank1.u_way23``; the second ECO round did not list it among the
endpoints under its 10 ps margin, so it got no buffer of its own. DRC had 54,991 markers in the
rules that stock blocks also break and none in the judged rules; LVS
passed (0 opens of 81,446 nets, 0 shorts).

6 Project checks
================

========================= ================================================ ======
Check                     Result                                           Status
========================= ================================================ ======
Scan shift                9 chains, 12,364 flops, 2,054 bits, 0 wrong      pass
Rule: padding             0 violations, 2,513 padded cells                 pass
Rule: reserved tracks     0 violations, 21,148 M7 shapes                   pass
Rule: clock trunks        0 violations, 1,063 trunk nets (84,301 shapes)   pass
                          on M6 and M7
Parasitics of the check   every driver with loads annotated (SS, TT, FF)   pass
Core skew                 72.3 ps SS, 60.2 ps TT, 54.9 ps FF (limit 80)    pass
Port registers            13.7 ps SS, 12.5 ps TT, 12.3 ps FF (limit 25)    pass
Size                      52.0% start, 59.0% final, SLVT 10.6%             pass
========================= ================================================ ======

The clock-trunk rule passes for the first time: no trunk shape lies below
M6 away from its pins, against 328 on 26 nets in flow-15. Four-state reset run: pass. Every bad case
was caught (scan, rules, clocks, size, and the hand-off read-backs).

7 Hand-off
==========

``make handoff`` built every view and every read-back passed: the
abstract against the RTL and the floorplan, the Liberty models at SS, TT
and FF within 3 ps of the block, and the netlist with its SPEF within 1 ps
of sign-off's slack in both modes (setup at SS +26.536 ps against
+26.056 ps). With the rule check passing, ``make handoff`` and the
post-finish part of ``make signoff`` exit 0 for the first time.
``make handoff-check-fails`` caught every bad input. The rule-check
report kept with the views reads:

.. code-block:: text

    PASS  clock_trunks     0 violations, 1063 trunk nets (84301 shapes) on M6 and M7 beside 1457 leaf nets
    PASS  padding          0 violations, 2513 cells of 150 masters keep 1 site each side
    PASS  reserved_tracks  0 violations, 21148 M7 shapes clear of 665 reserved tracks
    RULE CHECK PASSED

The views and their sizes are listed in the integration notes, section 5.

8 Trial: the release window's clock gates cloned by location
============================================================

Each of the release unit's 32 window gates drives 70 registers spread
over about 120 um by 45 um, and the tree builder gives each gate a tree of
about 13 nets over that span, so that 32 trees overlap in the same area
(flow-16.rst, section 2). The trial split each gate's registers by halving
along the longer side until a group had at most 18, and gave each group a
gate of its own at its centre (same master, clock, enable and test
enable): 96 new gates. It ran the tree and global routing of flow-15's
placed database with the split in the tree stage's first hook, not
committed.

=========================== ============== ==============
Figure (global route)       flow-15        trial
=========================== ============== ==============
Setup WNS, SS               +13.6 ps       +30.1 ps
Hold WNS, SS / FF           -1.4 / -16.2   -21.0 / -21.8
Cells                       80,762         82,576
Utilization                 59.0%          60.2%
=========================== ============== ==============

At the tree stage the trial had 1,718 balance buffers (BUFx12) against
342, and 487 more hold buffers: the smaller trees below the new gates
reach their registers earlier, and the balance step delays each of their
leaf nets, where one delay at each new gate's own clock pin would serve.
The first trunk pass on the trial's global routing found 2,507 trunk nets
(1,052 in flow-15), since every balance buffer makes the net ahead of it
a trunk. The pass ran beside this run's detailed routing, set to be the
first that the kernel's out-of-memory handler ends, and was ended at
22 GB resident during its router's second iteration; what it leaves below
M6 is not known. The trial was not carried: before it is judged again the
balance step has to delay the new gates' own clock pins rather than their
leaf nets.

9 What was not run
==================

- ``make signoff`` from an empty build: the stages before routing kept
  flow-15's databases (their files did not change). The route stage's
  first seven trunk passes ran by ``make finish`` at 2a03a00, passes 8 to
  12 and the rest of the stage by hand at 2964e9e, and its record was set
  to the files of 2964e9e (section 3); ``make finish`` at 2964e9e ran the
  ECO rounds and the finish, and the checks, the reset run,
  ``signoff run --record`` and ``make handoff`` ran as ``make signoff``
  runs them, the first three side by side. A clean build of 2964e9e runs
  passes 2 to 7 with the 20-iteration stop, which this run's passes 5 and
  7 did not have, so its route stage need not repeat this run's exactly.
- The trial of section 8 was judged at the tree stage and global routing
  only; its first trunk pass did not finish.
