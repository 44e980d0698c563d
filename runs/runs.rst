=======================
zts implementation runs
=======================

1 Runs
======

Each row is one run of the flow from synthesis, with the figures of the last
stage that it reached. Timing is at the slow corner (SS, 0.63 V, 100 C) in
function mode, with 5% derates, the uncertainties and ideal clocks, on
placement parasitics. Figures that rest on the memories' typical-only view
are estimates. Overflow is the global placer's last overflow, and the DRC
count is given once a run is routed.

======== ========= ============ ======== ========== ======= ======== ===== ====== =======
Run      Commit    Stage        WNS (ps) TNS (ps)   Hold    Overflow DRC   Cells  Util
======== ========= ============ ======== ========== ======= ======== ===== ====== =======
flow-01  ba4525c+  place        -130.5   -180419    +12.9   0.19     \-    80829  56.4 %
flow-02  ba4525c+  place        -119.6   -102707    +12.8   0.19     \-    79720  56.0 %
flow-03  ba4525c+  place        -70.4    -22569     +12.6   0.19     \-    79858  56.2 %
======== ========= ============ ======== ========== ======= ======== ===== ====== =======

Both runs used RTL from the working tree on top of commit ba4525c, before it
was committed. Cells are placed standard cells without taps and endcaps, and
utilization counts cells, taps and macros over the core. The record of each
run that decided something is in its own file (flow-01.rst).
