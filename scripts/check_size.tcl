# ----------------------------------------------------------------------------
# check_size.tcl - utilization and threshold voltage mix of final zts
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=final.odb openroad -exit scripts/check_size.tcl
# Exits 1 on any failed or unrunnable item.

set start_utilization 0.52
set final_ceiling     0.75
set slvt_share        0.25

set failures 0
proc result {name ok detail} {
    global failures
    puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

if {![info exists ::env(ZTS_DB)] || ![file exists $::env(ZTS_DB)]} {
    puts "FAIL  database           ZTS_DB names no file"
    exit 1
}
read_db $::env(ZTS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

set cells 0
set unknown {}
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    if {[string match TAPCELL* $name]} {
        dict set area taps [expr {[dict get $area taps] + $size}]
        continue
    }
    incr cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr vt_count $vt
    } else {
        lappend unknown $name
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set start_cells [odb::dbDoubleProperty_find $block zts_start_cell_area]
set start_macros [odb::dbDoubleProperty_find $block zts_start_macro_area]
if {$start_cells eq "NULL" || $start_macros eq "NULL"} {
    result start_utilization 0 "the database holds no starting area"
} else {
    set start [expr {([$start_cells getValue] + [$start_macros getValue]) / $core_area}]
    result start_utilization [expr {abs($start - $start_utilization) < 0.005}] \
        [format "%.2f %% as placement starts, target %.0f %%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
}

set final [expr {([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]
result final_utilization [expr {$cells > 0 && $final <= $final_ceiling}] \
    [format "%.1f %% of %.0f um2 (cells %.0f, taps %.0f, macros %.0f um2), ceiling %.0f %%" [expr {100 * $final}] \
        $core_area [dict get $area cells] [dict get $area taps] [dict get $area macros] [expr {100 * $final_ceiling}]]

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

set share [expr {$cells ? double([dict get $vt_count SL]) / $cells : 1.0}]
result slvt_share [expr {$cells > 0 && ![llength $unknown] && $share <= $slvt_share}] \
    [format "%d SLVT of %d cells, %.1f %% (LVT %d, RVT %d)%s, limit %.0f %%" [dict get $vt_count SL] $cells \
        [expr {100 * $share}] [dict get $vt_count L] [dict get $vt_count R] \
        [expr {[llength $unknown] ? ", [llength $unknown] of no known Vt, first [lindex $unknown 0]" : ""}] \
        [expr {100 * $slvt_share}]]

if {$failures} {
    puts "SIZE CHECK FAILED: $failures"
    exit 1
}
puts "SIZE CHECK PASSED"
exit 0
