# ----------------------------------------------------------------------------
# setup.tcl - shared settings and queries of the zts flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

array set ::zts {
    die_width        220.320
    die_height       146.880
    die_margin       2.16
    halo             2.0
    macro_gap        4.0
    min_row          14.0
    hold_channel     6.0
    west_share       0.20
    centre_share     0.55
    reserved_layer   M7
    reserved_every   5
    pad_min_pins     6
    pad_sites        1
}

# ----------------------------------------------------------------------------
# Macro groups
# ----------------------------------------------------------------------------

# group  master  instance pattern  orientation (R0 pins west, MY pins east)
set ::zts_macro_groups {
    queue   fakeregfile_128x64 {u_ingress[./].*memory$}        MY
    west    fakeram7_128x64    {u_bank[01][./].*memory$}       MY
    east    fakeram7_128x64    {u_bank[23][./].*memory$}       R0
    meta    fakeram_256x64     {u_meta[./].*memory$}           R0
    payload fakeregfile_64x64  {u_tracker[./].*memory$}        R0
}

# Instances of a group, sorted by name, found by master and path.
proc zts_macros {group} {
    foreach {name master pattern orient} $::zts_macro_groups {
        if {$name ne $group} continue
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
                lappend found [list [$inst getName] $inst]
            }
        }
        set insts {}
        foreach pair [lsort -dictionary -index 0 $found] { lappend insts [lindex $pair 1] }
        return $insts
    }
    error "zts_macros: no group $group"
}

proc zts_orientation {group} {
    foreach {name master pattern orient} $::zts_macro_groups {
        if {$name eq $group} { return $orient }
    }
    error "zts_orientation: no group $group"
}

proc zts_site {} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} { return $site }
    }
    error "zts_site: no site $::env(PLACE_SITE)"
}

# Signal pins of a master, supplies left out.
proc zts_signal_pins {master} {
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr count }
    }
    return $count
}

# Masters of standard cells that take padding.
proc zts_padded_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} continue
            if {[zts_signal_pins $master] >= $::zts(pad_min_pins)} { lappend names [$master getName] }
        }
    }
    return [lsort $names]
}

# ----------------------------------------------------------------------------
# Standalone sessions
# ----------------------------------------------------------------------------

# Slow and fast views of the cells, and the memories' typical view in both,
# for sessions outside ORFS.
proc zts_read_corners {} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
        foreach vt {L R SL} {
            foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
                read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib*]
            }
        }
        foreach name {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
            read_liberty -corner $corner $platform/lib/NLDM/$name.lib
        }
    }
}

# ----------------------------------------------------------------------------
# Macro layout
# ----------------------------------------------------------------------------

# {instance {x y orientation}} in microns for every macro, from the core
# outline: vertical bands west to east, each column centred on mid-height.
proc zts_macro_layout {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {double([$core xMin]) / $dbu}]
    set y0 [expr {double([$core yMin]) / $dbu}]
    set width  [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    set site [zts_site]
    set site_width [expr {double([$site getWidth]) / $dbu}]

    foreach group {queue west east meta payload} {
        set insts($group) [zts_macros $group]
        if {![llength $insts($group)]} { error "zts_macro_layout: no macros in group $group" }
        set master [[lindex $insts($group) 0] getMaster]
        set w($group) [expr {double([$master getWidth]) / $dbu}]
        set h($group) [expr {double([$master getHeight]) / $dbu}]
    }

    # Band positions
    set free [expr {$width - $w(queue) - $w(west) - $w(east) - $w(meta)}]
    set x(queue) $x0
    set x(west)  [expr {$x0 + $w(queue) + $::zts(west_share) * $free}]
    set x(east)  [expr {$x(west) + $w(west) + $::zts(centre_share) * $free}]
    set x(meta)  [expr {$x0 + $width - $w(meta)}]
    # The payload faces the tracker in the middle of the centre band. Its back
    # leaves the east tag column a pin channel with room for rows.
    set centre_lo [expr {$x(west) + $w(west)}]
    set channel [expr {$::zts(min_row) + 2 * $::zts(halo) + $::zts(hold_channel)}]
    set x(payload) [expr {$x(east) - $channel - $w(payload)}]
    if {$x(payload) - $centre_lo < $channel} {
        error "zts_macro_layout: the centre band is too narrow for the payload macro"
    }

    # The pins run west or east on M4, so each macro sits where the centre
    # of its first pin lies on an M4 track. Off the tracks, the router found
    # no access to some pins (DRT-0255).
    set m4 [[ord::get_db_tech] findLayer M4]
    set m4_tracks [[$block findTrackGrid $m4] getGridY]
    set m4_first [expr {double([lindex $m4_tracks 0]) / $dbu}]
    set m4_pitch [expr {double([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / $dbu}]

    set layout {}
    foreach group {queue west east meta payload} {
        set count [llength $insts($group)]
        set stack [expr {$count * $h($group) + ($count - 1) * $::zts(macro_gap)}]
        set x_snap [expr {$x0 + floor(($x($group) - $x0) / $site_width + 1e-6) * $site_width}]
        set y [expr {$y0 + ($height - $stack) / 2}]
        set orient [zts_orientation $group]
        set base [expr {$m4_first - [zts_pin_centre [[lindex $insts($group) 0] getMaster]]}]
        foreach inst $insts($group) {
            set y_snap [expr {$base + ceil(($y - $base) / $m4_pitch - 1e-6) * $m4_pitch}]
            set y_snap [expr {round($y_snap * $dbu) / double($dbu)}]
            dict set layout [$inst getName] [list $x_snap $y_snap $orient]
            set y [expr {$y_snap + $h($group) + $::zts(macro_gap)}]
        }
    }
    return $layout
}

# Height of the centre of a master's lowest M4 signal pin, in microns.
proc zts_pin_centre {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lowest ""
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach mpin [$term getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
                if {$lowest eq "" || $centre < $lowest} { set lowest $centre }
            }
        }
    }
    if {$lowest eq ""} { error "zts_pin_centre: [$master getName] has no M4 signal pin" }
    return [expr {$lowest / $dbu}]
}
