# ----------------------------------------------------------------------------
# handoff_abstract.tcl - raw abstracts and netlists of the routed zts
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=final.odb ZTS_OUT=handoff ZTS_WORK=handoff/work
#        openroad -exit scripts/handoff_abstract.tcl
# handoff_lef.py builds the abstract from the two LEFs and the track file
# that this writes.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/handoff_common.tcl
foreach name {ZTS_DB ZTS_OUT ZTS_WORK} {
    if {![info exists ::env($name)]} { puts "ERROR  $name is not set"; exit 1 }
}
set out $::env(ZTS_OUT)
set work $::env(ZTS_WORK)
read_db $::env(ZTS_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------

# The bloated abstract gives the pins and one outline rectangle a layer, the
# plain one the grid's own shapes on M8.
write_abstract_lef -bloat_occupied_layers $work/zts_bloat.lef
write_abstract_lef $work/zts_shapes.lef

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# Outline, wire width, pitch and reserved centres, in microns from the die's
# origin
lassign [handoff_reserved_tracks $root/scripts/check_rules.tcl] layer tracks reserved
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set file [open $work/tracks.txt w]
puts $file [format "die %.4f %.4f %.4f %.4f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
puts $file "layer [$layer getName]"
puts $file [format "width %.4f" [expr {[$layer getWidth] / $dbu}]]
puts $file [format "pitch %.4f" [expr {([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]]
foreach x $reserved { puts $file [format "reserved %.4f" [expr {$x / $dbu}]] }
close $file
puts "[llength $reserved] of [llength $tracks] [$layer getName] tracks reserved"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

write_verilog $out/zts.v
write_verilog -include_pwr_gnd $out/zts.pg.v
puts "netlists written to $out"
