=================================================================
flow-15: trunk passes on the last pass's via stacks, release 1.3
=================================================================

1 Purpose
=========

Release 1.2 (flow-14) met every sign-off figure and every project check
but the product's clock-trunk rule: 2,136 shapes of 124 trunk nets lay
below M6 away from their pins. Its hold at FF was met by 0.25 ps on one
port path. This run finds why the second and third trunk passes left the
strays, changes those passes, corrects the port reference that the ECO
rounds time against, and takes the design through routing, both ECO
rounds, fill and sign-off again.

The run continued flow-14's build in its release clone: synthesis,
floorplan, placement, the tree and global routing kept their databases,
since their files did not change.

2 Why the later passes left the strays
======================================

The first trunk pass opens M2 to M5 in a window of 0.9 um round every pin
of the nets it routes. Every shape that flow-14's second and third passes
left below M6 lay inside the window of another net routed in the same
pass (each stray read against every window on the passes' databases:
1,558 shapes after the second pass and 1,509 after the third, all but
four of them). The blockage is one for all nets of a pass,
so a window serves every net that passes over it.

Three ways to keep a net out of other nets' windows were measured on
flow-14's databases before the footprints of section 3.1 were chosen:

- The router's own layer range, M6 to M7, for the trunk pass alone
  (``set_routing_layers -signal M6-M7``; the pass routes nothing else).
  The router found no path from the pins on M1 to M6 (DRT-0255 on the
  first nets) and the pass was stopped.
- V5, the cut that every step from M6 down to M5 takes twice, blocked
  outside a window round each pin as well. At 0.3 um the router stayed at
  22 violations from its fifth to its eleventh iteration and was stopped.
  At 0.5 um the pass converged and left 1,395 shapes on 164 nets against
  1,736 on 187: the strays' V5 cuts lay spread evenly from 0 to 0.5 um of
  other nets' pins.
- Passes over groups of nets whose windows the others don't cross. The
  pairs (stray, owner of the window it lies in) after flow-14's second
  pass joined 143 nets by 1,971 edges, and a greedy colouring needed 15
  groups: 15 passes at the 10 minutes that passes of 141 to 187 nets had
  taken. This was set aside at first, and taken up later (c84479e, section
  3.1) once a pass of 15 nets was seen to take 3.8 minutes.

3 The change
============

3.1 Trunk passes
----------------

Each step below was a commit; the run's route stage took the first three.

- 07f917e: a net that a later pass routes again because it strayed keeps
  M5 open only round its own M5 metal within reach of its pins (1.0 um)
  in the pass before, 100 nm about it: the room its via stacks took. M2 to
  M4 open the same footprint besides the pin windows. A net that a pass
  leaves with violations loses its wire (FLW-0948) instead of stopping the
  stage; the next pass, or the main routing after the last, routes it.
  On the 164 strays of the 0.5 um V5 trial, such a pass converged and
  left 982 shapes on 93 nets.
- ab43917: the footprint loop had reused the name of the held-shape
  count, and the run's first pass stopped after routing; its 17 minutes
  were run again.
- f75d1ac: of the 242 stray V5 cuts left by 07f917e's pass, 175 lay in
  other nets' 0.9 um M5 windows at pins without stack metal, or in
  footprints taken from whole M5 runs that only started at a pin. Each
  footprint box is now cut to the reach of its pin, and a pin without
  stack metal opens 0.5 um of M5. The run's second and third passes used
  this: 1,736 shapes on 187 nets after the first pass, 810 on 75 after
  the second, 772 on 62 after the third.
- c84479e: the third pass thus gained little. Its strays, read against the
  room of the other nets of the pass (pin windows and footprints), still
  lay in it: 858 such pairs among the 62 nets. A later pass now routes
  only a set of strays none of which has a stray shape in the room of
  another of the set, chosen greedily from the fewest conflicts; the rest
  keep their wires for the next pass. On the third pass's database such a
  pass routed 15 of the 62 in 3.8 minutes and 11 came out clean (701
  shapes on 51 nets). The route stage makes up to 12 passes and stops
  once no trunk strays.
- 25fb0b3: a trunk pass of an ECO round holds every other routed net as
  fixed metal and took about 9 minutes in flow-14, so the first ECO round
  makes up to six passes and the second one.

