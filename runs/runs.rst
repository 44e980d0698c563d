=======================
zts implementation runs
=======================

1 Runs
======

Each row is one run of the flow from synthesis, with the figures of the last
stage that it reached. Timing is in function mode, with 5% derates and the
uncertainties, setup at the slow corner (SS, 0.63 V, 100 C) and hold at the
fast corner (FF), on placement parasitics with ideal clocks up to
placement and with propagated clocks after the tree. Figures that rest on
the memories' typical-only view are estimates. Overflow is the global
placer's last overflow up to placement and the global router's total
overflow after it, and the DRC count is the detailed router's once a run is
routed.

======== ========= ============ ======== ========== ======= ======== ===== ====== =======
Run      Commit    Stage        WNS (ps) TNS (ps)   Hold    Overflow DRC   Cells  Util
======== ========= ============ ======== ========== ======= ======== ===== ====== =======
flow-01  ba4525c+  place        -130.5   -180419    +12.9   0.19     \-    80829  56.4 %
flow-02  ba4525c+  place        -119.6   -102707    +12.8   0.19     \-    79720  56.0 %
flow-03  ba4525c+  place        -70.4    -22569     +12.6   0.19     \-    79858  56.2 %
flow-04  e324d0d+  cts          -9.6     -55        -4.8    \-       \-    95047  60.1 %
flow-04  e324d0d+  groute       \-       \-         \-      0        \-    95975  60.3 %
flow-05  e324d0d+  place        +41.2    0          -7.0    0.19     \-    76930  55.2 %
flow-05  e324d0d+  cts          +18.3    0          -39.1   \-       \-    91742  59.8 %
flow-05  e324d0d+  groute       \-       \-         \-      0        \-    96778  61.0 %
flow-06  00a720e   place        +48.5    0          -8.5    0.19     \-    71836  55.3 %
flow-07  cb71f68   place        +37.0    0          -8.3    0.19     \-    72551  55.2 %
flow-07  cb71f68   cts          -27.6    -841       -28.7   \-       \-    86212  59.6 %
flow-07  cb71f68   groute       +45.7    0          -21.4   0        \-    91268  60.9 %
flow-08  38e7576   place        +38.0    0          -5.1    0.19     \-    72524  55.2 %
flow-08  38e7576   cts          +3.0     0          -24.4   \-       \-    89788  60.6 %
flow-08  38e7576   groute       +49.4    0          -29.9   0        \-    90666  60.9 %
flow-08  38e7576   route        -53.3    -851       +8.1    0        0     \-     \-
flow-08  38e7576   final        -3.0     -3         +6.0    0        0     91375  61.1 %
flow-09  e8c0a13+  place        +29.6    0          -8.2    0.19     \-    72572  55.2 %
flow-10  e8c0a13+  place        +52.8    0          -8.9    0.19     \-    72513  55.2 %
flow-10  e8c0a13+  cts          -8.2     -248       -0.6    \-       \-    82324  60.2 %
flow-11  089d7be   place        +39.1    0          -9.8    0.19     \-    72462  55.2 %
flow-11  089d7be   cts          +0.3     0          -1.6    \-       \-    80460  58.9 %
flow-11  089d7be   groute       \-       \-         \-      0        \-    80762  59.0 %
flow-11  089d7be   route        -44.4    \-         +1.0    0        0     \-     \-
flow-11  089d7be   final        -45.2    -123       +0.8    0        0     85474  60.7 %
flow-12  7812fc4   final        -56.8    -155       -0.3    0        0     80791  58.9 %
flow-13  1b3c565   cts          +0.3     0          -1.6    \-       \-    80460  58.9 %
flow-13  1b3c565   route        -44.4    \-         +1.0    0        0     \-     \-
flow-13  1b3c565   eco          -22.0    -22        +5.6    0        0     80946  59.0 %
flow-13  ea7d69c   final        +7.9     0          +0.1    0        0     80950  59.0 %
flow-14  934b364   route        -49.9    \-         +2.0    0        0     \-     \-
flow-14  5688968   final        +13.8    0          +0.3    0        0     80907  59.0 %
flow-15  f75d1ac   route        -50.1    \-         +0.5    0        1     \-     \-
flow-15  25fb0b3   final        +15.8    0          +9.6    0        0     80940  59.0 %
flow-16  6bd81a3   route        \-       \-         \-      \-       \-    \-     \-
flow-17  2964e9e   route        -49.5    \-         -6.1    0        0     \-     \-
flow-17  2964e9e   final        +26.1    0          +8.5    0        0     80962  59.0 %
flow-18  2964e9e+  cts          +1.2     0          +4.3    \-       \-    82312  60.1 %
flow-18  2964e9e+  groute       +30.1    0          -21.8   0        \-    82576  60.2 %
flow-19  6da0964   place        +36.2    0          -7.5    0.19     \-    71566  51.7 %
flow-19  6da0964   cts          -12.7    -116       -11.3   \-       \-    80362  55.6 %
flow-19  6da0964   groute       +11.3    0          -22.7   0        \-    80730  55.7 %
flow-19  6da0964   route        -37.2    \-         +0.2    0        0     \-     \-
flow-19  6da0964   final        +26.6    0          +10.0   0        0     80937  55.8 %
flow-20  207208e   place        +36.2    0          -7.5    0.19     \-    71566  51.7 %
flow-20  207208e   cts          -12.7    -116       -11.3   \-       \-    80362  55.6 %
flow-20  207208e   groute       +11.3    0          -22.7   0        \-    80730  55.7 %
flow-20  207208e   route        -37.2    \-         +0.2    0        0     \-     \-
flow-20  207208e   final        +26.6    0          +10.0   0        0     80937  55.8 %
flow-21  0123edd   place        +36.2    0          -7.5    0.19     \-    71566  51.7 %
flow-21  0123edd   cts          -12.7    -115       -11.4   \-       \-    80381  55.6 %
flow-21  0123edd   groute       +19.3    0          -26.0   0        \-    80673  55.7 %
flow-21  0123edd   route        -26.4    \-         -1.8    0        3     \-     \-
flow-22  21bd9cf   eco          -23.3    \-         +1.3    0        4     \-     \-
flow-23  1b6f71e   place        +36.2    0          -7.5    0.19     \-    71566  51.7 %
flow-23  1b6f71e   cts          -12.7    -115       -11.4   \-       \-    80381  55.6 %
flow-23  1b6f71e   groute       +17.5    0          -28.2   0        \-    80664  55.7 %
flow-23  1b6f71e   route        -29.9    \-         -0.3    0        0     \-     \-
flow-23  1b6f71e   eco          -25.2    \-         +7.2    0        0     \-     \-
flow-23  1b6f71e   final        +26.7    0          +10.0   0        0     80964  55.8 %
flow-24  b853005   place        +36.2    0          -7.5    0.19     \-    71566  51.7 %
flow-24  b853005   cts          -12.7    -115       -11.4   \-       \-    80381  55.6 %
flow-24  b853005   groute       +17.5    0          -28.2   0        \-    80664  55.7 %
flow-24  b853005   route        -29.9    \-         -0.3    0        0     \-     \-
flow-24  b853005   eco          -25.2    \-         +7.2    0        0     \-     \-
flow-24  b853005   final        +26.7    0          +10.0   0        0     80964  55.8 %
======== ========= ============ ======== ========== ======= ======== ===== ====== =======

