======================================================================
flow-23: router sessions and pin keep-outs, release 2.2
======================================================================

1 Purpose
=========

Release 2.2 is one ``make signoff FLOW_THREADS=14`` from a clean clone of
1b6f71e with an empty build (``build`` a link to an empty folder), started
at the beginning of a session with nothing else running but the protocol
models (``make model``, one thread, 8 minutes) and the pictures at its
end. Against release 2.1 (run flow-20, at 207208e) it takes the flow's
changes of 0123edd to 785c1fa and no change of RTL, constraints, outline
or sign-off configuration:

- 0123edd: after the tree stage's leaf split, a leaf's buffer moves to the
  centre of the registers it keeps (``runs/flow-21.rst``, section 2).
- 211514f and e95a8d9: the first ECO round gives the buffers their
  placement status back for its own split and puts any buffer that the
  split moved back where it stood.
- b3407e1, 5755280 and 21bd9cf: each ECO round calls the detailed router
  once a session, for at most 20 iterations, and routes again in a new
  session when the router stops on pins without access or leaves 1 to 100
  markers, up to five sessions (``runs/flow-22.rst``, section 2).
- 785c1fa: global routing and the ECO rounds put M3 to M5 keep-outs
  beside each run of three or more unused memory pins.

The commits after 785c1fa up to 1b6f71e change only documents.

2 Stages
========

Synthesis, floorplan, placement and the tree stage give flow-21's figures
(the reports of placement and of the tree stage equal flow-21's byte for
byte). Global routing, with the keep-outs (9 obstructions beside 3 runs of
pins), differs from there on.

============ ======== ======== ================================================
Stage        flow-21  This run Note
             (s)      (s)
============ ======== ======== ================================================
synthesis    263      302
floorplan    78       82
placement    579      543
clock tree   664      523      setup SS -12.7 ps, hold FF -11.4 ps
global route 568      504      overflow 0; setup SS +17.5 ps (+19.3), hold FF
                               -28.2 ps (-26.0)
route        6,678    4,889    7 trunk passes (8), detailed routing 0
                               violations (3)
ECO round 1  \-       2,472    3 trunk passes, routing 0 markers in its first
                               session
ECO round 2  \-       1,311    1 trunk pass, routing 0 markers in its first
                               session
finish       \-       439      fill, GDS, final report
============ ======== ======== ================================================

The route stage's trunk passes left, after each pass, 2,494 shapes below
M6 on 171 nets, then 1,158 on 57 (1 trunk without a wire), 543 on 23 (1),
197 on 10, 94 on 4, 24 on 1, and none after the seventh. Its detailed
routing went 28,751, 5,255, 4,199, 199, 7 and 0 violations.

3 ECO rounds
============

