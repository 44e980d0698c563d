# ----------------------------------------------------------------------------
# padding.tcl - one site each side of cells with six or more signal pins
# ----------------------------------------------------------------------------

# Sourced ahead of every placement and legalization step, since the padding
# is not kept in the database.

source [file join [file dirname [info script]] setup.tcl]

set padded [zts_padded_masters]
if {![llength $padded]} {
    utl::error FLW 930 "No master has $::zts(pad_min_pins) or more signal pins."
}
set_placement_padding -masters $padded -left $::zts(pad_sites) -right $::zts(pad_sites)
utl::info FLW 931 "Padding of $::zts(pad_sites) site on [llength $padded] masters."