Runs flow-01 to flow-03 used RTL from the working tree on top of commit
ba4525c, and flow-04 and flow-05 RTL from the working tree on top of e324d0d,
before it was committed. Cells are placed standard cells without taps,
endcaps and fill, and utilization counts cells, taps and macros over the
core. Timing at global route is left out, because the report read the route
guides and disagreed with the router's own repair by up to 40 ps of hold
(flow-04.rst). Run flow-05 used a copy of the RTL frozen at its start. The
record of each run that decided something is in its own file (flow-01.rst,
flow-04.rst, flow-05.rst).

Run flow-06 is ``make ci-flow`` on a clean clone of commit 00a720e, whose RTL
is that of 9edb259 (48 tracker entries), on 8 threads: synthesis 230 s
(73,638 cells, 12,364 flops), floorplan 77 s, placement 483 s. Its hold
figure is at the fast corner with ideal clocks, and its SLVT share is 10.8%
of placed cells.

Run flow-07 took the RTL of commit c1ec103 through global routing with the
flow of cb71f68, on 8 threads (synthesis 226 s, floorplan 98 s, placement
618 s, clock tree 681 s, global route 2,202 s). Hold at the slow corner was
-33.2 ps after the tree and -30.9 ps at global route, on scan-in pins. Detailed
routing stopped after 7 minutes with DRT-0255: the router found no path to
four pins of ``u_bank3.u_way01``. Eleven of the thirteen macros had their
M4 pins off the M4 tracks (DRT-0419), and the floorplan now places every
macro with its pins on them (flow-08.rst).

