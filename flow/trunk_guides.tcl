# ----------------------------------------------------------------------------
# trunk_guides.tcl - clock trunk guides of zts on M6 and M7
# ----------------------------------------------------------------------------

# Global routing took 219 of the 1,014 trunk nets below M6 for whole runs of
# gcells, although their layer range was M6 to M7 (flow-08), and the
# detailed router follows the guides. Each such guide is moved up here: a
# run along x to M6, a run along y to M7, a single gcell to both. Every
# gcell that holds a pin of the net keeps a full stack from M1 to M7, so
# that the moved runs still reach the pins.

# Nets from the clock ports through buffers, inverters and clock gates that
# drive no register or memory.
proc zts_trunk_nets {} {
    set block [ord::get_db_block]
    set visit {}
    foreach port {clk hclk} { lappend visit [[$block findBTerm $port] getNet] }
    set seen {}
    set trunks {}
    while {[llength $visit]} {
        set visit [lassign $visit net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]] ||
                [[$iterm getMTerm] getName] ni {A CLK}} {
                set leaf 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend visit [$output getNet] }
            }
        }
        if {!$leaf} { lappend trunks $net }
    }
    return $trunks
}

proc zts_lift_trunk_guides {nets} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set top_level [$m6 getRoutingLevel]
    set stack {}
    foreach name {M1 M2 M3 M4 M5 M6 M7} { lappend stack [$tech findLayer $name] }

    set lifted_nets 0
    set lifted_guides 0
    foreach net $nets {
        set low {}
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] < $top_level} { lappend low $guide }
        }
        if {![llength $low]} continue

        # gcells of the net's pins, as {xMin yMin xMax yMax}
        set pin_cells {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            set cell [zts_gcell_of $xs $ys $cx $cy]
            dict set pin_cells $cell 1
        }

        set moved 0
        foreach guide $low {
            set box [$guide getBox]
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $pin_cells $bounds]} continue
            set cells_x [zts_gcell_span $xs [$box xMin] [$box xMax]]
            set cells_y [zts_gcell_span $ys [$box yMin] [$box yMax]]
            set rect [odb::Rect]
            $rect init {*}$bounds
            odb::dbGuide_destroy $guide
            if {$cells_x > 1} {
                odb::dbGuide_create $net $m6 $m6 $rect 0
            } elseif {$cells_y > 1} {
                odb::dbGuide_create $net $m7 $m7 $rect 0
            } else {
                odb::dbGuide_create $net $m6 $m7 $rect 0
                odb::dbGuide_create $net $m7 $m7 $rect 0
            }
            incr moved
        }
        if {!$moved} continue

        # Full stack at every pin gcell
        foreach bounds [dict keys $pin_cells] {
            set rect [odb::Rect]
            $rect init {*}$bounds
            for {set i 0} {$i < 6} {incr i} {
                odb::dbGuide_create $net [lindex $stack $i] [lindex $stack [expr {$i + 1}]] $rect 0
            }
            odb::dbGuide_create $net $m7 $m7 $rect 0
        }
        incr lifted_nets
        incr lifted_guides $moved
    }
    utl::info FLW 985 "Moved $lifted_guides trunk guides below M6 up to M6 and M7 on $lifted_nets nets."
    return $lifted_nets
}

# gcell bounds {xMin yMin xMax yMax} around a point
proc zts_gcell_of {xs ys x y} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    lassign [zts_grid_interval $xs $x [$die xMax]] x0 x1
    lassign [zts_grid_interval $ys $y [$die yMax]] y0 y1
    return [list $x0 $y0 $x1 $y1]
}

proc zts_grid_interval {lines value limit} {
    set low [lindex $lines 0]
    set high $limit
    foreach line $lines {
        if {$line <= $value} {
            set low $line
        } else {
            set high $line
            break
        }
    }
    return [list $low $high]
}

# Number of gcells between two grid-aligned coordinates
proc zts_gcell_span {lines low high} {
    set count 0
    foreach line $lines {
        if {$line >= $low && $line < $high} { incr count }
    }
    return [expr {max($count, 1)}]
}
