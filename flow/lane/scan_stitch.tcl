# ============================================================================
# scan_stitch.tcl : lane scan segments by location, then legal placement
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 6_1_spares

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# ----------------------------------------------------------------------------
# Segment lengths
# ----------------------------------------------------------------------------
# Lengths within one flop of each other
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# The flops are cut into horizontal bands of the lengths above, from south
# to north. A band is run east along its lower half and back west along its
# upper half, so that both ends of a segment lie near the west edge and its
# scan ports.
proc band_order {members} {
    set members [lsort -integer -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    lmap member [concat $lower $upper] { lindex $member 0 }
}

set flops [lsort -integer -index 2 $flops]
set chains {}
set start 0
foreach length $lengths {
    lappend chains [band_order [lrange $flops $start [expr {$start + $length - 1}]]]
    incr start $length
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts the scan data.
set index 0
foreach members $chains {
    set scan_net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    foreach name $members {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $scan_net
        set scan_net [[$inst findITerm QN] getNet]
    }

    # The port keeps the buffer that synthesis put on it, now fed by the
    # segment, or gets a buffer of its own
    set port_net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Y" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $scan_net
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $scan_net
        [$buffer findITerm Y] connect $port_net
    }
    puts [format "scan_stitch: segment %d  %4d flops  first %s  last %s" \
        $index [llength $members] [lindex $members 0] [lindex $members end]]
    incr index
}
global_connect

# ----------------------------------------------------------------------------
# Buffers and legal placement
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer, the scan ports too now that they
# reach a flop. repair_design then builds the scan enable's own buffer tree
# and mends slew, capacitance and long wires.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
detailed_placement
check_placement -verbose

save_stage 7_scan_stitch
write_def $build_dir/placed.def
report_stage 7_scan_stitch chains $index
