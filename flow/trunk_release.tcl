# ----------------------------------------------------------------------------
# trunk_release.tcl - end the hold of the clock trunks of zts
# ----------------------------------------------------------------------------

# trunk_route.py holds each routed trunk net as special wiring while the
# other nets are routed, and keeps the net's wire as text. Here each held net
# gets that wire back (in flow-14 the router dropped the wire of a held net)
# and its guides, loses the special copy, and is an ordinary net again. The
# guides let a trunk pass of a later ECO round route a stray trunk again: in
# flow-15, released without them, 23 of the first round's 58 stray trunks
# could not be routed again.
# Sourced after detailed routing (the route stage's POST_DETAIL_ROUTE_TCL and
# the repair rounds).

# The wire from the text of trunk_route.py's wire_text: 'P layer' starts a
# path, 'p x y' and 'e x y ext' are points, 't via' and 'v via' tech and
# block vias, 'r x0 y0 x1 y1' a patch.
proc zts_set_wire {net text} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item [split $text ";"] {
        set args [lassign $item kind]
        switch -- $kind {
            P { $encoder newPath [$tech findLayer [lindex $args 0]] ROUTED }
            p { $encoder addPoint {*}$args }
            e { $encoder addPoint {*}$args }
            t { $encoder addTechVia [$tech findVia [lindex $args 0]] }
            v { $encoder addVia [$block findVia [lindex $args 0]] }
            r { $encoder addRect {*}$args }
            default { utl::error FLW 947 "Unknown wire item '$item' of [$net getName]." }
        }
    }
    $encoder end
}

# The guides from the text of trunk_route.py's hold: per guide 'layer
# via_layer x0 y0 x1 y1 congested jumper to_term', via_layer '-' for none.
proc zts_set_guides {net text} {
    set tech [ord::get_db_tech]
    set count 0
    foreach item [split $text ";"] {
        if {$item eq ""} continue
        lassign $item layer via x0 y0 x1 y1 congested jumper to_term
        set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
            [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
        incr count
    }
    return $count
}

proc zts_release_trunks {} {
    set block [ord::get_db_block]
    set released 0
    foreach net [$block getNets] {
        set property [odb::dbBoolProperty_find $net zts_trunk_hold]
        if {$property eq "NULL"} continue
        set wire [odb::dbStringProperty_find $net zts_trunk_wire]
        if {$wire eq "NULL"} { utl::error FLW 944 "Held trunk net [$net getName] has no stored wire." }
        zts_set_wire $net [$wire getValue]
        $net destroySWires
        $net clearSpecial
        set guides [odb::dbStringProperty_find $net zts_trunk_guides]
        if {$guides eq "NULL"} { utl::error FLW 951 "Held trunk net [$net getName] has no stored guides." }
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        zts_set_guides $net [$guides getValue]
        foreach name {zts_trunk_hold zts_trunk_wire zts_trunk_guides} {
            foreach kind {Bool String} {
                set stored [odb::db${kind}Property_find $net $name]
                if {$stored ne "NULL"} { odb::dbProperty_destroy $stored }
            }
        }
        incr released
    }
    utl::info FLW 945 "Released $released held trunk nets."
    return $released
}

zts_release_trunks
