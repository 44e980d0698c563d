===================================================
flow-08: first full pass of zts to GDS and sign-off
===================================================

1 Purpose
=========

The run took the RTL of commit c1ec103 (48 tracker entries, 12,364 flops)
from synthesis through placement, the clock tree, global and detailed
routing, the ECO round, fill and GDS, and then through the whole sign-off
run in both modes. It started from the flow of commit b4da2e1 and took the
clock tree, ECO and check changes of the commits up to 38e7576 as the
stages reached them, each stage on 8 threads. A stage that changed was run
again from its own start, and the figures below are those of the last run
of each stage.

2 Floorplan and placement
=========================

Run flow-07, on the same RTL, stopped in detailed routing (DRT-0255) on
four pins of ``u_bank3.u_way01`` that the router could not reach. Eleven of
the thirteen macros had their M4 pins between M4 tracks, which the router
reported on every pin (DRT-0419). The macro heights are now chosen so that
each pin centre lies on a track, and the floorplan check fails a macro whose
pins do not (its bad case moves a metadata macro by 12 nm). The placed
database had 72,524 cells at 55.2% utilization, with setup at +38.0 ps at
SS and hold at -5.1 ps at FF on ideal clocks.

3 Clock tree
============

The tree of flow-07 left 1,648 register clock pins over 60 ps of slew at SS
on placement parasitics, worst 125 ps, against sign-off's 60 ps at the
typical corner. Three causes were found and mended in ``clock.tcl`` and
``pre_clock.tcl``.

- The memory clock pins (25 fF each, as much as 50 register pins) hung on
  register leaves. Each now has a BUFx12 of its own beside the pin, fed from
  the net above the chosen leaf, so it stays at the registers' depth.
- The balance buffers were BUFx4 driving whole leaves. They are now BUFx12,
  the tree uses BUFx8 and BUFx12 only, and leaf clusters hold at most 10
  registers within 30 um.
- Small gated and hclk trees were built as one cluster whose registers lay
  up to 35 um apart, which no driver size mends. Leaf drivers with a pin over
  50 ps go up a size, and registers more than 12 um from their leaf driver
  move to a buffer at their centre.

.. code-block:: text

    [INFO FLW-0978] 16 memory clock pins on buffers of their own.
    [INFO FLW-0975] Balance round 1: registers up to 414.2 ps, 206 leaf nets delayed.
    [INFO FLW-0977] Leaf slew round 1: 106 drivers over 50.0 ps, 106 resized.
    [INFO FLW-0979] Leaf split round 1: 77 leaf nets over 50.0 ps, 77 split.
    [INFO FLW-0979] Leaf split round 3: 124 leaf nets over 50.0 ps, 52 split.

On placement parasitics at the typical corner, 3 clock pins stayed over
60 ps. After the tree and its repair, setup was +3.0 ps at SS and hold
-9.8 ps at SS and -24.4 ps at FF. The split buffers add a stage below their
leaf, which later shows as skew (section 6).

4 Routing
=========

Global routing had no overflow, with M2 derated to 0.50 and M3 to 0.35, so
that the detailed router began with fewer markers on M2 than in flow-05
(25,492 against 38,235 in all). Detailed routing converged in nine
iterations and 42 minutes, with a peak of 29 GB.

========== ========== ==========
Iteration  Violations Time
========== ========== ==========
0          25,492     12 min 55 s
1          3,545      13 min 49 s
2          2,233      8 min 36 s
3          48         3 min 46 s
4 to 7     16 to 12   1 min
8          0          1 min 47 s
========== ========== ==========

5 ECO round
===========

Sign-off's timing of the routed database, before the ECO, is given below.

============ ========== ========== ==========
Mode, corner Setup (ns) Hold (ns)  Note
============ ========== ========== ==========
func SS      -0.0533    +0.0224    33 endpoints, clock-gate enables
func TT      +0.1340    +0.0185
func FF      +0.1935    +0.0081
shift SS     +0.5710    +0.0224
shift TT     +0.7354    +0.0185
shift FF     +0.8258    +0.0081
============ ========== ========== ==========

The misses were paths into the enable of tracker clock gates, which the
flow's repair had not seen for two reasons. The flow's extraction gives vias
no resistance, and it read the worst of these paths at +77.4 ps where
sign-off read -53.3 ps. The flow also times with ``scan_en`` free, and the
gates' enable checks apply with it at 0. The sign-off extraction of the same
database, read into the ECO session, gives the sign-off figure to the
picosecond. The ECO round (``flow/eco.tcl``) therefore reads the sign-off
SPEF of each corner, repairs slew and setup with ``scan_en`` at 0, splits
the clock leaves still over 55 ps at SS, repairs hold with ``scan_en`` free
and a 20 ps margin, and routes the changed nets again. Sign-off also found
33 scan-enable pins at 337 ps of slew, over Liberty's 320 ps, which the
round's ``repair_design`` buffers.

