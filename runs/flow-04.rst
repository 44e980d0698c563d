==================================================
flow-04: first clock tree and global route of zts
==================================================

1 Purpose
=========

The run took the RTL of the working tree, with the hazard unit's shortened
paths and TRACKER_ENTRIES at 64, through scan stitching, the clock tree and
global routing. It was stopped at global route to judge the tree before
detailed routing.

2 Scan and placement
====================

The stitch script built nine chains after global placement, with the
synchronizer flops at the head of chain 0 (clk) and chain 8 (hclk):

.. code-block:: text

    [INFO FLW-0963] Scan chain 0:  1628 flops, u_csr.u_sync_control_request.first_stage$_DFF_P_ to ...
    [INFO FLW-0963] Scan chain 8:    74 flops, u_csr.u_sync_control_acknowledge.first_stage$_DFF_P_ to ...
    [INFO FLW-0965] Stitched 13098 scan flops into 9 chains.

Placed timing met the clock for the first time, with a slow-corner WNS of
+37.4 ps on ideal clocks.

3 Clock tree
============

The tree builder put the 232 clock gates on a tree of their own ("Clock net
clk for macros has 232 sinks") and the 4,640 ungated registers on another,
and built a small tree below each gate. The gated registers, 8,384 of the
13,037 clk sinks, therefore came out early. The clock latencies at the slow
corner on placement parasitics, midway between early and late arrival, are
given below.

============================ ====== ================= =================
Sinks                        Count  Earliest (ps)     Latest (ps)
============================ ====== ================= =================
Registers behind a gate      8,384  264.1             383.3
Ungated registers            4,640  323.7             379.9
Memory clock pins            13     351.4             390.3
============================ ====== ================= =================

The spread of 126 ps misses the specification's 80 ps. The memory clock
pins, hung on the nearest leaf of the register tree, sit at the late end of
the spread, as intended. The fix in flow-05 adds a balance step to
clock.tcl ahead of repair: every leaf net whose earliest register is more
than 55 ps ahead of the latest register gets a BUFx4, over up to five
rounds, and leaf nets that hold port registers take a 20 ps window. Run
alone on this tree, the step brought the late arrivals into 359 to 414 ps.

4 Global route
==============

Global routing ended without overflow after its extra iterations, with the
trunks on M6 and M7:

.. code-block:: text

    M6              514526         76545           14.88%             0 /  0 /  0
    M7              494452         14077            2.85%             0 /  0 /  0
    Total          4086344       1240632           30.36%             0 /  0 /  0

Hold repair after the tree inserted 13,592 buffers, most of them on the
short paths from each flop's QN to the next flop's SI, so the cell count
rose from 78,330 placed to 95,975 at global route (60.3 % utilization).

5 Stage times
=============

The stages took the times below on 8 threads, with the peak memory of the
largest step.

================ ======== ============
Stage            Time     Peak memory
================ ======== ============
Synthesis        191 s    \-
Floorplan        58 s     1.2 GB
Placement        458 s    1.5 GB
Clock tree       424 s    1.9 GB
Global route     1,076 s  3.2 GB
================ ======== ============

6 Not checked
=============

The run was not routed in detail, so the rule check, the clock check on
extracted parasitics and the scan shift simulation of its netlist were not
run. The global-route timing report of this run read the route guides,
which gave a fast-corner hold WNS of -20.8 ps against the flow's own +11.2
ps, so that figure is not used.
