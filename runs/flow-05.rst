==================================================
flow-05: balanced clock tree and first routed zts
==================================================

1 Purpose
=========

The run took a copy of the working tree's RTL (TRACKER_ENTRIES at 64,
13,109 flops), frozen in the build folder for the whole run, through the
balanced clock tree, global and detailed routing, fill and GDS.

2 Clock tree
============

The balance step in clock.tcl found 323 port registers and delayed leaf
nets in three rounds against the latest register of the first round:

.. code-block:: text

    [INFO FLW-0976] 323 port registers on the rast_, dt_ and l2_ paths.
    [INFO FLW-0975] Balance round 1: registers up to 415.2 ps, 967 leaf nets delayed.
    [INFO FLW-0975] Balance round 2: registers up to 415.2 ps, 33 leaf nets delayed.
    [INFO FLW-0975] Balance round 3: registers up to 415.2 ps, 5 leaf nets delayed.

A first version of the step measured each round against the latest
register of that round. It chased its own buffers (967 and then 942 leaf
nets, with the latest register moving from 415 to 438 ps) and was stopped.
On placement parasitics the clk registers then lay between 188 and 234 ps
at the fast corner, midway between early and late arrival, and the port
registers between 210 and 229 ps.

The port registers sit at the late end of the spread, so inputs with a
minimum delay of 0 against the mean arrival need up to 60 ps of data path
at the fast corner. Hold repair after the tree stopped at -26 ps on the L2
completion inputs (RSZ-0064), and repair at global route closed them.

3 Global route
==============

The first global route of this run kept its overflow through six rounds of
30 extra iterations, each round dropping the tree's double-spacing rule
from ten gated-clock trunks of the release window (GRT-0273), and was
stopped after 40 minutes. With the rule taken off every clock net and the
M6 and M7 derate lowered from 0.25 to 0.10 in route.tcl, global routing took
41 s:

.. code-block:: text

    [INFO FLW-0980] Took the non-default rule off 477 clock nets.
    M6              657342        102339           15.57%             0 /  0 /  0
    M7              584942         11122            1.90%             0 /  0 /  0
    Total          4276357       1144246           26.76%             0 /  0 /  0

Repair at global route inserted 1,178 hold buffers and ended with every
hold endpoint at the 20 ps margin in the flow's own view.

4 Detailed route
================

Detailed routing started at 09:10 on 8 threads. It was stopped at 10:12,
during its fifth iteration, because its RTL (64 tracker entries) had been
replaced by then and the machine was needed for the next RTL. Its violations
fell as follows.

========== ==========
Iteration  Violations
========== ==========
0          38,235
1          10,497
2          9,436
3          5,088
4          4,925 (at 70% of the iteration, when stopped)
========== ==========

The violations fall by about a third an iteration after the first, at about
ten minutes an iteration and 30 GB. The next run, on the current RTL, is
judged again at global route before it is routed.

5 Stage times
=============

The stages took the times below on 8 threads.

================ ======== ============
Stage            Time     Peak memory
================ ======== ============
Synthesis        190 s    \-
Floorplan        59 s     1.2 GB
Placement        409 s    1.5 GB
Clock tree       407 s    2.0 GB
Global route     1,571 s  3.1 GB
================ ======== ============

Of the global-route stage, repair took most of the time: setup repair of
220 endpoints and hold repair of 3,622 endpoints, against 41 s of routing.

6 Not checked
=============

Fill, GDS, the final report, the rule check, the clock check, the size
check, the scan shift simulation of the final netlist and the sign-off run
were not run, since detailed routing did not end. The rule check, the clock check and the
scan shift simulation have been run only on earlier databases and on the
netlist of a placed test database, so their trunk-layer and skew items
have not yet judged a routed tree.