Two more trials on the second pass's database were stopped or dropped:
footprints 40 nm about the stack metal in place of 100 (the router went
from 1,307 to 1,197 violations in three iterations and was stopped), and
V5 open only at the net's own V5 cuts of the pass before, 60 nm about
them (722 shapes on 58 nets against 772 on 62).

3.2 Port reference in the ECO rounds (1b85911)
----------------------------------------------

The port budgets take as reference the register nearest the mean clock
arrival at the time the constraints are read (``at_mean_arrival``). The
ECO rounds read the constraints before the extraction, so the reference
was chosen on arrivals without wires: for ``dt_token_ready`` a register
clocked 193.3 ps after the edge at FF, where sign-off, which reads the
extraction first, chose one at 187.1 ps. The second round of flow-14 thus
read 6.4 ps of hold on the path that sign-off read at 0.25 ps. The rounds
now read the constraints after the extraction.

3.3 Hold margin at the endpoints (1b85911)
------------------------------------------

With the reference corrected, the second round read the
``dt_token_ready`` path at -0.4 ps, and repair_timing mended it with an
HB4xp67 that took setup to -1.7 ps. Each round now first gives endpoints
under 10 ps of hold at FF, where setup at SS has 40 ps, a BUFx2 of their
own ahead of the pin (about 13 ps at FF and 30 ps at SS): on port paths in
the first round, on every path in the second. Tried on flow-14's
databases, the second round kept setup at +6.7 ps and read 9.1 ps of
hold at worst (28 buffers); the first round read setup +13.9 ps after its
hold repair (+25.4 before; repair_timing buffered the shared input net of
the ``dt_token_ready`` paths) and hold +4.3 ps.

4 Run
=====

