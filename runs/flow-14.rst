==========================================================
flow-14: clock trunks routed first and held, release 1.2
==========================================================

1 Purpose
=========

Release 1.1 (flow-13) met every sign-off figure but broke the product's
clock-trunk rule: trunks, from the root to the last buffer or gate ahead of
the registers, route on M6 and M7 only, apart from the via stack at each
pin. The rule check read 5,480 shapes below M6 on 219 trunk nets. This run
finds where the shapes come from, changes the routing of the trunks, and
takes the design through routing, both ECO rounds, fill and sign-off again.

The run continued flow-13's build in its release clone: synthesis,
floorplan, placement, the tree and global routing kept their databases,
since their files did not change (section 4 gives the commits).

2 Where the shapes come from
============================

The rule check (``scripts/check_rules.tcl``) was run on each of flow-13's
routed databases:

================================ ================ =========
Database                         Shapes below M6  Nets
================================ ================ =========
routed (``make route``)          4,738            220
first ECO round                  5,480            219
second ECO round (final)         5,480            219
================================ ================ =========

So the detailed router makes most of them, and the first ECO round, which
routes again the trunk nets whose buffers it moved, added 742. The global
route guides of every trunk net were already on M6 and M7 away from the
pins (``flow/trunk_guides.tcl``, flow-11).

The trunk nets of flow-13's global route were then routed alone, every other
net set aside (``flow/trunk_route.py`` without blockages): the router still
left 4,947 shapes below M6 on 224 nets. Congestion from other nets is thus
not the cause. Read shape by shape, they were short M5 segments with their
V5 cuts (989 M5 segments, 1,024 V5 vias, 254 M4 segments), 1 to 19 um from
the nearest pin of their net, 1,051 of 1,190 segments under 0.5 um long:
the router drops to M5 for the step where a run on M6 changes track, in
place of a step on M7. Why its costs favour M5 there was not traced.

3 The change
============

The route stage and each ECO round now route the trunks before the other
nets, and hold them while the rest is routed
(``flow/trunk_route.py``, ``flow/trunk_release.tcl``):

- The trunk nets without wires are routed alone: the other nets without
  wires are taken off their pins and guides for the session, and nets that
  have wires (in an ECO round) are held as fixed metal. M2 to M5 are
  blocked outside a window of 0.9 um round each pin of the nets being
  routed, so that below M6 the router has only the via stack's room.
- Every trunk net is then held: its wire is copied as special wiring and
  the net made special. The router reads special wiring as fixed metal and
  does not move it, so the trunks stay as routed while the other nets are
  routed around them. The net keeps its own wire, which the router ignores
  while the net is special.
- After detailed routing (the route stage's ``POST_DETAIL_ROUTE_TCL``, and
  the end of ``flow/eco_route.tcl`` in the ECO rounds) the hold ends: the
  special copy goes and the net is ordinary again, so that extraction,
  timing and the views read the trunks as the other nets.
- A second and a third pass route again the trunks that still have shapes
  below M6 away from their pins, with the windows of their own pins only.

The ECO round's routing moved from ``flow/eco.tcl`` into
``flow/eco_route.tcl``, with the trunk passes between them.

3.1 Steps on the way
--------------------

Each step below was a commit; the route stage of this run was taken
through them in turn.

- 3e8de2c, the first trunk pass, with M2 to M5 blocked outside 0.9 um
  windows round the pins of the nets being routed (19.4% of the die open):
  the jogs moved into the windows of other trunks' pins, 3,049 shapes on
  187 nets (1,736 by the pass's own count, which counts a via once where the
  rule check counts its cut and its landing). The pass converged from 1,624
  violations to 0 in 15.6 minutes.
- 2a7ceb6, windows of 0.3 um on M5, which every jog down from M6 crosses,
  and up to three passes: the router kept 36 violations from its fifth to
  its ninth iteration and the pass was stopped; da6dde2 put the M5 windows
  back to 0.9 um. The first pass of the run was then made by ``make`` at
  da6dde2.
- 92323e3: the second pass stopped on its own start check, which took the
  nets held by the first pass for a fault.
- b4ca9e1: the second pass then stopped with signal 11 while the router
  wrote its access points (``dbITerm::setAccessPoint``). With most pins off
  their nets the first pass had written access points for the trunk pins
  only. Each pass now clears the router's pin access data before and after
  routing, which leaves the database as the tree stage does; the router
  finds every pin's access anew in its next run.
- 934b364: the second pass then came out of the router with a held trunk
  net that had lost its wire. The hold now keeps each net's wire as text,
  and the pass, and ``trunk_release.tcl`` after the other nets are routed,
  give it back.

The second and third passes were run by hand at 934b364 on the first
pass's database (``flow_trunks`` in ``mk/flow.mk`` with the pass number),
and the rest of the route stage as ``make`` runs it; the stage record was
then set to the files of 934b364. The first pass at da6dde2 differs from
934b364's only in the access point data that it leaves, which the second
pass clears before routing.

4 Run
=====

============================ ========= ====================================================
Stage                        Time      Result
============================ ========= ====================================================
trunk pass 1 (da6dde2)       about     1,052 trunk nets routed alone, 1,624 violations to
                             940 s     0; 1,736 shapes below M6 away from pins, 187 nets
trunk passes 2 and 3,        3,998 s   187 then 141 nets routed again: 1,558 shapes on 141
detailed route, fill                   nets, then 1,509 on 133; the other nets converged
                                       from 28,378 violations to 0 in 44 minutes
