# ----------------------------------------------------------------------------
# check_floorplan.tcl - placed zts against its floorplan and scan targets
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=placed.odb openroad -exit scripts/check_floorplan.tcl
# Exits 1 on any failed or unrunnable check.

set root [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization     0.52
set aspect          1.5
set placed_ceiling  0.75
set min_halo        2.0
set min_row         14.0
set pin_channel     6.0
set reserved_layer  M7
set reserved_every  5
set signal_top      M7
set supply_layers   {M8 M9}
set pin_layer       M9
set pad_min_pins    6

# group  master  instance pattern  side the pins face  count
set groups {
    queue   fakeregfile_128x64 {u_ingress[./].*memory$} east 2
    west    fakeram7_128x64    {u_bank[01][./].*memory$} east 4
    east    fakeram7_128x64    {u_bank[23][./].*memory$} west 4
    meta    fakeram_256x64     {u_meta[./].*memory$}    west 2
    payload fakeregfile_64x64  {u_tracker[./].*memory$} west 1
}

# prefix  die edge
set sides {
    rast_  west
    dt_    west
    l2_    east
    ahb_   north
    clk    south
    rst_n  south
    hclk   north
    hresetn north
    scan_  south
    test_mode south
}

set failures 0
proc result {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

if {![info exists ::env(ZTS_DB)] || ![file exists $::env(ZTS_DB)]} {
    puts "FAIL  database               ZTS_DB names no file"
    exit 1
}
read_db $::env(ZTS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} { return [expr {$value / $::dbu}] }

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set config [read [open $root/flow/config.mk]]
set settings {}
foreach line [split $config \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
proc setting {key} {
    if {![dict exists $::settings $key]} { return "" }
    return [dict get $::settings $key]
}

result routing_layers [expr {[setting MAX_ROUTING_LAYER] eq $signal_top && [setting MIN_ROUTING_LAYER] ne ""}] \
    "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

# A hook pads if it is padding.tcl or sources it.
proc pads {hook} {
    set path [string map [list {$(ZTS_ROOT)} $::root] [setting $hook]]
    if {[string match */flow/padding.tcl $path]} { return 1 }
    if {![file exists $path]} { return 0 }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [regexp -line {^\s*source\s.*padding\.tcl\]?\s*$} $text]
}
set unpadded {}
foreach hook {PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL PRE_CTS_TCL PRE_GLOBAL_ROUTE_TCL} {
    if {![pads $hook]} { lappend unpadded $hook }
}
result padding_hooks [expr {![llength $unpadded]}] \
    [expr {[llength $unpadded] ? "no padding in $unpadded" : "padding set before every placement and legalization"}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - $aspect) < 0.001 * $aspect}] \
    [format "die %.3f x %.3f um, %.4f to 1" [um [$die dx]] [um [$die dy]] $ratio]

set start_cells [odb::dbDoubleProperty_find $block zts_start_cell_area]
set start_macros [odb::dbDoubleProperty_find $block zts_start_macro_area]
if {$start_cells eq "NULL" || $start_cells eq "" || $start_macros eq "NULL" || $start_macros eq ""} {
    result start_utilization 0 "the database holds no starting area"
} else {
    set start [expr {([$start_cells getValue] + [$start_macros getValue]) / $core_area}]
    result start_utilization [expr {abs($start - $utilization) < 0.005}] \
        [format "%.2f %% of the core as placement starts (scan flops and taps in)" [expr {100 * $start}]]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$cell_area / $core_area}]
result placed_utilization [expr {$placed <= $placed_ceiling}] \
    [format "%.1f %% placed, ceiling %.0f %%" [expr {100 * $placed}] [expr {100 * $placed_ceiling}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]

# Centres of a macro's M4 signal pins, in database units.
proc pin_centres {inst} {
    set bbox [$inst getBBox]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set centres {}
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach mpin [$term getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend centres [expr {$flipped ? [$bbox yMax] - $centre : [$bbox yMin] + $centre}]
            }
        }
    }
    return $centres
}

set macros {}
foreach {group master pattern facing count} $groups {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    result "macros_$group" [expr {[llength $found] == $count}] "[llength $found] of $count $master"
    foreach inst $found { dict set macros $inst [list $group $facing] }
}
set all_blocks 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr all_blocks } }
result macros_all [expr {$all_blocks == [dict size $macros]}] "$all_blocks macros, [dict size $macros] in bands"

# Which edge of the placed macro holds its signal pins.
proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    set other 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < 100} {
            incr west
        } elseif {[$box xMax] - [$pin xMax] < 100} {
            incr east
        } else {
            incr other
        }
    }
    if {$west && !$east && !$other} { return west }
    if {$east && !$west && !$other} { return east }
    return mixed
}

