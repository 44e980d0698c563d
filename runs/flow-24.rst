======================================================================
flow-24: release 2.2 in one run, with the mended hand-off
======================================================================

1 Purpose
=========

Release 2.2 is one ``make signoff FLOW_THREADS=14`` from a clean clone of
b853005 with an empty build (``build`` a link to an empty folder), started
at the beginning of a session with nothing else running. Against run
flow-23 (at 1b6f71e) it takes the hand-off's change of c958f23, by which
each hand-off SDC names the four memory masters to ``at_mean_arrival`` of
the machine's ``sdc.tcl`` when no OpenROAD database is loaded
(``runs/flow-23.rst``, section 6). The commits between 1b6f71e and b853005
change no RTL, constraint, flow file, outline or sign-off configuration;
apart from that script they change documents only.

2 Stages
========

Every stage gave flow-23's result: the reports of placement, the tree
stage, global routing and the final stage are equal, the outputs of the
trunk passes, of both ECO rounds and of their routers equal line for line
but for times and memory figures, and the final netlist is the same file.
The GDS differs only in the dates of its library and structure records,
and the extraction only in its date line. The machine ran faster than in
flow-23.

============ ======== ======== ================================================
Stage        flow-23  This run Note
             (s)      (s)
============ ======== ======== ================================================
synthesis    302      172
floorplan    82       60
placement    543      413
clock tree   523      447      setup SS -12.7 ps, hold FF -11.4 ps
global route 504      452      overflow 0; setup SS +17.5 ps, hold FF -28.2 ps
route        4,889    4,348    7 trunk passes, detailed routing 0 violations
ECO round 1  2,472    1,986    3 trunk passes, routing 0 markers in its first
                               session
ECO round 2  1,311    1,065    1 trunk pass, routing 0 markers in its first
                               session
finish       439      336      fill, GDS, final report
============ ======== ======== ================================================

3 Sign-off
==========

``signoff run --record`` (signoff 1.6d) on the final layout gave SIGNOFF
OPEN, as in flow-23: 27 checks passed, frozen, antenna, rebuilt, levels,
faults and record had nothing to judge, and the one item open is DRC rule
V7.M7.EN.1, the same 14 markers, which ``signoff/pending`` lists with a
``tool:`` reason. Its report equals flow-23's in every figure and item
text but for folder names, check times and the pending row's wording, and
the 18 figures it wrote to ``runs/signoff.csv`` are flow-23's.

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

4 Project checks
================

``make flow-checks`` and ``make flow-checks-fails`` ran in the release
recipe and passed, and ``make reset-xsim`` passed; ``make
check-floorplan`` was run on the same build after the recipe (placement
kept). Every figure is flow-23's.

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

5 Hand-off
==========

``make handoff`` built every view and read each back in 386 s, and
``make handoff-check-fails`` caught every bad input. The netlist
read-back, in OpenSTA's ``sta`` with the hand-off SDCs that name the four
memory masters (c958f23), read setup +26.654 ps at SS in function mode
and +518.889 ps in shift mode and hold +18.405 ps in both, each equal to
sign-off's, where flow-23 had read hold 16.968 ps. The abstract and the
three Liberty read-backs passed with flow-23's figures (every output path
within 0.2 ps of the block's; output hold in the models 6.4 to 33.5 ps
better than the block's). The abstract, the netlists, the Liberty
views and the SDCs are byte for byte those that ``make handoff`` at
c958f23 wrote on flow-23's build; the GDS and the extraction differ only
in their dates, and the notes in the database's path and checksum (the
database files differ, their netlist and GDS do not). ``make signoff``
exited 0.

6 Not run and open
==================

- DRC rule V7.M7.EN.1 stays a ``tool:`` row.
- The whole recipe took 11,798 s (3 hours 17 minutes) from the empty
  build.
- ``make images`` was not run: the layout equals flow-23's, whose pictures
  the documents show.