first ECO round              2,542 s   67 trunk nets routed again in one pass; 1,209 shapes
                                       on 124 nets; 621 other nets routed again
second ECO round             1,555 s   no trunk routed again; 179 nets routed again
finish                       303 s     80,907 cells, 59.0% utilization
============================ ========= ====================================================

The rule check read 2,651 shapes below M6 on 133 nets on the routed
database, the same as after the third trunk pass, so the hold kept every
trunk as routed while the other 80,000 nets were routed. After the first
ECO round it read 2,136 shapes on 124 nets (the round takes out the 57
clock buffers that drive nothing and splits and balances a few leaves, and
routes their trunks again), and the second round left them unchanged.

The first ECO round read the routed layout on sign-off's extraction as
-49.9 ps of setup and +2.0 ps of hold (flow-13: -44.4 and +1.0), and +25.4
ps and +1.2 ps after its repairs. Its detailed routing first stopped with
DRT-1231 on the scan-enable pins of two flops: the trunk pass clears the
access points, and the router found none for these two pins next to the
routed nets. The retry, which takes the wires off the nets round the
pins' cells, could not read the pins from the session log, which is not
flushed when the router stops; it now reads a copy of the router's output
(5688968), and the rerun routed 167 nets round the two pins again and
converged to 0 violations. The second round read -23.8 ps and +4.8 ps and
repaired setup by sizing to +6.7 ps.

5 Sign-off
==========

``signoff run --record`` gave SIGNOFF PASS: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge.

=========================== ================= =================
Figure                      flow-13           flow-14
=========================== ================= =================
Setup WNS, func SS          +7.9 ps           +13.8 ps
Setup WNS, func TT / FF     +157 / +209 ps    +149 / +205 ps
Setup WNS, shift SS         +489 ps           +483 ps
Hold WNS, SS / TT / FF      +16.3 / +9.4 /    +16.6 / +10.5 /
                            +0.12 ps          +0.25 ps
Slew misses                 0                 0
Clock-pin slew at TT        44.2 ps           43.5 ps
Sign-off clock skew         72.8 ps           72.6 ps
Sign-off port skew          43.2 ps           41.8 ps
IR drop VDD / VSS           0.84% / 0.76%     0.84% / 0.76%
DRC (judged rules)          0                 0
Router violations           0                 0
Placed cells                80,950            80,907
SLVT share                  10.6%             10.6%
Power                       79.94 mW          79.91 mW
=========================== ================= =================

The worst setup path runs from ``u_tracker.completion_header[2]`` to the
enable of tracker entry 37's clock gate. The worst hold path is again the
port path from ``dt_token_ready`` to ``u_release.out0[24]`` at FF, met by
0.25 ps, which is no margin. DRC had 55,153 markers in the rules that stock
blocks also break and none in the judged rules; LVS traced 81,391 nets with
no open and no short.

6 Project checks
================

========================= ================================================ ======
Check                     Result                                           Status
========================= ================================================ ======
Scan shift                9 chains, 12,364 flops, 2,054 bits, 0 wrong      pass
Rule: padding             0 violations, 2,513 padded cells                 pass
Rule: reserved tracks     0 violations, 19,048 M7 shapes                   pass
Rule: clock trunks        2,136 shapes below M6 on 124 nets                fail
Parasitics of the check   every driver with loads annotated (SS, TT, FF)   pass
Core skew                 72.6 ps SS, 60.1 ps TT, 53.7 ps FF (limit 80)    pass
Port registers            11.0 ps SS, 9.8 ps TT, 10.3 ps FF (limit 25)     pass
Size                      52.0% start, 59.0% final, SLVT 10.6%             pass
Four-state reset run      8 tokens, no unknown control output              pass
Bad cases                 scan, rules, clocks, size, hand-off read-backs   caught
========================= ================================================ ======

The clock-trunk rule stays open, with 61% fewer shapes than in flow-13
(5,480 on 219 nets). What is left are the router's steps through M5 inside
the pin windows of other trunks: after the second pass, all but 4 of the
shapes lay within 0.9 um of a pin of another trunk net. The windows are shared because the blockage is one for all nets of
a pass. Routing the trunks in groups whose pins lie apart, or windows on
M5 cut down to the via stack's own landing, are the next steps; windows of
0.3 um on M5 did not converge (section 3.1).

7 Hand-off
==========

``make handoff`` built every view and every read-back passed: the
abstract against the RTL and the floorplan, the Liberty models at SS, TT
and FF within 3 ps of the block, and the netlist with its SPEF within 1 ps
of sign-off's slack in both modes (setup at SS +13.794 ps in both). It
exits 1 because the rule check fails on the clock trunks, and so does the
post-finish part of ``make signoff``. ``make handoff-check-fails`` caught
every bad input. The rule-check report kept with the views reads:

.. code-block:: text

    FAIL  clock_trunks     2136 violations, shapes off M6 and M7 on 124 nets, first clknet_leaf_27_clk
    PASS  padding          0 violations, 2513 cells of 150 masters keep 1 site each side
    PASS  reserved_tracks  0 violations, 19048 M7 shapes clear of 665 reserved tracks
    RULE CHECK FAILED: 1

The views and their sizes are listed in the integration notes, section 5.

8 What was not run
==================

- ``make signoff`` from an empty build: the stages before routing kept
  flow-13's databases (their files did not change), and the route stage
  was taken through the commits of section 3.1 by hand, as section 3.1
  says. A rebuild from 5688968 makes the first trunk pass with the access
  point clearing of b4ca9e1, which the run's first pass did not have.
