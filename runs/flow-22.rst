===================================================================
flow-22: first ECO round in new router sessions, on flow-21's route
===================================================================

1 Purpose
=========

Run flow-22 takes flow-21's build (a clean clone of 0123edd, stages up to
the route stage) through the first ECO round again at 21bd9cf, whose ECO
rounds call the detailed router once a session (section 2). The stages up
to routing kept their databases: their input files at 21bd9cf are those
of 0123edd, so each stage's record matched and ``make`` kept it. The run
was made by a script outside the repository that runs ``make finish`` and
the rest of the ``make signoff`` recipe, in the clone's path
(``/work/rel22``), with ``FLOW_THREADS=14``. It is not a release run.
It was stopped after the first ECO round (section 4).

Two release runs (``make signoff FLOW_THREADS=14`` from clean clones of
b3407e1, then 5755280, empty builds) were started earlier the same day
and stopped in synthesis and in global routing, each once the flow had
changed under it; they made no figures.

2 The flow's change
===================

- b3407e1: when the router stops on pins without access (DRT-1231),
  ``flow/eco_route.tcl`` takes the wires off the nets round those pins,
  writes the database and exits with status 3, and the make recipe routes
  that database again in a new OpenROAD session. The router is no longer
  called twice in one session (``runs/flow-21.rst``, sections 4 to 6).
- 5755280: a session that ends with 1 to 100 markers sends its database,
  with the wires round each marker taken out, to a new session too.
- 21bd9cf: the nets that a marker names lose their wires as well; a
  session stops at 20 router iterations, and a round has at most five
  sessions.

3 First ECO round
=================

The round read setup -26.4 ps and hold -1.8 ps on sign-off's extraction
of the routed database, as in flow-21. Its leaf split moved 4 buffers and
put them back (FLW-0976); setup repair reached +25.1 ps, 12 hold-margin
buffers went ahead of register pins under 10 ps at FF, and hold repair
ended at setup -1.0 ps and hold +10.0 ps. 445 new, resized or moved cells,
909 nets to route again. Trunk passes: 46 shapes below M6 on 7 nets, 7 on
1, then 0 with every trunk wired.

Router sessions (violations after each iteration):

======= ================================================================ =======
Session Result                                                           Markers
======= ================================================================ =======
1       stopped on ``u_release.g_table[33].way[6]`` SE (DRT-1231);       \-
        62 nets lost their wires
2       stopped on ``g_window[8].mask[3]`` and ``g_table[11].set[17]``   \-
        SE (DRT-1231); 159 nets lost their wires
3       4,023, 221, 95, 10, 10, 3, then 3 to the end                     3
4       48, 5, 5, 4, 4, 3 ... 3, 5, 4, 4, 4                              4
5       44, ... (last session)                                           4
======= ================================================================ =======

So the new sessions did what the in-session retry of flow-21 did not: the
round's nets routed to a handful of markers. The four markers of the last
session are all M4 end-of-line keep-outs at the payload memory's pin edge
(x 112.969 um, y 63.82 to 64.08 um), between the used read-data nets
``u_tracker.g_payload.u_payload.read_data[28]`` and ``[35]`` and the
unused output pins of bits 44 to 47 (nets with one pin and no wire). The
round took 6,823 s (flow-20: 3,450 s), of which the five sessions took
about 58 minutes.

Figures of the round's database (``eco.odb``):

- ``scripts/check_rules.tcl`` on it: clock trunks 0 violations (1,503
  trunk nets, 98,293 shapes on M6 and M7), padding 0, reserved tracks 0.
  The trunk miss of flow-19 and flow-20 does not recur here.
- Sign-off's extraction, as the second round read it: setup -23.3 ps,
  hold +1.3 ps (flow-20's second round read its first round's result and
  ended at +26.6 / +12.9 ps).

4 Stopped
=========

The run was stopped at the start of the second round. That round's
router would meet the same four markers, and its marker sessions, which
had not removed them in the first round, would have taken the run past
the time left for it; a layout with router markers fails sign-off's
routing check. Sign-off's own checker counts such markers: ``signoff run --only
routing`` (signoff 1.6d, outside the repository) on flow-21's trial
database failed on exactly its two markers (rules/Lef58EolKeepOut/M4,
``read_data[35]`` against ``read_data[45]`` and ``[46]`` at x 112.969 um,
y 63.924 and 63.972 um), with every other routing item passed.

5 Trial: keep-outs beside the unused memory pins
================================================

Every marker that flow-21 and this run left at the payload memory lies
between a used read-data net running up the pin edge and an unused pin.
``flow/pin_keepout.tcl`` puts an obstruction on M3, M4 and M5 from a
memory's edge 0.4 um outwards beside each run of three or more unused
signal pins (three runs: the payload memory's bits 43 to 63 and one run
on each ingress queue memory). Trial on the input database of this
run's fifth session (held trunks), outside the repository, with the wires
of the 174 nets whose guides pass within 1 um of a keep-out taken out,
then ``flow/eco_route.tcl`` at 14 threads:

- keep-outs 48 nm beyond the first and last unused pin: 933, 56, 7, 2, 2,
  then 1 marker to the end, in both sessions: M4 spacing between the
  keep-out and the wire of the used pin just below it (bit 42). So the
  keep-out now runs from the first pin's lower edge to the last pin's
  upper edge.
- with that change (785c1fa's ``flow/pin_keepout.tcl``): 942, 54, 5 and
  0 markers in one session, which then released the trunks, filled and
  saved. Sign-off's checks were not run on that database.

6 Not run and open
==================

- No layout of this flow has been through the second ECO round, finish,
  the project's checks, sign-off or the hand-off; release 2.1 (run
  flow-20) stays the release.
- The keep-outs of section 5 enter the flow at the global-routing stage
  (``flow/route.tcl``, 785c1fa), so synthesis, floorplan, placement and
  the tree stage of the next release run repeat flow-21's; the route
  stage's and both ECO rounds' routing with them has not been run, and
  whether the route stage's trunk passes again leave every trunk on M6
  and M7 is not known.
- Why the release table's scan-enable pins lose their access points in
  the first two sessions of the first round is not known; the third
  session finds them.
- Each session deletes the router's report before it routes, so only the
  last session's report is kept in the build.
