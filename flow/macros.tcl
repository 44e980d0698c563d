# ----------------------------------------------------------------------------
# macros.tcl - memory placement of zts by band
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The halos follow with the rows, since the macro placer that runs next
# rejects a halo that reaches past the core.
dict for {name spec} [zts_macro_layout] {
    lassign $spec x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    utl::info FLW 920 [format "%-34s %-20s %8.3f %8.3f %s" $name [[$inst getMaster] getName] $x $y $orientation]
}

