==================================
Casablanca-ZTS integration notes
==================================

1 The block in the partition
============================

One ``zts`` block serves each render-output partition of the GPU, sixteen in
all. It sits between the coarse rasterizer and the depth test on its west
side and the partition's L2 slice on its east side, and is configured over
AHB-Lite from the north. The notes below are the assumptions that the block
makes of its neighbours. The block relies on each of them, and none is
checked at run time.

2 Resets
========

2.1 Shared core reset
---------------------

``rst_n`` must be the partition's core reset, shared by the rasterizer, the
depth test and the partition's L2 interface. Tracker entries, write-back
queue indices, token indices and request credits are all held in the block
and in its neighbours, so a reset of the block alone would let old
completions, acknowledgements and retire notices land on new allocations and
would restart the credit count wrongly. The block drops and counts any return
that names a free entry or index, but this only protects against a stray
return, not against a partial reset.

2.2 Lengths and order
---------------------

The table gives the minimum reset lengths. Both resets are asynchronous at the
ports and may be released in any order. Both clocks must run continuously in
function mode, and each reset takes effect only through edges of its own
clock.

=========== =========================================== ===================
Reset       Minimum length                              Ready again
=========== =========================================== ===================
``rst_n``   16 ``clk`` cycles and 8 ``hclk`` cycles     ``rast_ready`` within
                                                        300 ``clk`` cycles
``hresetn`` 8 ``hclk`` cycles and 16 ``clk`` cycles     ``ahb_hreadyout`` high
=========== =========================================== ===================

After ``rst_n`` the block spends about 256 cycles invalidating its tag and
metadata memories with ``rast_ready`` low. The configuration written over AHB
is sent to the core again after either reset, so software need not rewrite
it.

3 Neighbours
============

3.1 Depth test
--------------

The depth test must deliver and retire the quads of every record whose token
it has taken, whatever ``rast_ready`` does. Tokens wait for a free index of
the 64-entry token table, and lines stay pinned until their retire notice, so
a depth test that waits for new records before retiring old ones can stop
the block. Retire notices are accepted every cycle.

A token's clear bit tells the depth test that the tile was filled as cleared
and that its slot holds no data yet. The depth test must write the clear
value into the slot before it uses it.

3.2 L2 slice
------------

The L2 side must do the following.

- Write each sector of a fill into the data array at the slot carried in the
  request, before it sends the completion.
- Copy a victim's data out of its slot in the cycle that it takes the
  write-back request.
- Return one ``l2_req_credit`` pulse for each request that it has taken out
  of its request buffer. The block holds ``REQUEST_CREDITS`` (16) credits after
  ``rst_n``, so the buffer must hold at least 16 requests.
- Acknowledge every write-back once, with the format that it was written in,
  once every later read sees the new data and format.

The 16-entry write-back queue keeps the full miss rate with every victim
dirty when each acknowledgement returns within 45 ``clk`` cycles of the
request being taken (0.32 evictions a cycle). Longer acknowledgement latency
lowers miss throughput in proportion once the queue is full.

4 Physical
==========

4.1 Outline
-----------

The block is a 3:2 rectangle of 220.320 by 146.880 um (32,361 um2) with its
origin at the lower left corner. The core, with the cell rows and the 13
macros, lies 2.16 um inside the outline on every side. The abstract is of
class BLOCK, and the block is placed in R0 or MX, which keeps its pins on
the edges given below.

4.2 Pins
--------

The pins are placed by interface, as the table shows. Positions are the
span of the pin centres along the edge, measured from the origin in the
release run flow-24 (equal to flow-23).

