# ----------------------------------------------------------------------------
# clocks_bad.tcl - final zts with one leaf of the core tree delayed
# ----------------------------------------------------------------------------

# Usage: ZTS_DB=final.odb ZTS_BAD=bad.odb openroad -exit tests/cases/clocks_bad.tcl
# The clock check must fail on core_skew for the database this writes. Eight
# buffers are put between the first leaf buffer of clk and its flops. The
# check reads the sign-off extraction of the good database, which has no
# parasitics for the new nets, so it must fail on parasitics too.

read_db $::env(ZTS_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# First net that drives flop clock pins from a clock buffer
set leaf ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set driver $iterm }
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    if {$driver ne "" && $sinks} { set leaf $net; break }
}
if {$leaf eq ""} { error "clocks_bad.tcl: no leaf clock net" }

set sinks {}
foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
lassign [[$driver getInst] getLocation] x y
set previous $leaf
for {set index 0} {$index < 8} {incr index} {
    set inst [odb::dbInst_create $block $buffer "clock_delay_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block "clock_delay_net_$index"]
    $previous setSigType CLOCK
    [$inst findITerm Y] connect $previous
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $previous
}
global_connect
puts "clocks_bad.tcl: [llength $sinks] sinks of [$leaf getName] behind eight buffers"

write_db $::env(ZTS_BAD)
