========================================================
flow-19: new outline and RTL from synthesis, release 2.0
========================================================

1 Purpose
=========

Release 2.0 takes two changes that no ECO can carry, so the run starts
from synthesis: the completion checks of the tracker and the metadata
unit (91c7036), and an outline sized on the netlist that placement starts
from (7c53b4e). It is one ``make signoff FLOW_THREADS=14`` from a clean
clone of 6da0964 with an empty build, with nothing run by hand.

2 The changes
=============

- 91c7036: the completion port is registered and judged in the next
  cycle. The tracker and the metadata unit now leave out the request
  loaded into ``l2_req`` at the edge that registers the completion, so a
  completion one cycle ahead of its request is dropped and counted as
  stale. The ``test=stale`` run drives both kinds (9249711) and failed on
  the RTL before the change with eight errors, among them a token offered
  before its fill completed and ``STALE`` one short while the real
  completions were held.
- 7c53b4e: the starting utilization had been the synthesized area over the
  core, taken before the 12,375 flops are swapped for their scan twins,
  which are 0.27 um wider. On the old outline the netlist that placement
  starts from filled 55.4% of the core, not 52%. The tap step now records
  that netlist's area, and the floorplan and size checks compare it with
  the core. The outline check measures the die (1.486 to 1 before, against
  the core's 1.501). The new die is 220.320 by 146.880 um, 3:2 on the
  placement grid, and placement starts at 52.05% (10,938.8 um2 of cells
  with taps, 5,089.6 um2 of macros, 30,793.0 um2 of core).

=============== =================== ===================
Figure          Release 1.4         This run
=============== =================== ===================
Die (um)        212.598 x 143.100   220.320 x 146.880
Die ratio       1.486               1.500
Core (um2)      28,905              30,793
Start util.     55.4% (52.0% read)  52.05%
=============== =================== ===================

3 Stages to global routing
==========================

The stages ran at 14 threads. Timing is in function mode, setup at SS and
hold at FF, from each stage's own report (placement parasitics, then
global-route parasitics with propagated clocks).

============ ======== ======= ============ ============ =========== =======
Stage        Time (s) Cells   Setup SS     Hold SS      Hold FF     Util
============ ======== ======= ============ ============ =========== =======
synthesis    324      \-      \-           \-           \-          \-
floorplan    98       \-      \-           \-           \-          52.05%
placement    678      71,566  +36.2 ps     +12.6 ps     -7.5 ps     51.7%
clock tree   707      80,362  -12.7 ps     +7.8 ps      -11.3 ps    55.6%
global route 726      80,730  +11.3 ps     -36.7 ps     -22.7 ps    55.7%
============ ======== ======= ============ ============ =========== =======

Global routing ended with no overflow (M2 47.5%, M3 45.7%, M4 35.6% of
their resources). The hold misses at global routing are scan shift hops
into scan inputs (worst ``u_release.g_table[3].covered[1]``) and write data
of the tracker's payload memory, which the ECO rounds repair on sign-off's
extraction.

4 Route stage
=============

The first trunk pass routed all 1,421 trunk nets alone and left 3,026
shapes below M6 on 181 nets. Passes 2 to 12 routed the strays again, a
set at a time, and left 41 shapes on 3 nets, all on the release unit's
window clock trees.

===== ========= ========= ================= ==================
Pass  Routed    Pairs in  Left after the    Nets that lost
                conflict  pass (shapes /    their wire
                graph     nets)             (FLW-0948)
===== ========= ========= ================= ==================
1     1,421     \-        3,026 / 181       0
2     111       337       1,655 / 71        1
3     36        180       964 / 40          0
4     19        98        579 / 21          1
5     9         53        409 / 15          2
6     9         31        311 / 11          2
7     6         20        286 / 10          2
8     7         19        165 / 9           3
9     8         12        127 / 9           3
10    9         8         184 / 12          0
11    5         28        91 / 7            0
12    4         10        41 / 3            1
===== ========= ========= ================= ==================

The routed count of a later pass includes the nets that had lost their
wires in the pass before. Against release 1.4's route stage on the old
outline (1,736 shapes on 187 nets after the first pass, 279 on 14 after
the twelfth), the wider core left fewer strays at every pass. Detailed
routing of the other nets around the held trunks ended with 0
violations.

5 ECO rounds and finish
=======================

The first round read the routed layout on sign-off's extraction at
-37.2 ps of setup and +0.2 ps of hold, repaired setup by sizing to
+25.5 ps, gave three endpoints under 10 ps of hold at FF a buffer of their
own and repaired hold to 10 ps: 285 cells new, resized or moved, 621 nets
routed again. Its trunk passes then ran as below.

===== ====== ======================== ==========================
Pass  Routed Left after the pass      Nets that lost their wire
             (shapes / nets)          (FLW-0948)
===== ====== ======================== ==========================
1     29     231 / 8                  0
2     4      195 / 4                  0
3     3      111 / 2                  0
4     1      0 / 0                    1
===== ====== ======================== ==========================

The fourth pass took the wire of ``clknet_0_u_release.g_table[3].gated_clk``
after one rule violation (FLW-0948). The passes stop on the pass's count
of strays on the held trunks, which read 0, so no fifth pass ran, and the
round's detailed routing routed the net with the other nets. The second
round's single pass failed on the same net in the same way. The rule
check on the final layout found 194 shapes below M6 on that net alone.
Commit dacf7ea, after the run, makes the pass report the trunks without a
wire and keeps the passes going until there are none. It is not part of
this run and has not been run in a layout.

