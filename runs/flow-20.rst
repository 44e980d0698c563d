===============================================================
flow-20: trunk stop rule and output tables, release 2.1
===============================================================

1 Purpose
=========

Release 2.1 is one ``make signoff FLOW_THREADS=14`` from a clean clone of
207208e with an empty build, with nothing run by hand. Against release 2.0
(run flow-19, at 6da0964) it takes three changes of the flow and the
hand-off, and no change of RTL, constraints or outline:

- dacf7ea: the trunk passes go on while a pass has left a trunk without a
  wire (flow-19's one rule miss came from passes that stopped with one).
- 945b151: ``make check-drc-rule`` runs DRC rule V7.M7.EN.1 of the kit's
  deck flat on the whole final GDS, in ``make flow-checks``.
- 207208e: the hand-off's clock-to-output tables are timed on the block
  with the top's load on each output (section 6).

2 Stages to the first ECO round
===============================

The netlist of synthesis equals flow-19's but for the source paths in its
attributes, and every stage figure up to the first ECO round's fourth trunk
pass equals flow-19's (``runs/flow-19.rst``, sections 3 to 5): setup at
global routing +11.3 ps at SS, no overflow, 3,026 shapes below M6 on 181
nets after the route stage's first trunk pass and 41 on 3 after its
twelfth, detailed routing 0 violations, the first ECO round reading
-37.2 ps of setup and repairing to +25.5 ps, the second reading -25.3 ps
and repairing to +25.2 ps. Stage times differ from flow-19's with the
machine's load: flow-19 shared the machine with a CI dry run, and this
run's first ECO round with the trial of section 3.

============ ======== ======== ================================================
Stage        flow-19  This run Note
             (s)      (s)
============ ======== ======== ================================================
synthesis    324      195
floorplan    98       71
placement    678      422
clock tree   707      419
global route 726      399
route        7,934    6,209    12 trunk passes, detailed routing 0 violations
ECO round 1  2,361    3,450    6 trunk passes (4 in flow-19), routing 0
                               violations
ECO round 2  1,454    2,070    1 trunk pass, routing 0 violations
finish       336      445      fill, GDS, final report
============ ======== ======== ================================================

3 Clock trunks
==============

The first ECO round's fourth trunk pass took the wire of
``clknet_0_u_release.g_table[3].gated_clk`` after one rule violation
(FLW-0948), as in flow-19. With the stop rule of dacf7ea the passes went
on, and passes 5 and 6, the round's last, routed that net alone against
the held trunks and other nets. Each ended with 5 violations and took the
wire again:

.. code-block:: text

   Short  g_table[3] against g_table[36]  M7  (60.608, 129.397)-(60.640, 129.579)
   Short  g_table[4] against g_table[3]   M7  (60.608, 129.845)-(60.640, 130.155)
   Short  g_table[3] against g_table[21]  M7  (60.608, 130.357)-(60.640, 130.731)
   Short  g_table[3] against g_table[2]   M7  (60.608, 131.253)-(60.640, 132.011)
   Short  g_table[3] against the pass's blockage  M5  (61.152, 131.957)

The net's only way up to M6 and M7 near its sinks there runs on an M7
track that four held trunks of neighbouring window gates already use. So
the round's detailed routing routed it with the other nets, the second
round's single pass failed on it again (one M6 spacing violation to VSS),
and the rule check of the final layout finds 194 shapes below M6 on that
net alone, the same count as flow-19.

The release unit's window trees overlap: the root buffers of
``g_table[2]``, ``[3]``, ``[4]``, ``[10]``, ``[18]``, ``[21]``, ``[36]``
and ``[39]`` stand within x 61 to 71 um, y 116 to 121 um, and each tree's
6 to 9 sinks spread over about 100 by 30 um. A trial pass 7 (not part of
the flow, working tree only, on a copy of the round's database at 4
threads beside the run) routed the net again together with the four held
trunks that its violations named. The net then routed clean, but three of
the four lost their wires on shorts with three further window trunks
(``g_table[18]``, ``[39]``, ``[10]``), and 33 shapes below M6 were left on
two nets. The change was not kept. The trunks of this cluster need room
that routing order alone did not give; spacing the window trees' sinks
or their root buffers needs a new placement, which this run did not try.

4 Sign-off
==========

``signoff run --record`` on the final layout gave SIGNOFF OPEN: 27 checks
passed, frozen, antenna, rebuilt, levels, faults and record had nothing to
judge, and the one item open is DRC rule V7.M7.EN.1, the 14 markers of
flow-19 at the same places, which ``signoff/pending`` lists with a
``tool:`` reason (``runs/flow-19.rst``, section 6). Run again with
``signoff run --only drc`` on flow-19's layout, ``signoff`` 1.6d read the
same 14 markers. ``make check-drc-rule``, which runs the rule flat on the
whole final GDS, found 0.

Every figure of the sign-off report equals flow-19's (the table of
``runs/flow-19.rst``, section 6); only the checks' run times differ. The
main ones:

================================ ======================================
Figure                           Sign-off
================================ ======================================
Setup WNS func (SS / TT / FF)    +26.6 / +135.1 / +194.5 ps
Setup WNS shift (SS / TT / FF)   +520.4 / +717.4 / +826.2 ps
Hold WNS func and shift          +12.9 / +12.5 / +10.0 ps
Clock skew / port skew           69.1 / 43.2 ps (SS)
Clock-pin slew (TT)              45.5 ps
IR drop                          VDD 0.84% (5.85 mV)
Power (TT, workload)             81.46 mW
Placed cells                     80,937
Coverage, mutants                99.5% / 99.4%; 30 of 30, control 19
                                 of 20 (survivor 90)
================================ ======================================

5 Project checks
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
DRC rule         V7.M7.EN.1 flat on the whole final GDS: 0 markers
Four-state reset pass
Bad cases        each check failed on its bad case (the flat DRC rule check
                 on a window cut-out: 1 marker)
================ ==============================================================

6 Hand-off
==========

``write_timing_model`` builds each clock-to-output table from the block's
arrival at the output with the port net's own capacitance, plus the driver
cell's delay at the table's load less its delay at that capacitance. The
top's load then never reaches the wire between the driver and the port
pin, and the model reads the output early by that wire's resistance times
the load: flow-19's SS view read ``l2_req_valid`` 3.26 ps early at 10 fF
(its port wire adds 13.3 ps at SS), beyond the read-back's 3.0 ps. With
a probe on flow-19's layout, the block's arrival at that port at SS was
559.9 ps with 10 fF and 580.0 ps with 17.2 fF, against the model's 556.6
and 574.9 ps.

From 207208e the timing script times every clocked output again on the
block, with each table index's load less the pin capacitance on its port,
one index a round, with the extraction read again each round (a changed
port load after the first timing update had dropped the port net's
parasitics in the session), and ``scripts/handoff_liberty.py`` writes those
delays and slews into the view. Indices under the pin capacitance stand for
no load that a top can give and keep the writer's values.

``make handoff`` built every view in 429 s (the output tables take about
4 minutes a corner) and every read-back passed; every bad input of
``make handoff-check-fails`` was caught. The output paths of the Liberty
read-backs, model against block:

=========================== ============ ============ ============
Output path (setup)         SS (ps)      TT (ps)      FF (ps)
=========================== ============ ============ ============
``rast_ready``              +0.189       +0.036       +0.021
``dt_token_valid``          +0.016       -0.012       +0.008
``l2_req_valid``            +0.086       +0.113       +0.062
``ahb_hreadyout``           +0.003       +0.000       +0.000
=========================== ============ ============ ============

In flow-19 the same paths read up to +3.26 ps at SS. The input checks
match to the printed digit, as before. Output hold, which the models give
from the late clock-to-output and the read-back prints without judging,
reads 6.4 to 33.6 ps better in the models than in the block over the three
corners (13.2 to 33.6 at SS, against 10.8 to 30.4 in flow-19's SS view),
since the late tables now carry the load on the port wire too. The netlist and SPEF give sign-off's setup and hold slack
exactly (+26.591 and +12.861 ps at SS).

7 Not run and open
==================

- The clock-trunk rule fails on one net (section 3).
- The trial of section 3 was not carried into the flow.
- The flow and the sign-off run took 16,513 s (4 hours 35 minutes) from
  the empty build; ``make signoff`` exits 2 on the rule check's miss, as
  in flow-19.
- The pictures drawn by ``make images`` on this run's build equal
  flow-19's byte for byte.