============================ ========= ====================================================
Stage                        Time      Result
============================ ========= ====================================================
trunk pass 1 (ab43917)       about     1,052 trunk nets routed alone, 1,624 violations to
                             960 s     0; 1,736 shapes below M6 away from pins, 187 nets
                                       (the same as flow-14's first pass)
trunk passes 2 and 3         4,514 s   187 then 75 nets routed again: 810 shapes on 75
(f75d1ac), detailed route,             nets, then 772 on 62; the other nets went from
fill                                   28,398 violations to 1 in 5 iterations, and the one
                                       stayed to the 64th (section 4.1)
first ECO round              3,873 s   66 trunk nets routed in pass 1 (550 shapes on 58
                                       nets by the pass's count), then 12, 8, 6, 4 and 4
                                       strays in passes 2 to 6 (172 shapes on 26 nets);
                                       599 other nets routed again, one retry after
                                       DRT-1231 on 2 pins, 0 violations
second ECO round             1,483 s   no trunk routed again; 168 nets routed again, 0
                                       violations
finish                       342 s     80,940 cells, 59.0% utilization
============================ ========= ====================================================

(The passes count a via once; the rule check counts its cut and its
landings, so its figures are about twice the passes'.)

The route stage's first pass ran by ``make route`` at ab43917, its second
and third passes and the rest of the stage by hand at f75d1ac as
``mk/flow.mk`` runs them; the stage record was then set to the files of
25fb0b3, whose trunk passes after the first (c84479e) the stage did not
have. ``make finish`` at 25fb0b3 then kept the route stage and ran both ECO
rounds and the finish. The rule check read 1,446 shapes below M6 on 62
nets on the routed database (2,651 on 133 in flow-14), 328 on 26 after
the first ECO round, and the same on the final layout.

The first ECO round's passes stopped short of zero for a reason found in
this run: the hold's release after detailed routing drops each trunk's
guides, and a pass routes again only strays that have guides. Of the 58
strays after the round's first pass, 23 had none (only the trunks that the
round's own global route touched had new ones), and the sixth pass had
six strays with guides left to choose from. The release now gives the
guides back (b668cc6), which this run did not have.

4.1 The router violation left by the route stage
------------------------------------------------

Detailed routing ended with one short on M2 at (59.54, 96.77) um, between
the held trunk ``clknet_0_u_release.g_window[17].gated_clk`` and the
signal net ``net10143``. The trunk's via stack had been routed while
``net10143`` was off its pins, and the router could not move the held
trunk. In the first ECO round ``net10143`` was routed again and left the
trunk's M2 (the trunk's shape there is unchanged in the round's database),
and the round's routing ended with no violation. A route stage that ends
with a violation against a held trunk is not stopped by the flow; the ECO
round is what mended it here.

5 Sign-off
==========

``signoff run --record`` on the final layout gave SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge.

=========================== ================= =================
Figure                      flow-14           flow-15
=========================== ================= =================
Setup WNS, func SS          +13.8 ps          +15.8 ps
Setup WNS, func TT / FF     +149 / +205 ps    +134 / +194 ps
Setup WNS, shift SS         +483 ps           +483 ps
Hold WNS, SS / TT / FF      +16.6 / +10.5 /   +15.9 / +14.0 /
                            +0.25 ps          +9.6 ps
Slew misses                 0                 0
Clock-pin slew at TT        43.5 ps           44.7 ps
Sign-off clock skew         72.6 ps           72.4 ps
Sign-off port skew          41.8 ps           42.0 ps
IR drop VDD / VSS           0.84% / 0.76%     0.84% / 0.76%
DRC (judged rules)          0                 0
Router violations           0                 0
Placed cells                80,907            80,940
SLVT share                  10.6%             10.6%
Power                       79.91 mW          79.91 mW
=========================== ================= =================

The worst setup path runs from ``u_tracker.completion_header[2]`` to the
enable of tracker entry 29's clock gate. The worst hold path is now the
port path from ``dt_token_ready`` to ``u_release.out1[10]`` at FF, +9.6 ps
(+0.25 ps on ``u_release.out0[24]`` in flow-14): the second ECO round's
margin buffers and the corrected port reference. DRC had 55,040 markers in
the rules that stock blocks also break and none in the judged rules; LVS
passed.

6 Project checks
================

========================= ================================================ ======
Check                     Result                                           Status
========================= ================================================ ======
Scan shift                9 chains, 12,364 flops, 2,054 bits, 0 wrong      pass
Rule: padding             0 violations, 2,513 padded cells                 pass
Rule: reserved tracks     0 violations, 20,537 M7 shapes                   pass
Rule: clock trunks        328 shapes below M6 on 26 nets                   fail
Parasitics of the check   every driver with loads annotated (SS, TT, FF)   pass
Core skew                 72.4 ps SS, 60.3 ps TT, 54.4 ps FF (limit 80)    pass
Port registers            11.1 ps SS, 10.0 ps TT, 10.6 ps FF (limit 25)    pass
Size                      52.0% start, 59.0% final, SLVT 10.6%             pass
========================= ================================================ ======

The clock-trunk rule stays open, with 85% fewer shapes than in flow-14.
What is left are strays that the first ECO round could not route again
for want of guides (section 4). A rebuild from b668cc6 keeps the guides
through the release, so that its passes can take every stray; that rebuild
was not run.

Four-state reset run: pass. Every bad case was caught (scan, rules,
clocks, size, and the hand-off read-backs).

7 Hand-off
==========

``make handoff`` built every view and every read-back passed: the
abstract against the RTL and the floorplan, the Liberty models at SS, TT
and FF within 3 ps of the block, and the netlist with its SPEF within 1 ps
of sign-off's slack in both modes. It exits 1 because the rule check fails
on the clock trunks, and so does the post-finish part of ``make signoff``.
``make handoff-check-fails`` caught every bad input. The rule-check report
kept with the views reads:

.. code-block:: text

    FAIL  clock_trunks     328 violations, shapes off M6 and M7 on 26 nets, first clknet_0_u_release.g_window\[13\].gated_clk
    PASS  padding          0 violations, 2513 cells of 150 masters keep 1 site each side
    PASS  reserved_tracks  0 violations, 20537 M7 shapes clear of 665 reserved tracks
    RULE CHECK FAILED: 1

The views and their sizes are listed in the integration notes, section 5.

8 What was not run
==================

- ``make signoff`` from an empty build: the stages before routing kept
  flow-14's databases (their files did not change). The route stage's
  first trunk pass ran by ``make`` at ab43917, its second and third passes
  and the rest of the stage by hand at f75d1ac, and its record was set to
  the files of 25fb0b3 (section 4); ``make finish`` at 25fb0b3 ran the ECO
  rounds and the finish, and the checks, the reset run, ``signoff run
  --record`` and ``make handoff`` ran as ``make signoff`` runs them, the
  first three side by side.
- A rebuild from c84479e or later makes up to 12 trunk passes in the route
  stage, and one from b668cc6 keeps the trunks' guides through the
  release; neither was run, so what they leave of the clock-trunk rule is
  not known.
- The trials of sections 2 and 3 were judged on copies of the databases
  named there and are not part of the release.
