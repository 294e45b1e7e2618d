# ============================================================================
# cts.tcl : four-lane top clock trees, lanes driven early
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 7_scan_stitch

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------
# Every macro clock pin has a clock gate of its own, and a bank's pin loads
# 25 fF. The gate is sized for that load and placed beside the pin. It leaves
# the clock net before the tree is built, and is hung on the tree afterwards
# where its macro gets the lead that it needs.
set macro_gates {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] eq $lane_master} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![get_property [sta::db_to_sta_pin $iterm] is_clock]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "macro clock pin [$macro getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
        }
        set gate [$driver getInst]
        dict set macro_gates [$gate getName] [list [$macro getName] [[$iterm getMTerm] getName]]

        set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
        lassign [centre [$iterm getBBox]] x y
        $gate swapMaster [$db findMaster $macro_gate_cell]
        $gate setLocation [expr {$x + $side * round(($macro_halo + 1.0) * $dbu)}] $y
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] disconnect
    }
}
detailed_placement

# A lane's clock pin leaves the net too, and is driven early once the tree
# is built
set lane_clocks {}
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_master} {
        continue
    }
    foreach iterm [$lane getITerms] {
        if {[$iterm getNet] ne "NULL" && [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
            dict set lane_clocks [$lane getName] [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [dict size $lane_clocks] lane clock pins taken off the tree"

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
# Drive of the tree's nets
# ----------------------------------------------------------------------------
# The tree builder sizes its buffers against the 75 ps limit. A buffer whose
# net passes clock_slew_target at SS takes the next size up, so that the
# routed tree keeps the margin that the clock-path slew is aimed at.
proc net_slew {net} {
    tcl::mathfunc::max 0.0 {*}[lmap iterm [$net getITerms] { get_property [sta::db_to_sta_pin $iterm] slew_max }]
}

set upsized 0
for {set round 0} {$round < [llength $clock_sizes]} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $clock_sizes] - 1 || [net_slew [$output getNet]] <= $clock_slew_target} {
            continue
        }
        $inst swapMaster [$db findMaster [lindex $clock_sizes [expr {$size + 1}]]]
        incr changed
    }
    incr upsized $changed
    if {!$changed} {
        break
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d clock buffer sizes raised, nets within %.0f ps at SS where the largest size allows" \
    $upsized $clock_slew_target]

# ----------------------------------------------------------------------------
# Fabric clock delay
# ----------------------------------------------------------------------------
# The fabric's tree is far shorter than the core's. In shift mode one tester
# source drives both clocks, so each path from a fabric flop to a core flop
# would need hold padding for the difference. Buffers at the fabric tree's
# root bring its mean arrival to within half a buffer of the core's.
proc mean_arrival {clock} {
    set arrivals [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

estimate_parasitics -placement
set port [$block findBTerm hclk]
lassign [centre [$port getBBox]] port_x port_y
set delay_master [$db findMaster $fabric_delay_cell]
set fabric_buffers {}
set step 0.0
while {[llength $fabric_buffers] < $fabric_delay_limit
       && [mean_arrival hclk] + $step / 2 < [mean_arrival clk]} {
    set before [mean_arrival hclk]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $delay_master "hclk_delay_[llength $fabric_buffers]"]
    $buffer setLocation [expr {$port_x + round(($core_margin + 1.0) * $dbu)}] $port_y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "hclk_delay_[llength $fabric_buffers]_net"]
    $delayed setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $delayed
    global_connect
    estimate_parasitics -placement
    lappend fabric_buffers $buffer
    set step [expr {[mean_arrival hclk] - $before}]
}
detailed_placement
estimate_parasitics -placement
foreach buffer $fabric_buffers {
    set_dont_touch [get_cells -of_objects [sta::db_to_sta_pin [$buffer findITerm Y]]]
}
puts [format "cts: %d fabric clock buffers, mean arrival %.1f ps against %.1f ps on the core clock" \
    [llength $fabric_buffers] [mean_arrival hclk] [mean_arrival clk]]

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------
# A macro input holds for 50 ps after the clock, where a flop holds for a few,
# so every write and read port pin would need padding against registers
# clocked with the macro. Each macro's gate therefore hangs on the leaf of a
# nearby ungated register or a level above it, wherever that brings the
# macro pin nearest the lead on the registers around it. No pin may come so
# early that the skew over registers and macros passes the limit less a guard.
# Costs compare term by term, the first term first
proc cheaper {cost other} {
    foreach term $cost other_term $other {
        if {$term != $other_term} {
            return [expr {$term < $other_term}]
        }
    }
    return 0
}

proc slow_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc worst_slew {net} {
    tcl::mathfunc::max 0.0 {*}[lmap iterm [$net getITerms] { get_property [sta::db_to_sta_pin $iterm] slew_max }]
}


# The clock port that a net reaches through buffers alone, if any
proc clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

proc driver_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        return ""
    }
    [[$driver getInst] findITerm A] getNet
}