The second round read the first round's routed layout at -25.3 ps of
setup and -3.6 ps of hold, repaired setup to +25.2 ps and hold to 10 ps
(17 margin buffers), and routed 137 nets again.

============ ======== ===========================================
Stage        Time (s) Result
============ ======== ===========================================
route        7,934    12 trunk passes, detailed routing 0 violations
ECO round 1  2,361    4 trunk passes, routing 0 violations
ECO round 2  1,454    1 trunk pass, routing 0 violations
finish       336      fill, GDS, final report
============ ======== ===========================================

6 Sign-off
==========

``signoff run --record`` on the final layout gave SIGNOFF FAIL: 27 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. The one failed item is DRC rule V7.M7.EN.1:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1078 s
           fail rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least
           two opposite sides : 11nm' at (184.44, 68.55) in zts, (187.00, 68.55)
           in zts, (189.56, 68.55) in zts and 11 more; stock blocks have none
           note: the deck ran on 69 of the die's 345 windows; --seed draws others

The deck runs on windows cut out of the GDS, and a window holds a supply
via stack (M5 to M8, nine V7 cuts at a pitch of 78 nm under an M7 strip as
wide as the cuts) that its edge crosses only in part. Window 14, for one,
holds 8 of the 9 cuts of the stacks at y 68.5 and 3 of those at y 58.2.
The stacks are alike over the whole die, and every marker lies in a band
of windows that hold them so. The same rule line of the kit's deck, run
flat on the whole final GDS with no windows, gives 0 markers
(``scripts/check_drc_rule.py`` of 945b151, run on this run's GDS); run on
the GDS of windows 14 and 31 it gives 10 markers each, and on windows 12
and 42, which hold the stacks whole, none. The row stands in
``signoff/pending`` with a ``tool:`` reason, and ``make check-drc-rule``
stands in for the rule from 945b151 on. ``signoff run --only drc`` on the
same layout with that row listed reads the same 14 markers as open
(``open: drc``).

================================ ======================================
Figure                           Sign-off
================================ ======================================
Setup WNS func (SS / TT / FF)    +26.6 / +135.1 / +194.5 ps
Setup WNS shift (SS / TT / FF)   +520.4 / +717.4 / +826.2 ps
Hold WNS func and shift          +12.9 / +12.5 / +10.0 ps
Worst setup path                 ``dt_token_ready`` to ``u_release.out1[7]``
Worst hold path (FF)             ``u_tracker.l2_req[27]`` to the scan
                                 input of ``u_tracker.l2_req[50]``
Clock skew / port skew           69.1 / 43.2 ps (SS)
Clock-pin slew (TT)              45.5 ps
Worst slew                       280.4 ps of 320 (SS)
Routing                          0 opens of 81,385 nets, 0 shorts,
                                 0 rule violations
LVS                              pass, 0 opens of 81,387 nets
IR drop                          VDD 0.84% (5.85 mV), VSS 0.79% (5.55 mV)
Power (TT, workload)             81.46 mW
Placed cells                     80,937
Coverage                         99.5% of lines, 99.4% of branches
Mutants                          30 of 30, control 19 of 20 (survivor 90)
================================ ======================================

7 Project checks
================

The checks ran as ``make signoff`` runs them, on the final layout.

================ ==============================================================
Check            Result
================ ==============================================================
Scan shift       9 chains, 12,375 flops, 2,052 bits at ``scan_out``, 0 wrong
Rules            padding 0, reserved tracks 0 (24,853 M7 shapes clear of 689
                 tracks), clock trunks 194 shapes on 1 net (fail)
Clocks           core skew 69.1 / 56.3 / 49.8 ps, port registers within 12.7 /
                 10.6 / 10.1 ps of their mean (SS / TT / FF)
Size             52.05% as placement starts, 55.8% final, SLVT 9.2%
Four-state reset pass
Bad cases        each check failed on its bad case
================ ==============================================================

8 Hand-off
==========

``make handoff`` built every view in 176 s. The abstract, the TT and FF
Liberty views and both netlist read-backs passed; the netlist and SPEF give
sign-off's setup and hold slack exactly (+26.591 and +12.861 ps at SS).
The SS Liberty read-back failed on one arc:

.. code-block:: text

   FAIL  l2_req_valid/setup  model -77.362 ps, block -80.623 ps, +3.261 ps
         (u_tracker.l2_req_valid$_SDFF_PP0_/QN to l2_req_valid)
   LIBERTY READ-BACK SS FAILED: 1 beyond 3.0 ps

The model reads that clock-to-output path 3.3 ps better than the block's
own timing. It stands in ``signoff/pending`` and in the integration notes'
caveats. Every bad input of ``make handoff-check-fails`` was caught.

9 Not run and open
==================

- The clock-trunk rule fails on one net (section 5). The fix, dacf7ea, has
  not been run in a layout.
- The SS Liberty view is 3.3 ps optimistic on one output arc (section 8).
- ``make signoff`` has not been run at the commits after 6da0964, which
  change the trunk passes' stop rule and add ``make check-drc-rule``.
- While the run's records were written, a ``make images`` without
  ``FLOW_THREADS=14`` started to rebuild the flow in the run's build, since
  the thread count is part of each stage's record. It was stopped during
  synthesis, after it had removed the synthesis stage's record; no database,
  netlist or GDS of the run was changed (their dates are those of the run).
  The pictures were drawn by the scripts of ``make images`` directly.
