# ----------------------------------------------------------------------------
# eco.tcl - timing ECO round on the routed zts database
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=final.odb ZTS_ECO_DB=eco.odb openroad -exit flow/eco.tcl
# Only new and resized cells move, and only their nets are routed again.

source [file join [file dirname [info script]] setup.tcl]

zts_read_corners
read_db $::env(ZTS_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::zts_scan_free 1
source $::env(ZTS_ROOT)/constraints/zts_func.sdc
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Freeze placement
# ----------------------------------------------------------------------------

remove_fillers
set before {}
set held {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -hold -hold_margin 20
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets of new and resized cells lose their wires, since the router keeps
# wires that no longer reach a pin.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 990 "[dict size $touched] nets of changed cells to route again."

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ZTS_ECO_DB)
