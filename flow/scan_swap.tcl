# ----------------------------------------------------------------------------
# scan_swap.tcl - plain flops of zts replaced by their scan twins
# ----------------------------------------------------------------------------

# DFFHQN and DFFLQN become SDFH and SDFL of the same size and Vt. The shift
# enable goes to scan_en, and until the chains are stitched after global
# placement each scan input takes its own flop's output, so that no pin floats.

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "scan_en drives nothing, so the scan flops can't be enabled."
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge size vt]} continue
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "No scan twin for [$master getName]."
    }

    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $term] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_loop]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}

# Plain flops that have no twin stop the flow here.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
        utl::error FLW 912 "[$inst getName] ($name) has no scan twin."
    }
}

utl::info FLW 913 "Swapped $swapped flops for scan flops."