Run flow-08 is the first full pass: the RTL of c1ec103 to GDS and the whole
sign-off run (flow-08.rst). Its route and final rows give sign-off's own
timing of the routed database before the ECO round and of the final one,
and its DRC column the detailed router's count, which sign-off's routing
check confirmed on the final layout.

Runs flow-09 and flow-10 were trials in a second work tree on top of
e8c0a13, with the outline, pin, clock-tree and hold changes that were then
committed as 2f62299 to 224b305. Run flow-09 placed the design with the
bank columns swapped, which was not kept, and run flow-10 took the kept
changes through the clock tree (flow-09.rst).

Run flow-11 is the release run of release 1.0: ``make signoff`` from a
clean clone, whose flow files are those of commit 089d7be (flow-11.rst). Its
route and final rows give sign-off's timing of the routed database before
the ECO round and of the final one.

Run flow-12 made the ECO round and the stages after it again on flow-11's
routed database, from commit 7812fc4, whose files for the earlier stages
are those of 089d7be (flow-12.rst).

Run flow-13 is the release run of release 1.1: ``make signoff`` from a
clean clone of 1b3c565, continued from ea7d69c after the first ECO pass,
whose stages up to routing gave flow-11's databases again (flow-13.rst).
Its route row is sign-off's extraction of the routed database as the first
ECO round read it, its eco row the final layout of the first pass (one ECO
round), and its final row the release's layout after the second round, on
sign-off's extraction. The trial of clock gates at the leaves, judged on
flow-11's placed database before the run and not carried, is in the same
record.

Run flow-14 routes the clock trunks first and holds them while the other
nets are routed (flow-14.rst). It continued flow-13's build in its release
clone from the route stage, whose trunk passes were taken through five
commits (3e8de2c to 934b364) and whose ECO routing through one more
(5688968); the stages before routing kept flow-13's databases. Its route
row is sign-off's extraction of the routed database as the first ECO round
read it, and its final row the release's layout on sign-off's extraction.

Run flow-15 is the release run of release 1.3 (flow-15.rst): later trunk
passes with M5 open only at the strays' own via stacks, a set at a time,
and the ECO rounds' port reference and hold margin. It continued
flow-14's build from the route stage, whose first trunk pass ran at
ab43917 and the rest at f75d1ac; the ECO rounds and the finish ran at
25fb0b3. Its route row is sign-off's extraction of the routed database as
the first ECO round read it (its DRC figure is the one short that the
route stage left against a held trunk, which the first ECO round's routing
mended), and its final row the release's layout on sign-off's extraction.

Run flow-16 rebuilt the route stage and the stages after it from 6bd81a3
on flow-15's build, to see what the route stage's twelve set-at-a-time
trunk passes leave (flow-16.rst): 555 shapes on 33 nets after the twelfth
pass. Its detailed routing was killed by the kernel's out-of-memory
handler when a second run started beside it, so its row has no figures.

Run flow-17 takes the later trunk passes with every layer's room cut to
the net's own stack metal (2a03a00), and their router stopped at 20
iterations (2964e9e), through the route stage and the stages after it on
flow-15's build (flow-17.rst). Its first seven trunk passes ran by
``make finish`` at 2a03a00, the rest of the route stage by hand at 2964e9e
as ``mk/flow.mk`` runs it, with the stage record set to 2964e9e's files.
Run flow-17 is the release run of release 1.4. Its route row is sign-off's
extraction of the routed database as the first ECO round read it, and its
final row the release's layout on sign-off's extraction.

Run flow-18 is the trial of flow-17.rst, section 8: the release window's
clock gates cloned by location in the tree stage's first hook, on
flow-15's placed database, from the working tree on top of 2964e9e. It
was judged at global routing and by a first trunk pass, and not carried.

