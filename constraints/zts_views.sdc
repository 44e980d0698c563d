# ----------------------------------------------------------------------------
# zts_views.sdc - function mode of zts for the block's timing views
# ----------------------------------------------------------------------------

# The views take function mode as sign-off reads it, less the boundary
# electrical lines, which belong to the top level:
# - write_timing_model counts a port driving cell into every arc (about 25 ps);
# - the output arcs are tables over the top's load, and an output load set
#   here stays in the reduced parasitics, so it would be counted twice (28 ps
#   at SS on rast_ready).
# The function SDC is read with both commands turned into no-ops, so that the
# two files can't drift apart.
rename set_driving_cell zts_views_set_driving_cell
rename set_load zts_views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
source [file join [file dirname [info script]] zts_func.sdc]
rename set_driving_cell {}
rename set_load {}
rename zts_views_set_driving_cell set_driving_cell
rename zts_views_set_load set_load
