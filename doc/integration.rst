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
ports and may be released in any order.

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

4.1 Pins
--------

The pins are placed by interface, as the table shows.

============= =============================================================
Edge          Ports
============= =============================================================
West          ``rast_*``, ``dt_*``
East          ``l2_*``
North         ``ahb_*``
South         ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_*``, ``test_mode``
============= =============================================================

Signal pins and wiring use M1 to M7. The supply is brought in on M9, and M8
and M9 carry only power.

4.2 Reserved tracks
-------------------

One M7 track in five, over the whole outline, is reserved for the GPU's
top-level routes. The block places no shape on these tracks, and its abstract
leaves them free, so the top level can route across the block on them.

4.3 Timing at the ports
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