The first round read setup -29.9 ps and hold -0.3 ps on sign-off's
extraction of the routed database. It removed 6 clock buffers that drove
nothing; its leaf split made 7 buffers on 3 leaf nets over 55 ps and put
the 3 buffers it had moved back (FLW-0976). Setup repair reached
+25.8 ps, 19 hold-margin buffers went ahead of register pins under 10 ps
at FF, and hold repair ended at setup -13.6 ps and hold +10.0 ps (the
round's own estimate): 373 new, resized or moved cells and 780 nets to
route again. Its trunk passes left 68 shapes below M6 on 7 nets, 29 on 2,
then none, with every trunk wired. Its router's first session went
2,465, 109, 47, 9, 9 and 0 violations, so no second session was needed.

The second round read setup -25.2 ps and hold +7.2 ps, repaired setup to
+26.7 ps, put 17 hold-margin buffers in and ended at setup +26.7 ps and
hold +10.0 ps: 26 cells and 57 nets to route again. Its one trunk pass
found no stray, and its router went 313, 17, 2 and 0 in one session.

The keep-outs were already in the database from global routing, so the
ECO rounds made none (FLW-0989: 0 obstructions made). No router marker
was left at the payload memory's pins, where flow-21 and flow-22 left 3
and 4.

4 Sign-off
==========

``signoff run --record`` (signoff 1.6d) on the final layout gave SIGNOFF
OPEN: 27 checks passed, frozen, antenna, rebuilt, levels, faults and
record had nothing to judge, and the one item open is DRC rule
V7.M7.EN.1, the 14 markers of flow-19 and flow-20 at the same places,
which ``signoff/pending`` lists with a ``tool:`` reason. ``make
check-drc-rule``, which runs the rule flat on the whole final GDS, found
0, and 1 on its bad case. The routing check passed (0 violations, 0
shorts, 0 opens of 81,412 nets).

================================ ======================================
Figure                           Sign-off
================================ ======================================
Setup WNS func (SS / TT / FF)    +26.7 / +137.7 / +197.1 ps
Setup WNS shift (SS / TT / FF)   +518.9 / +716.0 / +825.0 ps
Hold WNS func and shift          +18.4 / +13.2 / +10.0 ps
(SS / TT / FF)
Port skew clk (SS / TT / FF)     47.1 / 38.3 / 34.3 ps (limit 57.1)
Clock-pin slew (TT)              45.6 ps
IR drop                          VDD 0.84% (5.85 mV), VSS 0.79%
Power (TT, workload)             81.47 mW
Placed cells                     80,964
Wire length                      634,076 um
Coverage, mutants                99.5% / 99.4%; 30 of 30, control 19
                                 of 20 (survivor 90)
================================ ======================================

The worst setup path at SS is ``u_hazard.state[2]`` to
``u_hazard.scan_dirty`` (+26.7 ps). The worst hold path at FF is a scan
hop between two dirty flops of tag bank 1 (+10.0 ps), and at SS
``scan_in[4]`` to ``u_bank3.e5_words[86]`` (+18.4 ps).

5 Project checks
================

``make flow-checks`` and ``make flow-checks-fails`` ran in the release
recipe, ``make reset-xsim`` passed, and ``make check-floorplan`` was run
on the same build after the recipe (placement kept).

================ ==============================================================
Check            Result
================ ==============================================================
Scan shift       9 chains, 12,375 flops, 2,052 bits at ``scan_out``, 0 wrong
Rules            clock trunks 0 (1,462 trunk nets, 96,177 shapes on M6 and
                 M7), padding 0, reserved tracks 0 (23,824 M7 shapes clear of
                 689 tracks)
Clocks           core skew 73.8 / 60.7 / 54.7 ps (SS / TT / FF), port
                 registers within 14.8 / 11.8 / 11.0 ps of their mean
Size             52.05% as placement starts, 55.8% final, SLVT 9.1% (7,389 of
                 80,964 cells)
Floorplan        die 220.320 x 146.880 um, 1.5000 to 1; 52.05% as placement
                 starts; all 25 items pass
DRC rule         V7.M7.EN.1 flat on the whole GDS: 0 markers
Bad cases        every check's bad case caught
================ ==============================================================

The clock-trunk rule, which release 2.1 missed on one net (194 shapes),
is met.

6 Hand-off
==========

``make handoff`` built every view in 445 s. The abstract's and the three
Liberty views' read-backs passed (every output path within 0.2 ps of the
block's; output hold in the models 6.4 to 33.5 ps better than the block's
over the three corners; flow-20: 6.4 to 33.6 ps), and ``make handoff-check-fails``
caught every bad input. The netlist read-back failed in both modes on
hold at SS: 16.968 ps against sign-off's 18.405 ps, 1.437 ps beyond its
1.0 ps tolerance, on ``scan_in[4]`` to ``u_bank3.e5_words[86]`` (setup
+26.654 and +518.889 ps equal sign-off's). So ``make signoff`` exited 2.

Cause. The hand-off SDC is the project's SDC, whose port budgets take
their reference register from ``at_mean_arrival`` of the machine's
``sdc.tcl``. That procedure leaves the memories out of the registers it
averages, and it finds them only through an OpenROAD database; the
read-back times the netlist in OpenSTA's ``sta``, where it counts the
memories' clock pins too. It then chose ``u_release.g_window[16].entry[12]``
for ``clk`` at SS, whose clock arrives 1.4 ps before that of
``u_split.split_tile[104]``, sign-off's choice (``hclk``, with no memory,
gets the same register in both). In flow-20 the worst hold path at SS was
internal, so the read-back did not see it. A probe outside the
repository, with the four memory masters named to the procedure in a copy
of the hand-off SDC, made ``sta`` choose sign-off's register and read
18.405 ps.

Mend. From c958f23, ``scripts/handoff_manifest.py`` writes into each
hand-off SDC, after the helper's ``source`` line, the four memory masters
of the sign-off configuration as the helper's memory list, for sessions
without an OpenROAD database (OpenROAD's own sessions keep the helper's
list). ``make handoff FLOW_THREADS=14`` at c958f23 on this run's build
(the flow's stages kept, 460 s) then passed every read-back: the netlist
read hold 18.405 ps at SS in both modes, equal to sign-off's, the
Liberty read-backs gave the same figures as before, and ``make
handoff-check-fails`` caught every bad input. That is not a release run;
the miss stands in ``signoff/pending`` until one ``make signoff`` at the
mended commit makes the release.

7 Not run and open
==================

- The hand-off netlist read-back missed by 1.437 ps in the run (section
  6); mended at c958f23 and read back on this build, but not yet in a
  release run.
- DRC rule V7.M7.EN.1 stays a ``tool:`` row.
- The flow and the sign-off run took about 14,080 s (3 hours 55 minutes)
  from the empty build; ``make signoff`` exits 2 on the netlist read-back.
- ``make images`` drew the pictures of this run's build; the placed
  picture equals flow-20's.
