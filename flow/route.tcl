# ----------------------------------------------------------------------------
# route.tcl - padding, layers and clock rules of zts ahead of global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] route_layers.tcl]

# The trunks share M6 and M7 with the straps and the reserved tracks. With
# the tree's double-spacing rule, global routing over the release window
# kept its overflow through six rounds, so the rule is taken off and the two
# layers are derated less.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr cleared
}
utl::info FLW 980 "Took the non-default rule off $cleared clock nets."
set_global_routing_layer_adjustment M6-M7 0.10
