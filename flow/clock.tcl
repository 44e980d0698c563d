# ----------------------------------------------------------------------------
# clock.tcl - constraints and repair of zts after the clock tree
# ----------------------------------------------------------------------------

# Sourced by ORFS after clock_tree_synthesis, with SKIP_CTS_REPAIR_TIMING set,
# so that the port budgets count from the built tree.

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
source $::env(ZTS_ROOT)/constraints/zts_func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# A trunk net drives only clock buffers, inverters and gates. Trunks are
# routed on M6 and M7, leaf nets on any signal layer.
proc zts_clock_trunks {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|ICG|CKINVDC|HB)} [$master getName]] || [$master isBlock]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} { lappend trunks $net }
    }
    return $trunks
}
utl::info FLW 940 "[llength [zts_clock_trunks]] clock trunk nets."

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(ZTS_ROOT)/flow/padding.tcl
repair_timing_helper
detailed_placement
check_placement
