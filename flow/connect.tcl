# ----------------------------------------------------------------------------
# connect.tcl - supply pins of cells added after the power grid
# ----------------------------------------------------------------------------

# Port buffers and repair buffers come after pdngen and are left without
# supplies until the global connections are applied again.
global_connect

set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
}
if {$open} { utl::error FLW 950 "$open supply pins remain unconnected." }