proc fanout {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

estimate_parasitics -placement
set latest 0.0
set earliest ""
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]
        && [get_property [sta::db_to_sta_pin $clock_pin] is_clock]} {
        set arrival [slow_arrival $clock_pin]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
    }
}

# The window that registers and macros must share, which each macro's
# choice narrows for the next ones
set window [expr {$skew_limit - $skew_guard}]
set low $earliest
set high $latest

# A gate hung on a net of the tree loads it, so every register below that
# net comes later. The latest register below each net is kept, and a choice
# is judged by the window that it leaves for registers and macros together,
# the registers that it delays included.
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    foreach pin {A CLK} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return ""
}

proc latest_below {} {
    set latest {}
    foreach inst [$::block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]
            || ![get_property [sta::db_to_sta_pin $clock_pin] is_clock]} {
            continue
        }
        set arrival [slow_arrival $clock_pin]
        set net [$clock_pin getNet]
        for {set level 0} {$net ne "" && $level < 32} {incr level} {
            if {[dict exists $latest $net] && [dict get $latest $net] >= $arrival} {
                break
            }
            dict set latest $net $arrival
            set net [tree_parent $net]
        }
    }
    return $latest
}

proc sink_arrivals {net skip} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $skip} {
            dict set arrivals $iterm [slow_arrival $iterm]
        }
    }
    return $arrivals
}

set registers_before $latest
set latest_under [latest_below]

