# ----------------------------------------------------------------------------
# pins.tcl - port sides of zts by interface
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set middle  [expr {($core_x0 + $core_x1) / 2}]

# Vertical span of a macro column, for the pins above and below it.
proc column_span {group} {
    set layout [zts_macro_layout]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set low 1e9
    set high -1e9
    foreach inst [zts_macros $group] {
        set y [lindex [dict get $layout [$inst getName]] 1]
        set low  [expr {min($low, $y)}]
        set high [expr {max($high, $y + double([[$inst getMaster] getHeight]) / $dbu)}]
    }
    return [list [expr {$low - $::zts(halo)}] [expr {$high + $::zts(halo)}]]
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return [lsort -dictionary -unique $names]
}

proc span {side low high} {
    return [format "%s:%.3f-%.3f" $side $low $high]
}

# ----------------------------------------------------------------------------
# West edge: rasterizer below the lookahead queue, depth test above it
# ----------------------------------------------------------------------------

lassign [column_span queue] queue_low queue_high
set_io_pin_constraint -pin_names [ports rast_*] -region [span left [expr {$core_y0 + 1}] $queue_low]
set_io_pin_constraint -pin_names [ports dt_*]   -region [span left $queue_high [expr {$core_y1 - 1}]]

# ----------------------------------------------------------------------------
# East edge: requests above the metadata macros, returns and write-backs below
# ----------------------------------------------------------------------------

lassign [column_span meta] meta_low meta_high
set_io_pin_constraint -pin_names [ports l2_req*] -region [span right $meta_high [expr {$core_y1 - 1}]]
set_io_pin_constraint -pin_names [ports l2_cpl* l2_wb*] -region [span right [expr {$core_y0 + 1}] $meta_low]

# ----------------------------------------------------------------------------
# North edge: AHB-Lite over the control unit, with its clock and reset
# ----------------------------------------------------------------------------

# hclk and hresetn sit beside the bus, so that the fabric tree and the
# fabric reset synchronizer stay with the control unit. From the south edge
# the synchronizer was placed by its port, 100 um from the rest of its leaf.
set_io_pin_constraint -pin_names [ports ahb_*] -region [span top [expr {$middle - 25}] [expr {$middle + 25}]]
set_io_pin_constraint -pin_names [ports hclk hresetn] -region [span top [expr {$middle + 26}] [expr {$middle + 30}]]

# ----------------------------------------------------------------------------
# South edge: core clock and reset in the middle, test ports beside them
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports clk rst_n] -region [span bottom [expr {$middle - 2}] [expr {$middle + 2}]]
set_io_pin_constraint -pin_names [ports scan_en scan_in*] -region [span bottom [expr {$middle - 14}] [expr {$middle - 3}]]
set_io_pin_constraint -pin_names [ports test_mode scan_out*] -region [span bottom [expr {$middle + 3}] [expr {$middle + 14}]]
