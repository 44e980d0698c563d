=================================================
flow-09 and flow-10: closure trials on flow-08
=================================================

1 Purpose
=========

The misses of the first full pass (run flow-08) were read from its
databases and traced to the stage that made each one. Run flow-09 placed
the design with the bank columns swapped, and run flow-10 took the new
outline, pin sides, leaf splitting, balance order and hold settings through
the clock tree. Both ran on 8 threads from the RTL of c1ec103, in a second
work tree on top of commit e8c0a13 with the changes that were then
committed as 2f62299 to 224b305. The grid and trunk analyses below were run
on copies of flow-08's databases in scratch sessions.

2 Clock trunks below M6
=======================

The rule check counted 4,548 shapes of trunk nets below M6 on flow-08's
final database. 1,428 of them were V6 cuts, which join the two trunk layers
and belong to a trunk on M6 and M7, so the check now counts them as trunk
metal. The other 3,120 shapes, on 221 nets, were the same on the routed and
the final database, so the ECO round did not make them.

============ ====== ====== ====== ====== ====== ====== ====== ======
Layer        M2     V2     M3     V3     M4     V4     M5     V5
============ ====== ====== ====== ====== ====== ====== ====== ======
Shapes       17     12     140    84     632    373    1,334  528
============ ====== ====== ====== ====== ====== ====== ====== ======

The guides of global routing already held them. A plain ``global_route`` on
flow-08's tree database, with the clock range set to M6 and M7, left long
guides below M6 on 219 of the 1,014 trunk nets, for example a 45 um run of
M5 on ``delaynet_10_clk``, which drives nine leaf buffers only. The detailed
router follows its guides, so the fix is made on the guides:
``route_post.tcl`` moves every trunk guide below M6 outside a pin's gcell to
M6 (runs along x) or M7 (runs along y), and keeps a full stack from M1 to
M7 in each pin's gcell. On flow-08's global route it moved 5,741 guides on
662 nets, and a union of the guide boxes showed every one of the 1,014
trunk nets still connected. The ECO round applies the same step to the
trunk nets that it routes again.

3 Hold buffers at the clock tree
================================

The tree stage of flow-08 added 17,264 cells, 14,500 of them hold buffers
(BUFx2). Each buffer was classed by the pins that its chain reaches.

============================ ========
Loads of the buffer chain    Buffers
============================ ========
Scan input (SI) only         13,575
SI and logic                 183
Logic                        510
Flop data input (D)          164
Memory input                 67
Scan enable and logic        1
============================ ========

With all of them removed from flow-08's tree database, hold was -83.9 ps at
FF on 9,870 endpoints. Repaired again at a 20 ps margin with BUFx2 only,
14,427 buffers left -24.4 ps. With the RVT hold buffers (HB1xp67 to
HB4xp67), which the platform's ``*xp*`` pattern bars, 9,803 cells (9,783
HB4xp67) closed hold to +1.9 ps with setup at +0.8 ps. The tree stage now
allows those cells and repairs at a 10 ps margin, since the ECO round
repairs hold again on sign-off's extraction with 20 ps.

============================ ============= ==========
Tree stage                   flow-08       flow-10
============================ ============= ==========
Hold buffers                 14,500        5,432
on scan hops                 13,575        5,228
Cells after the stage        89,788        82,324
Utilization after the stage  60.6%         60.2%
Setup at SS                  +3.0 ps       -8.2 ps
Hold at FF                   -24.4 ps      -0.6 ps
============================ ============= ==========

The chain order itself was not changed: chains are stitched by location
before the tree exists, so neighbours on a chain can sit on leaves far
apart in arrival.

4 Bank columns
==============

In flow-08's placement the flops of banks 0 and 1 sat far east of their
west-column macros. By groups, the 512 dirty flops of each bank sit between
the release unit (retire notices) and the hazard unit (victim choice),
while the tag-word flops follow their macros.

=============== ========================= ========================= ==========================
Bank            Dirty flops (x, y um)     Tag words (x, y um)       Macros
=============== ========================= ========================= ==========================
0               116, 98                   65, 54                    west column, x = 40.4
1               175, 110                  65, 75                    west column
2               87, 82                    131, 51                   east column, x = 139.5
3               175, 87                   131, 82                   east column
=============== ========================= ========================= ==========================

The placer pairs banks 1 and 3 in the east and banks 0 and 2 in the centre,
so run flow-09 swapped the columns (banks 0 and 2 west, 1 and 3 east) and
compared the worst slack from each bank's registers at placement, on
placement parasitics with ideal clocks.

============ ============ ============ ============ ============ ============ ============
Slack (ps)   0 to hazard  0 to tracker 1 to hazard  1 to tracker 2 to hazard  3 to tracker
============ ============ ============ ============ ============ ============ ============
flow-08      167.5        152.8        157.7        177.4        189.8        324.2
flow-09      139.2        117.5        138.0        107.1        152.0        390.1
============ ============ ============ ============ ============ ============ ============

The swap moved the bank centroids of banks 0, 1 and 3 nearer their macros
(bank 0 from x = 104 to 76, bank 1 from 150 to 161 beside its new column)
but bank 2 stayed in the centre, and every bank path to the hazard unit and
the tracker lost 19 to 70 ps except bank 3's. The columns stay as they were.
Each bank's paths still had more than 100 ps at placement, and flow-08's
one miss came after the tree and the ECO round's routing, so it is closed
there (section 6).

5 Clock tree trial
==================

Run flow-10 placed the design in the fixed outline with ``hclk`` and
``hresetn`` on the north edge (+52.8 ps at SS, -8.9 ps of hold at FF, ideal
clocks) and built the tree. The first try stopped in the leaf split, which
looked its new buffer up by name while ``insert_buffer`` makes names unique;
the buffer is now found as the driver of the moved registers. On the second
try the leaf split made 254 buffers fed from the net above each leaf, and
the balance step after it delayed 1,773 leaf nets in three rounds. The skew
check on the tree database read 81.4 ps of core skew at SS (latency 210.9
to 292.3 ps) and port registers within 16.5 ps of their mean.

.. code-block:: text

    [INFO FLW-0979] Leaf split round 1: 104 leaf nets over 50.0 ps, 200 buffers.
    [INFO FLW-0975] Balance round 1: registers up to 435.4 ps, 1156 leaf nets delayed.
    [INFO RSZ-0046] Found 5400 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.

6 ECO round trial
=================

The new ECO script was run on flow-08's routed database with sign-off's
extraction of it. The first try stopped on the same buffer lookup. On the
second, the balance step at the tree stage's 55 ps window delayed 1,322
leaf nets of the routed layout, so the ECO round now balances with a 70 ps
window, which moves only the leaves that would break the 80 ps limit.
