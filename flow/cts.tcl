# ============================================================================
# cts.tcl : clock trees, macro leaf drivers and timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_scan_stitch

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# A bank's two clock pins load 50 fF and a 64x256 macro's 25 fF. On a shared
# leaf they would slow it by some 60 ps, so they leave the net before the
# tree is built and get their own leaf drivers afterwards.
set macro_clocks {}
set neighbours {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![get_property [sta::db_to_sta_pin $iterm] is_clock]} {
            continue
        }
        dict lappend macro_clocks [$macro getName] [list [[$iterm getMTerm] getName] [$net getName]]
        if {![dict exists $neighbours [$net getName]]} {
            set registers {}
            foreach sink [$net getITerms] {
                if {[[$sink getInst] findITerm CLK] eq $sink} {
                    lappend registers [[$sink getInst] getName]
                }
            }
            dict set neighbours [$net getName] $registers
        }
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The core clock enters on the west edge at mid height. The tree's top level
# sits at the centre of its sinks, near the die's centre, and the long wire
# from the pin to it is buffered as a trunk on M5 to M7.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels {*}$cts_args
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunk from the pin to the first branch of the tree
set net [[$block findBTerm clk] getNet]
set top ""
set trunk 0
while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] eq "NULL"} {
        break
    }
    set top [[lindex $loads 0] getInst]
    set net [[$top findITerm Y] getNet]
    incr trunk
}
if {$top ne ""} {
    set die [$block getDieArea]
    lassign [centre [$top getBBox]] x y
    puts [format "cts: trunk of %d buffers, tree top %s at (%.1f, %.1f) um, die centre (%.1f, %.1f) um" \
        $trunk [$top getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Macro leaf drivers
# ----------------------------------------------------------------------------
# Each macro gets a buffer beside its clock pins. It is fed from the net that
# feeds the leaf driver of the nearest register that shared the macro's clock
# net, or from the level above that. Of those two feeds and the sizes
# offered, the pair that brings the macro closest to the mean arrival of the
# registers around it, its own bank's among them, at the slow corner stays,
# provided that the slew on both nets stays within the target.
proc slow_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc worst_slew {nets} {
    set worst 0.0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

proc driver_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        return ""
    }
    [[$driver getInst] findITerm A] getNet
}

set reach [expr {round($macro_reach * $dbu)}]
set driven 0
dict for {name pins} $macro_clocks {
    set macro [$block findInst $name]
    lassign [lindex $pins 0] first_pin old_net
    lassign [centre [[$macro findITerm $first_pin] getBBox]] pin_x pin_y

    # Registers around the pins, and the nearest one on the macro's old net
    set around {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [centre [$inst getBBox]] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) < $reach} {
            lappend around $clock_pin
        }
    }
    set nearest ""
    set nearest_distance 1e18
    foreach register [dict get $neighbours $old_net] {
        set inst [$block findInst $register]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [centre [$inst getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {![llength $around]} {
        set around [list [$nearest findITerm CLK]]
    }
    set target [expr {[tcl::mathop::+ {*}[lmap pin $around { slow_arrival $pin }]] / [llength $around]}]
    set feeds [list [driver_input [[$nearest findITerm CLK] getNet]]]
    if {[driver_input [lindex $feeds 0]] ne ""} {
        lappend feeds [driver_input [lindex $feeds 0]]
    }

    # Buffer in the channel just off the macro's pin edge
    set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    set x [expr {$pin_x + $side * round(($macro_halo + 1.0) * $dbu)}]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $macro_drivers 0]] "clock_leaf_[incr driven]"]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block "clock_leaf_${driven}_net"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    foreach entry $pins {
        [$macro findITerm [lindex $entry 0]] connect $macro_net
    }
    global_connect

    # A pair over the slew target only stands if no pair meets it
    set choice {}
    set choice_cost {1 1e18}
    foreach feed $feeds {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        foreach master $macro_drivers {
            $buffer swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            set gap [expr {[slow_arrival [$macro findITerm $first_pin]] - $target}]
            set slew [worst_slew [list $feed $macro_net]]
            set cost [list [expr {$slew > $clock_slew_target ? $slew : 0}] [expr {abs($gap)}]]
            if {[lindex $cost 0] < [lindex $choice_cost 0] ||
                ([lindex $cost 0] == [lindex $choice_cost 0] && [lindex $cost 1] < [lindex $choice_cost 1])} {
                set choice [list $feed $master $gap $slew]
                set choice_cost $cost
            }
        }
    }
    lassign $choice feed master gap slew
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [$db findMaster $master]
    puts [format "cts: %-45s %-20s on %-22s %+6.1f ps from %3d registers around it, slew %5.1f ps" \
        $name $master [$feed getName] $gap [llength $around] $slew]
}
estimate_parasitics -placement
detailed_placement

# Timing repair may rebuild the tree's lower levels, but not these drivers
set_dont_touch [get_cells clock_leaf_*]
set_dont_touch [get_nets clock_leaf_*]

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin {*}$repair_args
repair_timing -hold -hold_margin $hold_margin {*}$repair_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 8_cts
write_def $build_dir/8_cts.def
report_stage 8_cts macro_drivers $driven
