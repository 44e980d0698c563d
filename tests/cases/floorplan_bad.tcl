# ----------------------------------------------------------------------------
# floorplan_bad.tcl - placed zts with floorplan faults for the check
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=placed.odb ZTS_BAD=bad.odb openroad -exit tests/cases/floorplan_bad.tcl
# The floorplan check must fail on macro_orientation, macro_legal,
# reserved_tracks, scan_flops, clock_pins, outline and start_utilization for
# the database this writes.

read_db $::env(ZTS_DB)
set block [ord::get_db_block]

# West tag macro turned to face the west edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [regexp {u_bank0} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus LOCKED
        break
    }
}

# Metadata macro moved 12 nm up, off the M4 tracks
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + round(0.012 * [$block getDbUnitsPerMicron])}]
        $inst setPlacementStatus LOCKED
        break
    }
}

# One reserved track opened
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}

# One scan flop with its scan pins left open
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
    [$inst findITerm SE] disconnect
    [$inst findITerm SI] disconnect
    break
}

# The fabric clock moved 20 um from the west end of the north edge
set pin [lindex [[$block findBTerm hclk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
set x [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
odb::dbBox_create $pin $layer $x $y0 [expr {$x + $x1 - $x0}] $y1

# The die widened by 10 um, off 3:2
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
    [expr {[$die xMax] + round(10.0 * [$block getDbUnitsPerMicron])}] [$die yMax]]

# The starting area taken before the scan swap
set synthesized [odb::dbDoubleProperty_find $block zts_synth_cell_area]
[odb::dbDoubleProperty_find $block zts_start_cell_area] setValue [$synthesized getValue]

write_db $::env(ZTS_BAD)
