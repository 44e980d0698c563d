# ----------------------------------------------------------------------------
# handoff_common.tcl - corner libraries and reserved tracks of zts
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cell families are those of zts_read_corners in the flow's setup, for a
# single corner, since every view and read-back session holds one corner.
# With a scratch folder, the sequential cells are read from a copy there in
# which the clock gates' arcs lose their condition on ENA and SE. Held by case
# analysis in shift mode, that condition stops every clock edge at the gate
# and leaves the gated registers untimed.
proc handoff_read_libs {process {scratch ""}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach vt {L R SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib*]
            if {[llength $files] != 1} { error "handoff_read_libs: no single $group ${vt}VT $process library" }
            set file [lindex $files 0]
            if {$group eq "SEQ" && $scratch ne ""} {
                set input [open $file]
                set text [read $input]
                close $input
                set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
                if {!$count} { error "handoff_read_libs: no clock gate condition in $file" }
                file mkdir $scratch
                set file $scratch/[file tail $file]
                set output [open $file w]
                puts -nonewline $output $text
                close $output
            }
            read_liberty $file
        }
    }
    # The memories have a typical view only, read at every corner.
    foreach name {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty $platform/lib/NLDM/$name.lib
    }
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# Layer and x centres (dbu) of the reserved tracks, read from the rule check's
# own settings and loop, so that the views follow any change there. A rule
# check whose reservation reads differently stops the views.
proc handoff_reserved_tracks {check_rules} {
    set file [open $check_rules]
    set text [read $file]
    close $file
    if {![regexp -line {^set reserved_layer\s+(\S+)$} $text -> layer_name] ||
        ![regexp -line {^set reserved_every\s+(\d+)$} $text -> every] ||
        ![regexp {for \{set index (\d+)\} \{\$index < \[llength \$tracks\]\} \{incr index \$reserved_every\}} $text -> first] ||
        ![regexp {set tracks \[\[\$block findTrackGrid \$layer\] getGridX\]} $text]} {
        error "handoff_reserved_tracks: the reserved tracks of $check_rules can't be read"
    }
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set reserved {}
    for {set index $first} {$index < [llength $tracks]} {incr index $every} { lappend reserved [lindex $tracks $index] }
    return [list $layer $tracks $reserved]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Drivers without parasitics whose net has a load. Unread inputs, spare
# memory outputs and the tree's dummy loads drive nothing and are left out.
proc handoff_unannotated_loads {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> total]} {
        error "handoff_unannotated_loads: annotation report not read"
    }
    set loaded {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {![llength $net] || $net eq "NULL"} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend loaded $name }
    }
    return [list $total $loaded]
}
