# ----------------------------------------------------------------------------
# pdn.tcl - power grid of zts, rails to M9 pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# The M5 straps carry the via stacks up to M8, whose M7 landings must miss
# the reserved tracks. Their pitch is a whole number of reserved periods and
# each strap is centred between two reserved tracks.
set m7 [$tech findLayer $::zts(reserved_layer)]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set reserved_period [expr {$m7_pitch * $::zts(reserved_every)}]
set first_reserved [expr {double([lindex $m7_tracks 0]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Straps every 17 periods (5.44 um) left 2.35% of drop at the payload
# macro in flow-08. Every 8 periods, with the denser M8 and M9 below, the
# same placement read 0.84% on VDD and 0.76% on VSS.
set m5_width  0.120
set m5_pitch  [expr {8 * $reserved_period}]
set m5_centre [expr {$first_reserved + $reserved_period / 2}]
while {$m5_centre < $core_x0 + 0.3} { set m5_centre [expr {$m5_centre + $reserved_period}] }
set m5_offset  [expr {$m5_centre - $m5_width / 2 - $core_x0}]
set m5_spacing [expr {$reserved_period - $m5_width}]

set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.513
set m6_gap     [expr {$m6_pitch - 2 * $m6_width - $m6_spacing}]

# One VDD and one VSS M8 strap sit in every gap between M6 pairs, so the
# M6 landings of the M5 to M8 stacks touch no M6 strap. A stack's M6 landing
# is nearly as tall as the M8 strap and M6 may be at most 640 nm tall
# (M6.W.2), so M8 stays at 0.672 um and is made up for in number.
set m8_width   0.672
set m8_spacing 1.96
set m8_pitch   $m6_pitch
set m8_offset  [expr {$m6_offset + 2 * $m6_width + $m6_spacing + ($m6_gap - 2 * $m8_width - $m8_spacing) / 2}]

set m9_width   1.6
set m9_pitch   10.88
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The memories' supply pins run across them on M4, under the M5 straps.
set memories {}
foreach group {queue west east meta payload} {
    foreach inst [zts_macros $group] { lappend memories [[$inst getMaster] getName] }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] \
    -halo [list $::zts(halo) $::zts(halo) $::zts(halo) $::zts(halo)] -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}