Run flow-19 is the release run of release 2.0 (flow-19.rst): one
``make signoff FLOW_THREADS=14`` from a clean clone of 6da0964 with an
empty build, on the RTL of 91c7036 and the outline of 7c53b4e (220.320 by
146.880 um, placement starting at 52.05% with scan flops and taps). Its
route row is sign-off's extraction of the routed database as the first
ECO round read it, and its final row the release's layout on sign-off's
extraction. Its sign-off run failed only on DRC rule V7.M7.EN.1, whose
14 markers lie on supply via stacks that the deck's windows hold in part
(0 on the whole GDS). Its layout misses the clock-trunk rule on one net
(194 shapes), which the trunk passes' stop rule of dacf7ea, not yet run
in a layout, addresses, and its SS Liberty view reads one output arc
3.3 ps optimistic.

Run flow-20 is the release run of release 2.1 (flow-20.rst): one
``make signoff FLOW_THREADS=14`` from a clean clone of 207208e with an
empty build, with the trunk passes' stop rule of dacf7ea, the flat DRC
rule check of 945b151 and the hand-off's output tables of 207208e. Its
stages give flow-19's figures throughout. The stop rule made the first
ECO round run two more trunk passes, which could not route the one trunk
left without a wire, so the clock-trunk rule misses on the same net
(194 shapes). Its sign-off run reads OPEN on the DRC item that
``signoff/pending`` lists, and every read-back of the hand-off passes.

Run flow-21 (flow-21.rst) is ``make signoff FLOW_THREADS=14`` from a clean
clone of 0123edd with an empty build, which moves a split leaf's buffer to
the centre of the registers it keeps. Its placement equals flow-20's. Its
route stage left no trunk below M6 after eight passes (flow-20: 41 shapes
on 3 nets after twelve) and 3 router violations. Its first ECO round
stopped at 0123edd on a locked buffer; continued at 211514f from the
route stage's database, the round's trunk passes left no stray, but its
routing ended at 1,999 violations after two retries on pins without
access, and the run was stopped in the second round; a trial of the
round at e95a8d9, which puts the split's buffers back, failed the same way
on the same database, and a fresh router session on that trial's written
database reported 0 violations. Later trials of the round's routing in
new sessions on the trial's database converged to 2 markers at the
payload memory's pins (flow-21.rst, section 6).

Run flow-22 (flow-22.rst) takes flow-21's build through the first ECO
round again at 21bd9cf, whose ECO rounds call the router once a session
and route again in a new session after a stop on pins without access or
with markers left; the stages up to routing kept flow-21's databases
(same input files). The first two sessions stopped on the same
scan-enable pins as before, the third converged (4,023 to 3 violations),
and two more sessions for the markers left 4, all at unused pins of the
payload memory; the clock-trunk rule holds on the round's database (0
shapes below M6). Its eco row is sign-off's extraction of that database
as the second round read it, with the round's router count. It was
stopped there; a trial with keep-outs beside the memories' unused pins
(785c1fa) routed the round's last session to 0 markers. Its route row is
sign-off's extraction of the routed database as the first ECO round read
it, with the route stage's router count. It made no release.

Run flow-23 is the release run of release 2.2 (flow-23.rst): one
``make signoff FLOW_THREADS=14`` from a clean clone of 1b6f71e with an
empty build, with the ECO rounds' router sessions and the keep-outs beside
unused memory pins. Its stages to the tree equal flow-21's. Its route
stage left no trunk below M6 after seven passes and 0 router violations,
and each ECO round routed to 0 markers in its first session. Its route
and eco rows are sign-off's extraction of the routed database as the
first and second ECO rounds read it. Its sign-off run reads OPEN on the
DRC item that ``signoff/pending`` lists, and every project check passes,
the clock-trunk rule included; the hand-off's netlist read-back misses by
1.437 ps of hold at SS, since the hand-off SDC's reference register for
the port budgets is chosen otherwise in OpenSTA's ``sta``. The hand-off
mended at c958f23 passes every read-back on the run's build.

Run flow-24 is the release run of release 2.2 (flow-24.rst): one
``make signoff FLOW_THREADS=14`` from a clean clone of b853005 with an
empty build, whose hand-off SDCs name the memory masters to the SDC
helper's clock arrival procedure (c958f23). Every stage gives flow-23's
result, the final netlist the same file, and its sign-off run reads OPEN
on the DRC item that ``signoff/pending`` lists with flow-23's figures.
Every project check passes and every read-back of the hand-off passes, the
netlist's hold at SS equal to sign-off's (18.405 ps), so ``make signoff``
exits 0.
