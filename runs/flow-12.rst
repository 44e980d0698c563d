==============================================
flow-12: ECO round again on the release layout
==============================================

1 Purpose
=========

The run took the routed database of release run flow-11 and made the ECO
round, fill and GDS, the project's checks, the sign-off run and the
hand-off again, from commit 7812fc4, on 8 threads. The files that feed the
stages up to routing are the same in 7812fc4 and 089d7be, so ``make
signoff`` on 7812fc4 rebuilds this layout. The ECO round changed in three
ways: hold is repaired to 5 ps instead of 20 ps, ``test_mode`` is freed
with ``scan_en`` for slew repair, and the 57 clock buffers that drive
nothing are removed. The first try stopped after the hold repair, because
removed cells' handles were reused and the round looked its locked cells
up by handle; they are now kept by name.

2 Results
=========

.. code-block:: text

    [INFO FLW-0991] Routed: setup -44.4 ps, hold 1.0 ps.
    [INFO FLW-0987] Removed 57 clock buffers that drive nothing.
    [INFO FLW-0994] After setup repair: setup 25.2 ps.
    [INFO RSZ-0032] Inserted 43 hold buffers.
    [INFO FLW-0990] 141 new, resized or moved cells, 348 nets to route again.

========================= ================== ==================
Figure                    flow-11            flow-12
========================= ================== ==================
ECO hold buffers          4,671              43
Nets routed again         9,498              348
ECO round                 1,907 s            1,533 s
Setup WNS, func SS        -45.2 ps (8)       -56.8 ps (5)
Hold WNS, FF              +0.8 ps            -0.28 ps (2)
Slew misses               8 pins             0
Placed cells              85,474             80,791
Utilization, final        60.7%              58.9%
SLVT share                10.0%              10.6%
Clock trunks (rule)       4,845 shapes       5,682 shapes
Core skew SS / TT / FF    87.9 / 67.2 / 55.0 89.8 / 68.5 / 56.0 ps
Port registers SS         27.4 ps            27.4 ps
========================= ================== ==================

The slew misses on ``test_mode`` are gone. The setup miss is the same path
in both runs, from ``u_tracker.completion_header[3]`` to the enable of
tracker entry 37's clock gate, and both ECO rounds read +25.2 ps after their
setup repair. With only 348 nets routed again in flow-12, the 4,671 hold
buffers of flow-11 were not the cause of its setup loss, as flow-11.rst
first supposed. The round's log warns that nets without parasitics are
timed by wire load models (EST-0027): the nets that the repair makes or
changes have no extraction until they are routed, which is the likely
cause. It was not confirmed in this session; the round should estimate
those nets before it trusts its own slack.
Hold repair to 5 ps left two port paths from ``dt_token_ready`` 0.28 ps
short at FF after routing, so 5 ps is too little there.

Sign-off, run with the pending rows of flow-11, gave SIGNOFF FAIL with 26
checks passed: ``slack`` failed on setup and on the new hold miss, and
``electrical`` only on its slew row, which no longer matched a miss.
IR drop, DRC, routing, LVS, clocks and the mutants passed.

The release stays flow-11. This run shows the state of the flow at
7812fc4; its misses are the rows of ``signoff/pending``.