The round's own lines follow.

.. code-block:: text

    [INFO FLW-0991] Routed: setup -53.3 ps, hold 8.1 ps.
    [INFO FLW-0979] Leaf split round 1: 2 leaf nets over 55.0 ps, 2 split.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0094] Found 43 endpoints with setup violations.
    [INFO FLW-0994] After setup repair: setup 11.4 ps.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0990] 743 new, resized or moved cells, 1506 nets to route again.

The changed nets routed clean in six iterations (1,564, 62, 21, 1, 1 and 0
markers). Four attempts of the round stopped before this one, on congestion
of the incremental route with the stock derates (GRT-0116), on resized cells
that stayed locked (DPL-0033), on the router's deprecated layer options
(DRT-0509) and on fill cells of one threshold flavour only (DPL-0050). Each
is mended in ``flow/eco.tcl``. The slew repair missed the scan-enable pins,
since the round held ``scan_en`` at 0 and its net then carries no slew.

6 Clock skew
============

The project's skew check (``make check-clocks``) reads the final layout in
function mode at each corner, on the flow's extraction with the platform's
via resistance.

====== ========== ================ ===================================
Corner Core skew  Port registers   Register latency
====== ========== ================ ===================================
SS     110.2 ps   28.6 ps of mean  207.5 to 317.7 ps
FF     66.4 ps    17.7 ps of mean  119.1 to 185.5 ps
====== ========== ================ ===================================

Both figures miss at SS (limits 80 ps and 25 ps). Of the 12,303 clk
registers, 11,718 lie between 200 and 260 ps at SS. The rest are behind the
leaf-split buffers of the tree, which add a stage below their leaf and
reach 318 ps, while the earliest are release-window registers behind their
clock gates. A split buffer fed from the net above its leaf would keep its
registers at the leaf's depth.

7 Sign-off
==========

``signoff run signoff/zts.toml --record`` ran in full on the final
database and GDS of this run, on 7 threads in 21 minutes. Its verdict was
SIGNOFF FAIL, with 23 checks passed, 5 failed (ir, drc, slack, clocks,
electrical) and 6 not applicable (frozen, antenna, rebuilt, levels, faults,
and record, which had no earlier figures). Each miss is a row of
``signoff/pending``. Its timing figures are given below.

============ ========== ======== ==========
Mode, corner Setup (ns) TNS (ns) Hold (ns)
============ ========== ======== ==========
func SS      -0.0030    -0.0030  +0.0362
func TT      +0.1210    0        +0.0203
func FF      +0.1837    0        +0.0060
shift SS     +0.5711    0        +0.0362
shift TT     +0.7354    0        +0.0203
shift FF     +0.8258    0        +0.0060
============ ========== ======== ==========

The other figures of the run are given below.

================================ ===========================================
Figure                           Value
================================ ===========================================
Placed cells                     91,375 (74,739 synthesized, 12,364 flops)
Utilization                      61.1% of the 28,905 um2 core
Router violations                0, with no open or short (check routing)
DRC                              110 M6.W.2 and 15 V7.M7.EN.1 markers in the
                                 66 windows drawn, and 29,799 markers of 15
                                 rules that stock blocks also break
LVS                              Pass, metal and vias traced to cell pins
Power                            79.96 mW (internal 46.9, switching 5.2,
                                 leakage 1.8, macros 65.4 of the total)
IR drop                          2.33% on VDD, 2.35% on VSS (16.5 mV)
Clock pin slew                   83.5 ps at TT on 3 hclk registers
Clock latency, skew, port skew   354 ps, 115 ps, 77.6 ps at SS
Coverage, mutants                Pass (one survivor, mutant 90)
Equivalence, RTL, gate runs      Pass
================================ ===========================================

The project's own checks on the same layout gave the following. The
rule check (``make check-rules``) found no padding or reserved-track
violation, and 4,548 shapes below M6 on 441 clock trunk nets, so global
routing's clock layer range did not keep the trunks on M6 and M7. The size
check gave an SLVT share of 9.3% (8,501 of 91,375 cells) and 61.1% final
utilization. The scan shift simulation of the final netlist shifted a
pattern through all nine chains (12,364 flops) and checked 2,054 bits at
``scan_out`` with none wrong, and failed on the cut chain of its bad case.
Each check also failed on its bad case.

8 Stage times
=============

The stages took the times below on 8 threads.

================ ========
Stage            Time
================ ========
Synthesis        226 s (flow-07, unchanged)
Floorplan        74 s
Placement        439 s
Clock tree       724 s
Global route     657 s
Detailed route   2,813 s, with fill
ECO round        1,731 s, with the sign-off extraction
Finish and GDS   291 s
================ ========
