# ============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [$block findNet $scan_enable]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same threshold and drive, under the same
# name, so that the register names still match the RTL. The scan input stays
# open until the chains are stitched after global placement. Flops with an
# asynchronous clear (the reset synchronizer) have no scan twin and stay.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
}
global_connect

puts "scan_swap: $swapped flops swapped for scan flops, [llength $kept] sequential cells kept"
foreach name $kept {
    puts "scan_swap: kept [[[$block findInst $name] getMaster] getName] $name"
}

save_stage 5_scan_swap
report_stage 5_scan_swap scan_flops $swapped
