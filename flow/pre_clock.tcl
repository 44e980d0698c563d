# ----------------------------------------------------------------------------
# pre_clock.tcl - padding and memory clock pins of zts before the tree
# ----------------------------------------------------------------------------

# The tree builder puts the memories on a macro tree of their own, which
# clocks them well ahead of their flops. Their clock pins are taken off the
# clock nets here and joined to the register tree by clock.tcl.

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]

set clock_nets {}
foreach port {clk hclk} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}

set removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ni $clock_nets || ![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        odb::dbStringProperty_create $inst "zts_clock_$pin" [$net getName]
        $iterm disconnect
        incr removed
    }
}
utl::info FLW 970 "Took $removed memory clock pins off the clock nets."

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps of slew at the typical corner. Leaves of
# 16 registers on BUFx4 reached 125 ps at SS on placement parasitics, some
# of them spread over long wires, so clusters are smaller and narrower and
# the tree uses the two stronger buffers only. The tree step reads these
# after this hook.
set ::env(CTS_CLUSTER_SIZE)     10
set ::env(CTS_CLUSTER_DIAMETER) 30
set ::env(CTS_BUF_LIST)         "BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"

