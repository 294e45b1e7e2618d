# ============================================================================
# scan_stitch.tcl : sixteen chains through the lanes' segments
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 6_1_spares

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
# The fabric clock's flops go last, so that one chain at most changes domain
# and does it once, from clk to hclk.
set domains {}
foreach clock {clk hclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set domains [$inst getName] $clock
        }
    }
}
set flops {clk {} hclk {}}
dict for {name clock} $domains {
    set box [[$block findInst $name] getBBox]
    dict lappend flops $clock [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A crossing's capturing register, the first stage of a synchronizer above
# all, must never end a chain, where its output would reach the scan port.
set crossing_ends {}
foreach {from to} {clk hclk hclk clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set crossing_ends [[sta::sta_to_db_inst [[$path pin] instance]] getName] 1
    }
}

# ----------------------------------------------------------------------------
# Lane segments
# ----------------------------------------------------------------------------
# Each chain's segment, as its lane instance, the segment's scan pins and
# its length in flops
set segments {}
foreach {chain lane segment} $chain_plan {
    set inst [$block findInst $lane]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_master} {
        error "scan_stitch: chain $chain names $lane, which is not a $lane_master"
    }
    set input [$inst findITerm "$lane_scan_in\[$segment\]"]
    set output [$inst findITerm "$lane_scan_out\[$segment\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan_stitch: $lane has no scan segment $segment"
    }
    dict set segments $chain [list $inst $input $output [lindex $lane_segment_lengths $segment] $segment]
}
if {[dict size $segments] != $scan_chains} {
    error "scan_stitch: the chain plan names [dict size $segments] chains, not $scan_chains"
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Sixteen lengths within one flop of each other, lane segments included.
# The top's flops make up each chain's length less its segment. The
# fabric's flops fill the last chains, and the core's flops fill the rest
# of them and all others.
set in_lanes 0
dict for {chain segment} $segments {
    incr in_lanes [lindex $segment 3]
}
set total [expr {[dict size $domains] + $in_lanes}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    lappend lengths [expr {$length - [lindex [dict get $segments $chain] 3]}]
}
set fabric_left [llength [dict get $flops hclk]]
set core_counts {}
set fabric_counts {}
foreach length [lreverse $lengths] {
    set fabric [expr {min($fabric_left, $length)}]
    set fabric_left [expr {$fabric_left - $fabric}]
    set core_counts [linsert $core_counts 0 [expr {$length - $fabric}]]
    set fabric_counts [linsert $fabric_counts 0 $fabric]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each clock's flops are cut into horizontal bands of the counts above,
# from south to north. A band is run east along its lower half and back west
# along its upper half, so that both ends of a chain lie near the west edge
# and its scan ports.
proc band_order {members} {
    set members [lsort -integer -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    lmap member [concat $lower $upper] { lindex $member 0 }
}

proc bands {members counts} {
    set members [lsort -integer -index 2 $members]
    set start 0
    set result {}
    foreach count $counts {
        lappend result [band_order [lrange $members $start [expr {$start + $count - 1}]]]
        incr start $count
    }
    return $result
}

set chains {}
foreach core [bands [dict get $flops clk] $core_counts] fabric [bands [dict get $flops hclk] $fabric_counts] {
    lappend chains [list $core $fabric]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts the scan data. A chain that
# changes domain gets a DLLx1 lockup latch, transparent while the launching
# clock is low, which holds the last core bit for half a period.
proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flop_centre {name} {
    centre_of [[[ord::get_db_block] findInst $name] getBBox]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set lockup_master [$db findMaster $lockup_cell]
set lockups 0
set index 0
foreach chain $chains {
    lassign $chain core fabric

    # A crossing's register gives up the last place to the nearest flop that
    # is not one
    set tail [expr {[llength $fabric] ? "fabric" : "core"}]
    set part [set $tail]
    set position [expr {[llength $part] - 1}]
    while {$position > 0 && [dict exists $crossing_ends [lindex $part $position]]} {
        incr position -1
    }
    set $tail [concat [lreplace $part $position $position] [list [lindex $part $position]]]

    # The lane's segment goes in among the core flops where it adds the
    # least wire, never after the chain's last flop
    lassign [dict get $segments $index] lane lane_input lane_output segment_length segment
    set lane_in [centre_of [$lane_input getBBox]]
    set lane_out [centre_of [$lane_output getBBox]]
    set before [centre_of [[$block findBTerm "$scan_in_port\[$index\]"] getBBox]]
    set best 0
    set best_cost Inf
    set last [expr {[llength $fabric] ? [llength $core] : [llength $core] - 1}]
    for {set position 0} {$position <= $last} {incr position} {
        set after [flop_centre [lindex [concat $core $fabric] $position]]
        set cost [expr {[distance $before $lane_in] + [distance $lane_out $after] - [distance $before $after]}]
        if {$cost < $best_cost} {
            set best $position
            set best_cost $cost
        }
        set before $after
    }
    set core [linsert $core $best $lane]
    set members [concat $core $fabric]

    set scan_net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set previous ""
    foreach name $members {
        if {$name eq $lane} {
            $lane_input disconnect
            $lane_input connect $scan_net
            set scan_net [$lane_output getNet]
            if {$scan_net eq "NULL"} {
                set scan_net [odb::dbNet_create $block "scan_segment_${index}"]
                $lane_output connect $scan_net
            }
            continue
        }
        set inst [$block findInst $name]
        if {$previous ne "" && [dict get $domains [$previous getName]] ne [dict get $domains $name]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
            set from [$previous getBBox]
            set to [$inst getBBox]
            $latch setLocation [expr {([$from xMin] + [$to xMin]) / 2}] [expr {([$from yMin] + [$to yMin]) / 2}]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $scan_net
            [$latch findITerm CLK] connect [net_of $previous CLK]
            set scan_net [odb::dbNet_create $block "scan_lockup_${index}_q"]
            [$latch findITerm Q] connect $scan_net
            incr lockups
        }
        [$inst findITerm SI] connect $scan_net
        set scan_net [net_of $inst QN]
        set previous $inst
    }

    # The port keeps the buffer that synthesis put on it, now fed by the chain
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
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $scan_net
        [$buffer findITerm Y] connect $port_net
    }
    set top_flops [expr {[llength $members] - 1}]
    set flop_names [lsearch -all -inline -not -exact $members $lane]
    puts [format "scan_stitch: chain %2d  %4d flops (%4d clk, %3d hclk, %4d in %s segment %d after flop %d)  first %s  last %s" \
        $index [expr {$top_flops + $segment_length}] [expr {[llength $core] - 1}] [llength $fabric] $segment_length \
        [$lane getName] $segment $best [lindex $flop_names 0] [lindex $flop_names end]]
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
report_stage 7_scan_stitch chains $index lockups $lockups
