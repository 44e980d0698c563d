# ----------------------------------------------------------------------------
# eco.tcl - timing ECO round on the routed zts database
# ----------------------------------------------------------------------------

# Run in a session that has read the routed database and the slow and fast
# parasitics. Only new and resized cells move.

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
source $::env(ZTS_ROOT)/constraints/zts_func.sdc

# ----------------------------------------------------------------------------
# Freeze placement
# ----------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_timing -setup -hold
source $::env(ZTS_ROOT)/flow/padding.tcl
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route
