=====================================================================
flow-16: twelve set-at-a-time trunk passes, stopped in detailed route
=====================================================================

1 Purpose
=========

Release 1.3 (flow-15) left 328 shapes of 26 clock trunk nets below M6,
because the hold's release dropped the trunks' guides and the first ECO
round could not route those strays again. This run rebuilt the route stage
and everything after it from 6bd81a3, which has the guide fix (b668cc6)
and the route stage's twelve set-at-a-time trunk passes (c84479e), to see
what they leave.

It continued flow-15's build in its release clone: synthesis, floorplan,
placement, the tree and global routing kept their databases, since their
files did not change.

2 Trunk passes
==============

``make finish`` at 6bd81a3 ran the route stage's twelve passes. The first
pass gave the same result as flow-15's (1,736 shapes below M6 away from the
pins on 187 nets, 41,462 held shapes). Each later pass routed again a set
of strays none of which had a stray shape in another chosen net's room
(its 0.9 um pin windows and its M5 footprints):

===== ============ =============== ====================== =====================
Pass  Chosen       Pairs in the    Left after the pass    Nets that lost their
                   conflict graph  (shapes / nets)        wire (FLW-0948)
===== ============ =============== ====================== =====================
1     1,052 (all)  \-              1,736 / 187            0
2     79 of 187    1,787           1,337 / 111            0
3     32 of 111    1,426           1,079 / 82             0
4     17 of 82     1,189           983 / 67               1
5     11 of 67     1,034           900 / 59               0
6     7 of 59      952             767 / 53               0
7     7 of 53      836             711 / 48               0
8     7 of 48      735             679 / 44               0
9     5 of 44      637             648 / 42               0
10    4 of 42      593             619 / 38               1
11    5 of 38      506             610 / 37               0
12    4 of 37      495             555 / 33               0
===== ============ =============== ====================== =====================

(The passes count a via once.) The chosen nets came out clean almost
every time (76 of 79 in the second pass), but the sets shrank from the
third pass on, since the strays left lay in each other's rooms. The
twelve passes took from 16:56 to 18:01 on the clock, the first about 17
minutes, with a trial of section 3 running beside them from 17:35.

All 33 nets left after the twelfth pass are trees of the release unit's
windows (``clknet_0_`` and ``clknet_2_*_0_`` of
``u_release.g_window[*].gated_clk``). The unit has 32 windows of 80
registers, each behind its own clock gate with a tree of about 13 nets
(412 trunk nets in all), and each window's registers spread over most of
the unit's area: window 0 from x = 17.4 to 132.5 um and y = 84.5 to
119.1 um, window 4 from 12.7 to 125.5 and 77.0 to 118.3, and so on. So 32
trees of the same span overlap, and their pins interleave, in about
120 um by 50 um. That is why the strays' rooms overlap and why no
grouping of passes takes them all.

3 Trial: footprints on every layer
==================================

The pin windows of the second and later passes stay 0.9 um on M2 to M4,
and those of neighbouring pins join into open regions, through which a
net can run on M4 from its own footprint into other nets' windows. Two
ways to narrow the rooms were judged on flow-15's first-pass database
(the same as this run's), by the set that the second pass chooses:

- The rooms that choose the set cut to the M5 openings (footprints and
  0.5 um at bare pins), the pass unchanged: 122 of 187 chosen (349 pairs);
  the pass left 1,110 shapes on 89 nets, 24 of the 122 straying again.
- Every layer, M2 to M5, opened only at the net's own metal of that layer
  within reach of its pins in the pass before, 100 nm round it, and
  0.5 um at pins with no M5 metal, the rooms the same openings: 116 of 187
  chosen (525 pairs); the pass left 1,026 shapes on 79 nets, 8 of the 116
  straying again.

The second became 2a03a00 and run flow-17 (flow-17.rst).

4 How the run ended
===================

Detailed routing of the route stage started at 18:01 and was killed by
the kernel's out-of-memory handler 16 minutes in (signal 9, 27.3 GB
resident), when flow-17's first trunk pass had started beside it on the
same machine. The run was not taken further: flow-17 carries the same
stages with the later passes of section 3. Its third-pass to twelfth-pass
figures above stand; nothing after the twelfth pass was made.
