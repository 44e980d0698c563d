=============================================
flow-01: first synthesis and placement of zts
=============================================

1 Purpose
=========

The run is the first synthesis of the complete RTL, with TRACKER_ENTRIES at
64, taken through global and detailed placement with the scan flops swapped
in. It fixes the core outline and gives the cell and flop counts from which
TRACKER_ENTRIES is chosen.

2 Size
======

The synthesis figures are given in the table below, beside the plan's
estimate.

=========================== ============= ============= ================
Figure                      flow-01       flow-02       Plan
=========================== ============= ============= ================
Synthesized cells           79,487        78,596        45,000 to 49,000
Flops                       13,146        13,146        about 12,000
Buffers, inverters and ties 12,684        \-            \-
Cell area (um2)             10,719        10,599        about 7,000
SLVT cells                  15.8 %        16.7 %        at most 25 %
Placed cells                80,829        79,720        \-
Core (um)                   213.6 x 142.3 212.8 x 141.8 187 x 125
=========================== ============= ============= ================

The flops fall by unit as follows in flow-01: release 4,674, tracker 3,202,
hazard 1,311, each tag bank 646 to 707, metadata 498, control 340, ingress
301, split 75 and crossbar 34. Synthesis is about 60% over the planned cell
count and 50% over the planned cell area, so the core grew to 213.6 by
142.3 um at the 52% starting utilization. Even at 48 entries the tracker
would not bring the block near the planned size, since the release unit
holds more flops than the tracker. The planned size is therefore the figure
to correct, with TRACKER_ENTRIES kept at 64.

3 Timing
========

Placed timing misses the goal of -57 ps. The tool's summary reads::

    wns          -130.5 ps
    tns          -180419.3 ps
    hold_wns     12.9 ps

The failing endpoints of flow-02, grouped by the units at the two ends of
the path, are listed below with the worst slack of each group.

============================ ========= ========== =========================================================
Start to end                 Endpoints WNS (ps)   Worst path
============================ ========= ========== =========================================================
hazard to hazard             800       -119.6     ``state[2]`` to ``wb_superseded[4]``
hazard to tracker            1,121     -94.0      ``state[2]`` to ``g_entry[17].outstanding[2]``
hazard to ingress            124       -80.7      ``read_tile[12]`` to ``filter_line[42]``
hazard to metadata           153       -73.9      ``read_tile[12]`` to the metadata macro address
metadata to hazard           156       -72.2      ``request_pointer[1]`` to ``queue_victim_wb[0][0]``
bank 1 to hazard             46        -67.1      ``e5_tile[4]`` to ``victim_dirty[1]``
bank 0 to hazard             31        -52.2      ``e5_tile[3]`` to ``victim_dirty[2]``
tracker to release           86        -21.1      ``completion_header[3]`` to ``g_window[19].pending[0]``
============================ ========= ========== =========================================================

The worst path runs from the hazard unit's state register through 27 cells,
among them an AND5 that fans out to 24 loads and an OR5, into the write-back
queue's superseded bits. The logic alone takes about 1,100 ps against the
800 ps stage budget, so the fix is in the RTL: the decode of the hazard
state and the write-back queue match need a register between them, and the
tracker's outstanding counters should not depend on the same decode in the
same cycle. Placement and repair cannot recover a path of that depth.

The RTL that flow-03 read (79,317 cells, 13,146 flops) shortened these
paths, and placed timing improved to a WNS of -70.4 ps and a TNS of
-22,569 ps. Its worst groups are hazard to hazard (391 endpoints, -70.4 ps,
again from ``state[2]`` to ``wb_superseded``), hazard to metadata (31,
-62.3 ps, ``read_tile[31]`` to the macro address), hazard to ingress (122,
-59.0 ps) and hazard to tracker (686, -53.1 ps). The goal of -57 ps is still
missed by 13 ps, in the hazard unit alone. The whole of ``make ci-flow``
took 13.5 minutes for flow-03.

4 Floorplan and checks
======================

The floorplan check passed every item on the placed database (bands,
orientations, halos, rows, pin sides, 681 reserved M7 tracks, supplies,
padding on 3,267 cells and 13,146 scan flops), and ``signoff run --early``
gave SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions
passed. The reset inputs ``rst_n`` and ``hresetn`` are timed by their
``set_max_delay`` alone, as the early run notes.

5 Stage times
=============

The stages took the times below on 8 threads.

=============== ========== =======
Stage           flow-01    flow-02
=============== ========== =======
Synthesis       337 s      274 s
Floorplan       41 s       43 s
Placement       358 s      457 s
Early sign-off  about 90 s \-
Floorplan check 5 s        5 s
=============== ========== =======

6 Not checked
=============

The run stops at detailed placement. Clock tree, routing, DRC, static IR
drop and the shift mode's timing were not run. The M5 to M8 via stacks were
not checked against the kit's cut spacing rules.