============= ============================================== ===== ========================
Edge          Ports                                          Layer Span along the edge (um)
============= ============================================== ===== ========================
West          ``rast_*`` (66)                                M4    29.580 to 35.820 (y)
West          ``dt_*`` (45)                                  M4    111.180 to 116.844 (y)
East          ``l2_cpl*`` (33), ``l2_wb*`` (73)              M4    3.180 to 27.468 (y)
East          ``l2_req*`` (66)                               M4    119.532 to 125.772 (y)
North         ``ahb_*`` (86)                                 M5    85.164 to 135.084 (x)
North         ``hresetn``, ``hclk``                          M5    136.236, 136.332 (x)
South         ``scan_en``, ``scan_in[8:0]``                  M5    96.204 to 97.068 (x)
South         ``rst_n``, ``clk``                             M5    108.204, 108.300 (x)
South         ``scan_out[8:0]``, ``test_mode``               M5    113.196 to 114.060 (x)
============= ============================================== ===== ========================

Signal pins and wiring use M1 to M7. The supply is brought in on M9, and M8
and M9 carry only power.

4.3 Supply
----------

``VDD`` has 19 pins and ``VSS`` 20 on M9, straps 1.6 um wide at a pitch of
10.88 um running across the block, and the top level must connect every one
of them. The block's own static drop at the workload's power, fed at those
pins, is given below from sign-off's analysis of the release run. It is the
block's share of the 2% limit, and the top level's grid must keep its own
drop within the rest.

======= ============== ================================
Rail    Drop           Worst place
======= ============== ================================
``VDD`` 0.84% (5.9 mV) ``u_ingress.u_queue_even`` memory
``VSS`` 0.79% (5.6 mV) ``u_tracker.g_payload`` memory
======= ============== ================================

4.4 Reserved tracks
-------------------

One M7 track in five, over the whole outline, is reserved for the GPU's
top-level routes. The reserved tracks are the vertical M7 tracks at x =
0.016 + 0.32 k um (k = 0 to 688), 689 in all. The block places no shape on
them, and its abstract leaves a strip of 0.096 um open over each of them
through the M7 obstruction, so the top level can route across the block on
them. M1 to M6 are obstructed over the whole block, and M8 only where the
grid's straps lie.

4.5 Clocks
----------

The clock arrival at the port registers, from each clock port, is given
below from sign-off's timing of the release run in function mode. The port
budgets count from the mean arrival, so the top level should balance its
clock to the block at that figure. The last column gives the largest
difference of a port register's arrival from the mean.

========= ====== ========================= ======================
Clock     Corner Mean arrival (ps)         Largest difference (ps)
========= ====== ========================= ======================
``clk``   SS     363.3                     47.1
``clk``   TT     262.5                     38.3
``clk``   FF     205.9                     34.3
``hclk``  SS     100.5                     1.8
``hclk``  TT     72.8                      1.5
``hclk``  FF     57.5                      1.3
========= ====== ========================= ======================

Within the core domain the register arrivals spread over 73.8 ps at SS,
60.7 ps at TT and 54.7 ps at FF (``make check-clocks`` on sign-off's
extraction), against a limit of 80 ps, and the registers of the ``rast_``,
``dt_`` and ``l2_`` ports lie within 14.8 ps of their mean at SS.

4.6 Timing at the ports
-----------------------

Each interface is given a share of the core period in which the block's own
logic and wiring must fit. The rest belongs to the neighbour. The shares,
which the block's constraints apply from the mean clock arrival at its port
registers, are given below.

============== ========================= =====================================
Interface      Outside the block         Inside the block (func)
============== ========================= =====================================
Depth test     65% of ``clk`` (743 ps)   about 400 ps
Rasterizer     45% of ``clk``            629 ps
L2             55% of ``clk``            514 ps
AHB            40% of ``hclk``           1500 ps
============== ========================= =====================================

The budgets assume that the neighbour's port register is clocked at the mean
arrival of the block's port registers, that each input is driven by about a
BUFx4 and that each output sees about 10 fF.

4.7 Scan
--------

The block has nine scan chains, shifted at up to 100 MHz with ``scan_en`` and
``test_mode`` high. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``hclk``, so no chain crosses clocks. ASAP7's scan flop has an inverted
output, so a pattern inverts at every stage; the tester's patterns must
allow for it.