set bad_place {}
set bad_face {}
set bad_halo {}
set boxes {}
dict for {inst spec} $macros {
    lassign $spec group facing
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad_place "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad_place "$name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} { lappend bad_place "$name off the site grid" }
    set off_track 0
    foreach centre [pin_centres $inst] {
        if {($centre - $m4_first) % $m4_pitch} { incr off_track }
    }
    if {$off_track} { lappend bad_place "$name has $off_track pins off the M4 tracks" }
    set side [pin_side $inst]
    if {$side ne $facing} { lappend bad_face "$name pins face $side, not $facing ([$inst getOrient])" }
    # The halo box holds widths, left, bottom, right and top.
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]] < $min_halo - 1e-6} {
        lappend bad_halo "$name"
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { lappend bad_place "$a overlaps $b" }
    }
}
result macro_legal [expr {![llength $bad_place]}] [expr {[llength $bad_place] ? [join $bad_place ", "] : "inside the core, on the grid, fixed, no overlap"}]
result macro_orientation [expr {![llength $bad_face]}] [expr {[llength $bad_face] ? [join $bad_face ", "] : "every macro faces its logic"}]
result macro_halo [expr {![llength $bad_halo]}] [expr {[llength $bad_halo] ? "no halo on [join $bad_halo {, }]" : "halo of $min_halo um or more"}]

# Bands west to east
proc band_x {group which} {
    set values {}
    dict for {inst spec} $::macros {
        if {[lindex $spec 0] ne $group} continue
        set box [$inst getBBox]
        lappend values [expr {$which eq "min" ? [$box xMin] : [$box xMax]}]
    }
    if {![llength $values]} { return 0 }
    return [tcl::mathfunc::$which {*}$values]
}
set bands_ok [expr {[band_x queue min] == [$core xMin] && [$core xMax] - [band_x meta max] < $site_width && \
    [band_x queue max] < [band_x west min] && [band_x west max] < [band_x payload min] && \
    [band_x payload max] < [band_x east min] && [band_x east max] < [band_x meta min]}]
result macro_bands $bands_ok "queue flush west, west tags, payload, east tags, metadata flush east"

# Each pin side leaves a channel clear of other macros for hold buffers.
set narrow {}
dict for {inst spec} $macros {
    lassign $spec group facing
    set box [$inst getBBox]
    set edge [expr {$facing eq "east" ? [$box xMax] : [$box xMin]}]
    set limit [expr {$facing eq "east" ? [$core xMax] : [$core xMin]}]
    dict for {other other_spec} $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        if {$facing eq "east" && [$obox xMin] >= $edge} { set limit [expr {min($limit, [$obox xMin])}] }
        if {$facing eq "west" && [$obox xMax] <= $edge} { set limit [expr {max($limit, [$obox xMax])}] }
    }
    set channel [um [expr {abs($limit - $edge)}]]
    if {$channel < $min_row + 2 * $min_halo} { lappend narrow [format "%s %.1f um" [$inst getName] $channel] }
}
result pin_channels [expr {![llength $narrow]}] [expr {[llength $narrow] ? [join $narrow ", "] : "every pin side has a channel of [expr {$min_row + 2 * $min_halo}] um or more"}]

# ----------------------------------------------------------------------------
# Rows beside macros
# ----------------------------------------------------------------------------

set short {}
set into_halo {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $min_row - 1e-6} { lappend short [format "%s %.2f um" [$row getName] [um [$box dx]]] }
    dict for {inst spec} $macros {
        set macro [$inst getBBox]
        set x0 [expr {[$macro xMin] - round($min_halo * $dbu)}]
        set x1 [expr {[$macro xMax] + round($min_halo * $dbu)}]
        set y0 [expr {[$macro yMin] - round($min_halo * $dbu)}]
        set y1 [expr {[$macro yMax] + round($min_halo * $dbu)}]
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend into_halo [$row getName]
        }
    }
}
result short_rows [expr {![llength $short]}] [expr {[llength $short] ? "[llength $short] rows, first [lindex $short 0]" : "no row under $min_row um"}]
result rows_clear_of_halos [expr {![llength $into_halo]}] [expr {[llength $into_halo] ? "[llength $into_halo] rows enter a halo" : "no row enters a macro halo"}]

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------

proc edge_of {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {prefix side} $sides {
        if {[string match $prefix* $name]} { set want $side; break }
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend misplaced "$name unplaced"
        continue
    }
    set got [edge_of [lindex [[lindex $pins 0] getBoxes] 0]]
    if {$want eq "" || $got ne $want} { lappend misplaced "$name on $got" }
    incr checked
}
result pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lrange $misplaced 0 3]" : "$checked pins on their interface edges"}]

