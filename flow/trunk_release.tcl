# ----------------------------------------------------------------------------
# trunk_release.tcl - end the hold of the clock trunks of zts
# ----------------------------------------------------------------------------

# trunk_route.py holds each routed trunk net as special wiring while the
# other nets are routed. Here each held net loses that copy and is an
# ordinary net again, with the wire that the trunk pass gave it, and
# without guides. Sourced after detailed routing (the route stage's POST_DETAIL_ROUTE_TCL and the
# repair rounds).

proc zts_release_trunks {} {
    set block [ord::get_db_block]
    set released 0
    set unwired {}
    foreach net [$block getNets] {
        set property [odb::dbBoolProperty_find $net zts_trunk_hold]
        if {$property eq "NULL"} continue
        $net destroySWires
        $net clearSpecial
        odb::dbProperty_destroy $property
        set guides [odb::dbStringProperty_find $net zts_trunk_guides]
        if {$guides ne "NULL"} { odb::dbProperty_destroy $guides }
        if {[$net getWire] eq "NULL"} { lappend unwired [$net getName] }
        incr released
    }
    if {[llength $unwired]} {
        utl::error FLW 944 "[llength $unwired] released trunk nets have no wire, first [lindex $unwired 0]."
    }
    utl::info FLW 945 "Released $released held trunk nets."
    return $released
}

zts_release_trunks