set reach [expr {round($macro_reach * $dbu)}]
set feed_report [open $build_dir/reports/macro_feeds.txt w]
puts $feed_report [format "%-50s %-24s %-8s %7s %7s %5s %3s" pin feed way arrival target slew fanout]
puts $feed_report [format "registers at SS from %.1f to %.1f ps, window %.1f ps" $low $high $window]
# The gates are hung in turn, and then each once more with all the others
# in place, since a later gate can delay registers that an earlier choice
# was measured against.
proc window_ends {skip} {
    set ends [list "" 0.0]
    foreach inst [$::block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]
            || ![get_property [sta::db_to_sta_pin $clock_pin] is_clock]} {
            continue
        }
        set arrival [slow_arrival $clock_pin]
        lassign $ends low high
        set ends [list [expr {$low eq "" ? $arrival : min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
    dict for {name entry} $::macro_gates {
        if {$name ne $skip} {
            lassign $entry macro_name macro_pin
            set arrival [slow_arrival [[$::block findInst $macro_name] findITerm $macro_pin]]
            lassign $ends low high
            set ends [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        }
    }
    return $ends
}

set feed_buffers {}
foreach pass {1 2} {
    dict for {name entry} $macro_gates {
        lassign $entry macro_name macro_pin
        set gate [$block findInst $name]
        set pin [[$block findInst $macro_name] findITerm $macro_pin]
        set clock_pin [$gate findITerm CLK]
        set gated_net [[$gate findITerm GCLK] getNet]
        if {$pass > 1} {
            set old_buffer [$block findInst "${name}_feed"]
            $clock_pin disconnect
            if {$old_buffer ne "NULL"} {
                set feed_buffers [lsearch -all -inline -not -exact $feed_buffers $old_buffer]
                odb::dbInst_destroy $old_buffer
                odb::dbNet_destroy [$block findNet "${name}_feed_net"]
            }
            estimate_parasitics -placement
            set latest_under [latest_below]
            lassign [window_ends $name] low high
        }
        lassign [centre [$pin getBBox]] pin_x pin_y
        set around {}
        set nearby {}
        foreach inst [$block getInsts] {
            set register_clock [$inst findITerm CLK]
            if {$register_clock eq "NULL" || [$register_clock getNet] eq "NULL"
                || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            lassign [centre [$inst getBBox]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $reach} {
                lappend around [slow_arrival $register_clock]
            }
            lappend nearby [list $distance [$register_clock getNet]]
        }
        set mean [expr {[llength $around] ? [tcl::mathop::+ {*}$around] / [llength $around] : [mean_arrival clk]}]
        set earliest_allowed [expr {$high - $window}]
        set target [expr {max($mean - $macro_lead, $earliest_allowed)}]

        # The leaves of the nearest ungated core registers, each with the levels
        # above it, nearest the target within the slew, fanout and skew limits
        set starts {}
        foreach entry [lsort -real -index 0 $nearby] {
            set net [lindex $entry 1]
            if {$net ni $starts && [clock_root $net] eq "clk"} {
                lappend starts $net
                if {[llength $starts] == $macro_leaves} {
                    break
                }
            }
        }
        set feeds {}
        foreach start $starts {
            set feed $start
            for {set level 0} {$level <= $macro_levels && $feed ne ""} {incr level} {
                if {$feed ni $feeds} {
                    lappend feeds $feed
                }
                set feed [driver_input $feed]
            }
        }
        # Each feed is tried straight into the gate and through a buffer, placed
        # beside the gate, halfway to the feed's driver or beside that driver.
        # An upper level of the tree comes too early for the gate alone, and a
        # leaf often too late, where the buffer's delay lands between them.
        # Beside the driver, the buffer rather than the feed drives the whole
        # wire, so the registers on the feed come no later.
        set buffer [odb::dbInst_create $block [$db findMaster $macro_feed_cell] "${name}_feed"]
        lassign [$gate getLocation] gate_x gate_y
        $buffer setLocation $gate_x $gate_y
        $buffer setPlacementStatus PLACED
        set buffered_net [odb::dbNet_create $block "${name}_feed_net"]
        $buffered_net setSigType CLOCK
        [$buffer findITerm Y] connect $buffered_net
        global_connect
        set buffer_input [$buffer findITerm A]

        set choice {}
        foreach feed $feeds {
            set before [sink_arrivals $feed [list $clock_pin $buffer_input]]
            lassign [[[$feed getFirstOutput] getInst] getLocation] driver_x driver_y
            set halfway_x [expr {($gate_x + $driver_x) / 2}]
            set halfway_y [expr {($gate_y + $driver_y) / 2}]
            foreach {way buffer_x buffer_y} [list direct $gate_x $gate_y buffered $gate_x $gate_y \
                                                 halfway $halfway_x $halfway_y driver $driver_x $driver_y] {
                foreach iterm [list $clock_pin $buffer_input] {
                    if {[$iterm getNet] ne "NULL"} {
                        $iterm disconnect
                    }
                }
                if {$way eq "direct"} {
                    $clock_pin connect $feed
                } else {
                    $buffer setLocation $buffer_x $buffer_y
                    $buffer_input connect $feed
                    $clock_pin connect $buffered_net
                }
                estimate_parasitics -placement
                set arrival [slow_arrival $pin]
                set slew [tcl::mathfunc::max [worst_slew $feed] [worst_slew $gated_net] \
                              [expr {$way eq "direct" ? 0.0 : [worst_slew $buffered_net]}]]
                set shift 0.0
                dict for {iterm earlier} $before {
                    set shift [expr {max($shift, [slow_arrival $iterm] - $earlier)}]
                }
                set pushed [expr {[dict exists $latest_under $feed] ? [dict get $latest_under $feed] + $shift : 0.0}]
                set spread [expr {max($high, $pushed, $arrival) - min($low, $arrival)}]
                set cost [list [expr {max(0.0, $slew - $macro_slew_limit)}] [expr {max(0, [fanout $feed] - $clock_fanout_limit)}] \
                              [expr {max(0.0, $spread - $window)}] [expr {abs($arrival - $target)}]]
                puts $feed_report [format "%-50s %-24s %-8s %7.1f %7.1f %5.1f %3d" "$macro_name/$macro_pin" [$feed getName] \
                    $way $arrival $target $slew [fanout $feed]]
                if {$choice eq "" || [cheaper $cost [lindex $choice 1]]} {
                    set choice [list $feed $cost $way $slew $buffer_x $buffer_y]
                }
            }
        }
        lassign $choice feed cost way slew buffer_x buffer_y
        foreach iterm [list $clock_pin $buffer_input] {
            $iterm disconnect
        }
        if {$way eq "direct"} {
            $clock_pin connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffered_net
        } else {
            $buffer setLocation $buffer_x $buffer_y
            $buffer_input connect $feed
            $clock_pin connect $buffered_net
            lappend feed_buffers $buffer
        }
        estimate_parasitics -placement
        set low [expr {min($low, [slow_arrival $pin])}]
        set high [expr {max($high, [slow_arrival $pin])}]
        set latest_under [latest_below]
        set high [expr {max($high, [tcl::mathfunc::max {*}[dict values $latest_under]])}]
        puts [format "cts: pass %d %-50s %7.1f ps, %+6.1f ps from %3d registers around it, on %-22s %-8s slew %5.1f ps" \
            $pass "$macro_name/$macro_pin" [slow_arrival $pin] [expr {[slow_arrival $pin] - $mean}] [llength $around] \
            [$feed getName] $way $slew]
    }
    lassign [window_ends ""] low high
    puts [format "cts: registers and macros at SS from %.1f to %.1f ps after pass %d" $low $high $pass]
}
close $feed_report

detailed_placement
estimate_parasitics -placement
puts [format "cts: %d of %d macro gates fed through a buffer" [llength $feed_buffers] [dict size $macro_gates]]
puts [format "cts: latest register at SS %.1f ps before the gates, %.1f ps after them" \
    $registers_before [tcl::mathfunc::max {*}[dict values [latest_below]]]]

# ----------------------------------------------------------------------------
# Lane clocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] lane_clocks.tcl]
set lane_buffers [drive_lane_clocks $lane_clocks]

# ----------------------------------------------------------------------------
# Lane feed registers
# ----------------------------------------------------------------------------
# A lane feed register drives the same pin of all four lanes, over some
# 110 um of wire to both lane channels, into about 500 ps of the lane's own
# logic at SS. On its leaf it launches among the latest registers. The feed
# registers of a leaf take their clock from the leaf or a level above it,
# straight or through a buffer beside them, wherever they come earliest but
# still feed_lead_guard after the earliest register or macro, and delaying
# the latest register by no more than feed_latest_guard, so that the skew
# over both levels hardly grows. A level above the leaf alone comes about
# 45 ps earlier, which can pass that bound. The lanes hold these inputs
# for under 50 ps at FF, far less than the wire to them takes.
estimate_parasitics -placement
lassign [window_ends ""] low high
set latest_before [tcl::mathfunc::max {*}[dict values [latest_below]]]
set feed_floor [expr {$low + $feed_lead_guard}]
puts [format "cts: lane feeds no earlier than %.1f ps at SS, latest register %.1f ps" $feed_floor $latest_before]

set feed_groups {}
foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $lane_feed_registers {
        if {[string match $pattern [$inst getName]]} {
            set matched 1
        }
    }
    set clock_pin [$inst findITerm CLK]
    if {$matched && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        dict lappend feed_groups [[$clock_pin getNet] getName] $inst
    }
}

proc group_arrivals {pins} {
    set arrivals [lmap pin $pins { slow_arrival $pin }]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

set feed_index 0
dict for {leaf_name members} $feed_groups {
    set leaf [$block findNet $leaf_name]
    set pins [lmap inst $members { $inst findITerm CLK }]
    lassign [group_arrivals $pins] earliest before

    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [$db findMaster $feed_clock_cell] "lane_feed_clock_$feed_index"]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "lane_feed_clock_net_$feed_index"]
    $buffered setSigType CLOCK
    [$buffer findITerm Y] connect $buffered
    global_connect
    set buffer_input [$buffer findITerm A]

    set choice [list $leaf direct $before]
    set net [driver_input $leaf]
    for {set level 1} {$level <= $feed_levels && $net ne "" && [clock_root $net] eq "clk"} {incr level} {
        foreach way {direct buffered} {
            foreach pin [concat $pins [list $buffer_input]] {
                if {[$pin getNet] ne "NULL"} {
                    $pin disconnect
                }
            }
            if {$way eq "direct"} {
                foreach pin $pins {
                    $pin connect $net
                }
            } else {
                $buffer_input connect $net
                foreach pin $pins {
                    $pin connect $buffered
                }
            }
            estimate_parasitics -placement
            lassign [group_arrivals $pins] earliest arrival
            set latest [tcl::mathfunc::max {*}[dict values [latest_below]]]
            set slew [expr {max([worst_slew $net], $way eq "direct" ? 0.0 : [worst_slew $buffered])}]
            if {$earliest >= $feed_floor && $arrival < [lindex $choice 2] && $latest <= $latest_before + $feed_latest_guard
                && $slew <= $clock_slew_target && [fanout $net] <= $clock_fanout_limit} {
                set choice [list $net $way $arrival]
            }
            puts [format "cts: lane feeds of %s tried on %s %s, %.1f to %.1f ps, latest register %.1f ps, slew %.1f ps, fanout %d" \
                $leaf_name [$net getName] $way $earliest $arrival $latest $slew [fanout $net]]
        }
        set net [driver_input $net]
    }

    lassign $choice net way arrival
    foreach pin [concat $pins [list $buffer_input]] {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
    }
    if {$way eq "direct"} {
        foreach pin $pins {
            $pin connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffered
    } else {
        $buffer_input connect $net
        foreach pin $pins {
            $pin connect $buffered
        }
        lappend feed_buffers $buffer
    }
    estimate_parasitics -placement
    lassign [group_arrivals $pins] earliest arrival
    puts [format "cts: %d lane feeds of %s on %s %s, %.1f to %.1f ps at SS, were up to %.1f ps" [llength $pins] \
        $leaf_name [$net getName] $way $earliest $arrival $before]
    incr feed_index
}

# Timing repair may rebuild the tree's lower levels, but not these gates
# and their feed buffers
set fixed_outputs [lmap name [dict keys $macro_gates] { [$block findInst $name] findITerm GCLK }]
foreach buffer $feed_buffers {
    lappend fixed_outputs [$buffer findITerm Y]
}
foreach iterm $fixed_outputs {
    set output [sta::db_to_sta_pin $iterm]
    set_dont_touch [get_cells -of_objects $output]
    set_dont_touch [get_nets -of_objects $output]
}

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------
# The chains keep their stitched order, since each runs through a lane.
# Each lockup latch moves beside the flop that launches into it and takes
# that flop's leaf. Left on the leaf that the tree gave it, one latch was
# clocked over 190 um of wire with 120 ps of slew.
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} {
        continue
    }
    set driver [[[$latch findITerm D] getNet] getFirstOutput]
    while {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
        error "lockup latch [$latch getName] has no launching flop"
    }
    set flop [$driver getInst]
    $latch setLocation {*}[$flop getLocation]
    set clock_pin [$latch findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$flop findITerm CLK] getNet]
    puts "cts: [$latch getName] beside [$flop getName], on [[[$flop findITerm CLK] getNet] getName]"
}
detailed_placement

# A leaf that the lockup latch left empty loses its buffer, and so on up
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
estimate_parasitics -placement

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
puts [format "cts: latest register at SS %.1f ps before timing repair" [tcl::mathfunc::max {*}[dict values [latest_below]]]]
repair_setup $setup_margin {*}$repair_args
estimate_parasitics -placement
puts [format "cts: latest register at SS %.1f ps after setup repair" [tcl::mathfunc::max {*}[dict values [latest_below]]]]
repair_hold $hold_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: latest register at SS %.1f ps after hold repair" [tcl::mathfunc::max {*}[dict values [latest_below]]]]

save_stage 8_cts
write_def $build_dir/8_cts.def
report_stage 8_cts macro_gates [dict size $macro_gates]
