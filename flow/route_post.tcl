# ----------------------------------------------------------------------------
# route_post.tcl - clock trunk guides of zts after global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] trunk_guides.tcl]

zts_lift_trunk_guides [zts_trunk_nets]
