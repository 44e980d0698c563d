=================================================================
flow-17: trunk passes on every layer's own footprint (in progress)
=================================================================

1 Purpose
=========

Run flow-16 (flow-16.rst) showed that the route stage's set-at-a-time
trunk passes leave their strays in each other's rooms, and that a pass
whose rooms on M2 to M4 are cut to each net's own stack metal chooses
larger sets and leaves fewer strays. This run takes that change (2a03a00)
through the route stage and the stages after it, from flow-15's build in
a clone of its own: synthesis, floorplan, placement, the tree and global
routing kept their databases, since their files did not change.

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

4 Trial: the release window's clock gates cloned by location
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