# The core clock and reset sit at the south middle, the fabric clock and
# reset beside the AHB pins on the north edge.
proc pin_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
    return ""
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set ahb_low ""
set ahb_high ""
foreach bterm [$block getBTerms] {
    if {![string match ahb_* [$bterm getName]]} continue
    set x [pin_centre [$bterm getName]]
    if {$x eq ""} continue
    if {$ahb_low eq "" || $x < $ahb_low} { set ahb_low $x }
    if {$ahb_high eq "" || $x > $ahb_high} { set ahb_high $x }
}
set far {}
foreach name {clk rst_n} {
    set x [pin_centre $name]
    if {$x eq ""} { lappend far "$name (no pin)"; continue }
    if {abs($x - $middle) > 5 * $dbu} { lappend far $name }
}
foreach name {hclk hresetn} {
    set x [pin_centre $name]
    if {$x eq "" || $ahb_low eq ""} { lappend far "$name (no pin)"; continue }
    if {$x < $ahb_low - 5 * $dbu || $x > $ahb_high + 5 * $dbu} { lappend far $name }
}
result clock_pins [expr {![llength $far]}] [expr {[llength $far] ? "away from their place: $far" : "clk and rst_n within 5 um of the south middle, hclk and hresetn within 5 um of the AHB pins"}]

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

set layer [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
}
set missing 0
set extra 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
    set x [lindex $tracks $index]
    set reserved [expr {$index % $reserved_every == 0}]
    if {$reserved && ![dict exists $blocked $x]} { incr missing }
    if {!$reserved && [dict exists $blocked $x]} { incr extra }
}
set expected [expr {([llength $tracks] + $reserved_every - 1) / $reserved_every}]
result reserved_tracks [expr {!$missing && !$extra && [dict size $blocked] == $expected}] \
    "[dict size $blocked] of $expected $reserved_layer tracks blocked edge to edge, $missing missing, $extra extra"

# No supply shape of the block on a reserved track
set hits 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set on_layer 0
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer} { set on_layer 1 }
            } elseif {[$sbox getTechLayer] eq $layer} {
                set on_layer 1
            }
            if {!$on_layer} continue
            dict for {x span} $blocked {
                lassign $span x0 x1
                if {[$sbox xMin] < $x1 && $x0 < [$sbox xMax]} { incr hits }
            }
        }
    }
}
result reserved_clear [expr {!$hits}] "$hits supply shapes on reserved tracks"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_problems {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend grid_problems "no $name"; continue }
    set layers {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} { dict set layers [[$sbox getTechLayer] getName] 1 }
        }
    }
    foreach want [concat M1 M2 M5 M6 $supply_layers] {
        if {![dict exists $layers $want]} { lappend grid_problems "$name has no $want straps" }
    }
    set pin_ok 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { if {[[$box getTechLayer] getName] eq $pin_layer} { set pin_ok 1 } }
        }
    }
    if {!$pin_ok} { lappend grid_problems "$name has no $pin_layer pin" }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} { lappend grid_problems "$floating supply pins unconnected" }
result power_grid [expr {![llength $grid_problems]}] [expr {[llength $grid_problems] ? [join $grid_problems ", "] : "VDD and VSS on M1, M2, M5, M6, M8, M9 with $pin_layer pins, every supply pin connected"}]

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set count 0
        foreach term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} { incr count } }
        if {$count >= $pad_min_pins} { dict set padded [$master getName] 1 }
    }
}
set by_row {}
set padded_insts 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set is_padded [dict exists $padded [$master getName]]
    if {$is_padded} { incr padded_insts }
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $is_padded [$inst getName]]
}
set tight {}
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] x0 x1 left_padded left_name
        lassign [lindex $cells $i] y0 y1 right_padded right_name
        if {($left_padded || $right_padded) && $y0 - $x1 < $site_width} { lappend tight "$left_name|$right_name" }
    }
}
result padding [expr {![llength $tight]}] [expr {[llength $tight] ? "[llength $tight] padded cells touch a neighbour, first [lindex $tight 0]" : "$padded_insts cells of [dict size $padded] padded masters keep a free site each side"}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain {}
set scan 0
set loose {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} { lappend plain [$inst getName] }
    if {[string match SDF* $name]} {
        incr scan
        foreach term {SE SI} {
            if {[[$inst findITerm $term] getNet] eq "NULL"} { lappend loose "[$inst getName]/$term" }
        }
    }
}
result scan_flops [expr {![llength $plain] && $scan > 0 && ![llength $loose]}] \
    [expr {[llength $plain] ? "[llength $plain] plain flops, first [lindex $plain 0]" : ([llength $loose] ? "[llength $loose] open scan pins" : "all $scan flops are scan flops")}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