===== ================ ================= ========== ==============
Chain Input            Output            Clock      Flops
===== ================ ================= ========== ==============
0-7   ``scan_in[n]``   ``scan_out[n]``   ``clk``    1,537 or 1,538
8     ``scan_in[8]``   ``scan_out[8]``   ``hclk``   74
===== ================ ================= ========== ==============

5 Hand-off views
================

``make handoff`` builds the views from the final routed database into
``build/handoff`` and reads each one back, and ``make signoff`` runs it
after the sign-off run. The files are listed below with their sizes in the
release run flow-24.

=================================== =================================================== ===================
File                                Contents                                            Size (bytes)
=================================== =================================================== ===================
``zts.gds``                         Layout with fill, the platform's layer map          128,491,040
``zts.lef``                         Abstract: outline, pins, supply pins, obstructions  97,110
``zts_SS.lib``, ``_TT``, ``_FF``    Timing models in function mode, one a corner        about 280,000 each
``zts.v``                           Netlist of the final layout                         14,685,302
``zts.pg.v``                        Netlist with supply connections                     19,737,878
``zts_SS.spef``, ``_TT``, ``_FF``   Sign-off's extraction of the final layout           156,732,011 each
``zts_func.sdc``, ``zts_shift.sdc`` Constraints of each mode, as sign-off reads them    5,732 and 5,700
``zts_rules.rpt``                   Rule check of the final layout                      288
``MANIFEST.txt``, ``README.txt``    File list with sizes and SHA-256, notes             \-
=================================== =================================================== ===================

The views carry the caveats below.

- The memories have typical-only timing views, so every figure of the
  timing models that passes through a memory is an estimate.
- The timing models are in function mode and carry no on-chip variation
  derate. The top level applies its own derate to the block instance.
- The models keep the late clock-to-output only, so output hold at the top
  level reads 6 to 34 ps better than the block's own timing. The top level
  needs a hold margin of that size on the block's outputs.
- Hold inside the block is met by 10.0 ps at least at FF in the release
  run (a scan hop between two dirty flops of tag bank 1).
  Flat timing at a top level can read hold inside a block a few ps worse
  than the block alone.
- Each clock-to-output table is the block's own timing at the top's load:
  at every index above the output's pin capacitance, the output was timed
  on the block with the index less that capacitance on its port, so the
  wire between the output buffer and the pin carries the load. Indices
  under the pin capacitance, which no top can reach, keep the values of
  OpenSTA's model writer.
- The SDCs count the port budgets from a reference register that
  ``at_mean_arrival`` of the sign-off machine's ``sdc.tcl`` chooses, the
  register nearest the mean clock arrival with the memories left out. The
  procedure finds the memories only through an OpenROAD database, so the
  hand-off SDCs name the four memory masters to it when no such database
  is loaded; without them, OpenSTA's ``sta`` chose, for ``clk`` at SS, a
  register whose clock arrives 1.4 ps before that of sign-off's choice,
  and read hold 1.437 ps worse than sign-off (on ``scan_in[4]``, run
  flow-23). The constraints still need the sign-off machine's ``sdc.tcl``.
- Sign-off extracts ASAP7 with one set of resistances and capacitances, so
  the SPEF of the three corners are the same file.
- The abstract was read back and compared with the layout, but no top-level
  route has been tried on it.

The read-backs and their tolerances are listed below. Each is seen to fail
on a bad input in ``tests/cases`` (``make handoff-check-fails``).

============== ================================================= ===================
Read-back      Comparison                                        Tolerance
============== ================================================= ===================
Abstract       Pin names, directions, edges and layers against   Exact
               the RTL ports and the floorplan; M7 obstructions
               clear of every reserved track
Liberty        A port-to-register and a register-to-port path    3 ps
               of each interface, the model under a wrapper
               against the block with its SPEF
Netlist, SPEF  Worst setup and hold slack of each mode at SS     1 ps
               against sign-off's
============== ================================================= ===================
