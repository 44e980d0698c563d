# ----------------------------------------------------------------------------
# size_bad.tcl - final zts with too many SLVT cells
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=final.odb ZTS_BAD=bad.odb openroad -exit tests/cases/size_bad.tcl
# The size check must fail on slvt_share for the database this writes. Every
# RVT cell with an SLVT twin is swapped for it.

read_db $::env(ZTS_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
}
puts "size_bad.tcl: $swapped cells swapped to SLVT"

write_db $::env(ZTS_BAD)
