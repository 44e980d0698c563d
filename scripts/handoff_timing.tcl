# ----------------------------------------------------------------------------
# handoff_timing.tcl - Liberty timing model of zts at one corner
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=final.odb ZTS_SPEF=SS.spef ZTS_CORNER=SS ZTS_OUT=zts_SS.lib
#        openroad -exit scripts/handoff_timing.tcl
# One corner a session: with several corners loaded, the fast view takes the
# slow clock-to-output.

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {ZTS_DB ZTS_SPEF ZTS_CORNER ZTS_OUT} {
    if {![info exists ::env($name)]} { puts "ERROR  $name is not set"; exit 1 }
}
set corner $::env(ZTS_CORNER)
if {$corner ni {SS TT FF}} { puts "ERROR  no corner $corner"; exit 1 }

source $root/scripts/handoff_common.tcl
suppress_message STA 1212
handoff_read_libs $corner
read_db $::env(ZTS_DB)
read_spef $::env(ZTS_SPEF)

set ::clock_tree_built 1
source $root/constraints/zts_views.sdc

# A loaded net without parasitics would enter the model as an ideal wire.
lassign [handoff_unannotated_loads] unannotated loaded
if {[llength $loaded]} { puts "ERROR  [llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"; exit 1 }
puts [format "corner %s, setup_wns %.2f ps, hold_wns %.2f ps, %d unannotated drivers without loads" \
    $corner [sta::worst_slack -max] [sta::worst_slack -min] $unannotated]

write_timing_model -library_name zts_$corner -cell_name zts $::env(ZTS_OUT)
puts "model written to $::env(ZTS_OUT)"
