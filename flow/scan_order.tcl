# ============================================================================
# scan_order.tcl : scan flops ordered by clock leaf within their chains
# ============================================================================

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# Repair may have put buffers, hold buffers or inverter pairs on a scan hop,
# so a trace passes through single-input repeaters to the next scan input.
proc scan_repeater {inst} {
    expr {[regexp {^(BUFx|HB[0-9]|INVx)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}
}

proc scan_lockup {inst} {
    string match scan_lockup_* [$inst getName]
}

proc scan_output_net {inst} {
    [$inst findITerm [expr {[scan_lockup $inst] ? "Q" : "QN"}]] getNet
}

# The scan input, lockup latch input or scan-out port that a net reaches,
# with the repeaters on the way to it
proc scan_successor {net} {
    set found {}
    set pending [list [list $net {}]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net repeaters
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port\\\[*\\\]" [$bterm getName]]} {
                lappend found [list port $bterm $repeaters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop $iterm $repeaters]
            } elseif {$pin eq "D" && [scan_lockup $inst]} {
                lappend found [list latch $iterm $repeaters]
            } elseif {[scan_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [concat $repeaters [list $inst]]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan_order: net [$net getName] reaches [llength $found] scan inputs or ports, not one"
    }
    lindex $found 0
}

# One dict a chain: head (the net on its first scan input), elements (flops
# and lockup latches in scan order), tail (the net out of the last element)
# and exit (the first cell or the port behind the tail)
proc trace_scan_chains {} {
    set block [ord::get_db_block]
    set seen {}
    set chains {}
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set port "$::scan_in_port\[$index\]"
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan_order: no net on port $port"
        }
        set net [$bterm getNet]
        set elements {}
        set head ""
        while {1} {
            lassign [scan_successor $net] kind object repeaters
            if {$kind eq "port"} {
                if {[$object getName] ne "$::scan_out_port\[$index\]"} {
                    error "scan_order: chain $index ends at port [$object getName]"
                }
                set exit [expr {[llength $repeaters] ? [lindex $repeaters 0] : $object}]
                break
            }
            set inst [$object getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                error "scan_order: $name is reached twice, from chains [dict get $seen $name] and $index"
            }
            dict set seen $name $index
            if {$head eq ""} {
                set head [$object getNet]
            }
            lappend elements $name
            set net [scan_output_net $inst]
            if {$net eq "NULL"} {
                error "scan_order: $name has no scan output net"
            }
        }
        if {![llength $elements]} {
            error "scan_order: chain $index holds no scan flop"
        }
        lappend chains [dict create head $head elements $elements tail $net exit $exit]
    }

    # Every scan flop exactly once
    set missing 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
            puts "scan_order: [$inst getName] is on no chain"
            incr missing
        }
    }
    if {$missing} {
        error "scan_order: $missing scan flops are on no chain"
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc scan_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Manhattan length from the scan-in driver through every element to the
# first cell or port on the way out, in database units
proc scan_wire_length {chain} {
    set block [ord::get_db_block]
    set head [dict get $chain head]
    set driver [$head getFirstOutput]
    set points [list [scan_location [expr {$driver eq "NULL" ? [lindex [$head getBTerms] 0] : [$driver getInst]}]]]
    foreach name [dict get $chain elements] {
        lappend points [scan_location [$block findInst $name]]
    }
    lappend points [scan_location [dict get $chain exit]]
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr length [scan_distance $from $to]
    }
    return $length
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# A point is {key x y weight time}. A hop costs its length times the weight
# of the point that it leaves, plus the time by which the point that it
# reaches is later.
proc scan_hop_cost {from to} {
    lassign $from - from_x from_y weight from_time
    lassign $to - to_x to_y - to_time
    expr {$weight * (abs($from_x - $to_x) + abs($from_y - $to_y)) + max(0, $to_time - $from_time)}
}

# Running sums of hop costs along a sequence, forwards and backwards. No hop
# ever leads back to the start point, so it is left out of the second.
proc scan_path_sums {sequence} {
    set forward [list 0 [scan_hop_cost [lindex $sequence 0] [lindex $sequence 1]]]
    set backward {0 0}
    foreach from [lrange $sequence 1 end-1] to [lrange $sequence 2 end] {
        lappend forward [expr {[lindex $forward end] + [scan_hop_cost $from $to]}]
        lappend backward [expr {[lindex $backward end] + [scan_hop_cost $to $from]}]
    }
    list $forward $backward
}

# Open path from a start point through the points to an optional end point,
# by nearest neighbour and then 2-opt
proc scan_path {points start end} {
    set left $points
    set sequence [list $start]
    set here $start
    while {[llength $left]} {
        set best 0
        set best_cost ""
        set position 0
        foreach point $left {
            set cost [scan_hop_cost $here $point]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $position
                set best_cost $cost
            }
            incr position
        }
        set here [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend sequence $here
    }
    if {$end ne ""} {
        lappend sequence $end
    }
    set count [llength $sequence]
    set last [expr {$end eq "" ? $count - 1 : $count - 2}]

    # Costs are not symmetric, so a reversed stretch is priced from running
    # sums of its hops in both directions.
    set moves 0
    while {1} {
        set improved 0
        lassign [scan_path_sums $sequence] forward backward
        for {set first 1} {$first < $last} {incr first} {
            set before [lindex $sequence [expr {$first - 1}]]
            for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
                set head [lindex $sequence $first]
                set tail [lindex $sequence $second]
                set old [expr {[lindex $forward $second] - [lindex $forward [expr {$first - 1}]]}]
                set new [expr {[scan_hop_cost $before $tail]
                    + [lindex $backward $second] - [lindex $backward $first]}]
                if {$second + 1 < $count} {
                    set after [lindex $sequence [expr {$second + 1}]]
                    set old [expr {$old + [scan_hop_cost $tail $after]}]
                    set new [expr {$new + [scan_hop_cost $head $after]}]
                }
                if {$new < $old} {
                    set sequence [lreplace $sequence $first $second \
                        {*}[lreverse [lrange $sequence $first $second]]]
                    lassign [scan_path_sums $sequence] forward backward
                    set improved 1
                    incr moves
                }
            }
        }
        if {!$improved || $moves > 10 * $count} {
            break
        }
    }
    lmap point [lrange $sequence 1 $last] { lindex $point 0 }
}

# ----------------------------------------------------------------------------
# Order of one chain part
# ----------------------------------------------------------------------------
# A part is the run of flops before a lockup latch or the chain's end. Its
# flops are grouped by the net on their clock pins, the groups are visited
# from the part's first flop on, and each group is walked from where the
# last one ended towards the centre of the next. Points holds {x y weight}
# of every flop, and leaf times the scaled clock arrival of every leaf.
proc scan_part_order {flops keep_first latch points leaf_times} {
    set block [ord::get_db_block]
    set leaves {}
    foreach name $flops {
        dict set leaves $name [[[[$block findInst $name] findITerm CLK] getNet] getName]
    }

    # The chain's first flop stays first, so that the port's wire stays,
    # and its last flop stays last. Before a latch the group on the latch's
    # own leaf comes last, so that the latch keeps its clock wire, or
    # failing that the group of the flop nearest to it.
    set first ""
    set last ""
    if {$keep_first && [llength $flops] > 1} {
        set first [lindex $flops 0]
    }
    if {$latch eq ""} {
        set last [lindex $flops end]
        set last_leaf [dict get $leaves $last]
        set end [lrange [dict get $points $last] 0 1]
    } else {
        set end [scan_location [$block findInst $latch]]
        set last_leaf [[[[$block findInst $latch] findITerm CLK] getNet] getName]
        if {$last_leaf ni [dict values $leaves]} {
            set best_distance ""
            foreach name $flops {
                set distance [scan_distance $end [dict get $points $name]]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_distance $distance
                    set last_leaf [dict get $leaves $name]
                }
            }
        }
    }

    # Groups and their centres
    set groups {}
    set centres {}
    foreach name $flops {
        lassign [dict get $points $name] x y weight
        if {$name ne $first && $name ne $last} {
            dict lappend groups [dict get $leaves $name] [list $name $x $y $weight 0]
        }
        dict lappend centres [dict get $leaves $name] [list $x $y]
    }
    dict for {leaf locations} $centres {
        set x 0
        set y 0
        foreach location $locations {
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        dict set centres $leaf [list [expr {$x / [llength $locations]}] [expr {$y / [llength $locations]}]]
    }

    # Group sequence. A group weighs as much as the lightest flop that can
    # leave it. Behind a latch the start is later than every leaf, so that
    # the first hop pays for no skew.
    lassign [dict get $points [lindex $flops 0]] start_x start_y
    set start [list start $start_x $start_y 1 1e18]
    set head {}
    if {$first ne ""} {
        set head [list [dict get $leaves $first]]
        set start [list start $start_x $start_y 1 [dict get $leaf_times [dict get $leaves $first]]]
    }
    set group_end [list end {*}[dict get $centres $last_leaf] 1 [dict get $leaf_times $last_leaf]]
    set group_points {}
    dict for {leaf members} $groups {
        if {$leaf ne $last_leaf && $leaf ni $head} {
            set weight [tcl::mathfunc::min {*}[lmap member $members { lindex $member 3 }]]
            lappend group_points [list $leaf {*}[dict get $centres $leaf] $weight [dict get $leaf_times $leaf]]
        }
    }
    set sequence [concat $head [scan_path $group_points $start $group_end]]
    if {$last_leaf ni $head} {
        lappend sequence $last_leaf
    }

    # Flops of each group
    set order {}
    if {$first ne ""} {
        lappend order $first
    }
    set here [lrange $start 0 3]
    foreach leaf $sequence next [lrange $sequence 1 end] {
        if {$next ne ""} {
            set target [list end {*}[dict get $centres $next] 1 0]
        } else {
            set target [list end {*}$end 1 0]
        }
        if {[dict exists $groups $leaf]} {
            lappend order {*}[scan_path [dict get $groups $leaf] [list {*}$here 0] $target]
        }
        if {[llength $order]} {
            set here [list here {*}[dict get $points [lindex $order end]]]
        }
    }
    if {$last ne ""} {
        lappend order $last
    }
    return $order
}

proc scan_leaf_changes {elements} {
    set block [ord::get_db_block]
    set changes 0
    set previous ""
    foreach name $elements {
        set leaf [[[$block findInst $name] findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# ----------------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------------
# Each element feeds its new successor from the net that fed its first one,
# so that the repeaters that repair put behind it stay with it. The chain's
# head is the feed of "".
proc scan_feeds {chain} {
    set block [ord::get_db_block]
    set elements [dict get $chain elements]
    set feeds [dict create "" [dict get $chain head]]
    foreach name [lrange $elements 0 end-1] next [lrange $elements 1 end] {
        dict set feeds $name [[scan_input [$block findInst $next]] getNet]
    }
    dict set feeds [lindex $elements end] [dict get $chain tail]
    return $feeds
}

proc scan_input {inst} {
    $inst findITerm [expr {[scan_lockup $inst] ? "D" : "SI"}]
}

# From the current order to a new one. A latch is clocked by the net of the
# flop that feeds it.
proc scan_connect {feeds current order} {
    set block [ord::get_db_block]
    set predecessors {}
    set previous ""
    foreach name $current {
        dict set predecessors $name $previous
        set previous $name
    }
    set previous ""
    foreach name $order {
        set inst [$block findInst $name]
        if {[dict get $predecessors $name] ne $previous} {
            set input [scan_input $inst]
            $input disconnect
            $input connect [dict get $feeds $previous]
        }
        if {[scan_lockup $inst] && $previous ne ""} {
            set clock [[[$block findInst $previous] findITerm CLK] getNet]
            if {[[$inst findITerm CLK] getNet] ne $clock} {
                [$inst findITerm CLK] disconnect
                [$inst findITerm CLK] connect $clock
            }
        }
        set previous $name
    }
}

# ----------------------------------------------------------------------------
# Setup slack of the scan hops
# ----------------------------------------------------------------------------
proc scan_slack {iterm} {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    expr {[string is double -strict $slack] ? $slack : "Inf"}
}

# Slack at the driver of the chain's head, under "", and at the output of
# every element
proc scan_source_slacks {chain} {
    set block [ord::get_db_block]
    set slacks {}
    set driver [[dict get $chain head] getFirstOutput]
    if {$driver ne "NULL"} {
        dict set slacks "" [scan_slack $driver]
    }
    foreach name [dict get $chain elements] {
        set inst [$block findInst $name]
        dict set slacks $name [scan_slack [$inst findITerm [expr {[scan_lockup $inst] ? "Q" : "QN"}]]]
    }
    return $slacks
}

# Successor of every element, and of "" for the head
proc scan_hops {elements} {
    set hops {}
    foreach name [concat [list ""] $elements] next [concat $elements [list ""]] {
        dict set hops $name $next
    }
    return $hops
}

# Members of each part, and the latches between them
proc scan_parts {elements} {
    set block [ord::get_db_block]
    set parts {}
    set part {}
    foreach name $elements {
        if {[scan_lockup [$block findInst $name]]} {
            lappend parts [lsort $part] $name
            set part {}
        } else {
            lappend part $name
        }
    }
    lappend parts [lsort $part]
}

# The order changed so that a source (an element, or "" for the head) is
# followed again by its first successor. The successor moves up behind the
# source, or where it is the chain's last flop or a latch the source moves
# down in front of it.
proc scan_restore_hop {elements order source} {
    set block [ord::get_db_block]
    if {$source eq ""} {
        set successor [lindex $elements 0]
    } else {
        set position [lsearch -exact $elements $source]
        if {$position == [llength $elements] - 1} {
            return $order
        }
        set successor [lindex $elements $position+1]
    }
    if {$successor eq [lindex $elements end] || [scan_lockup [$block findInst $successor]]} {
        if {$source eq "" || [scan_lockup [$block findInst $source]]} {
            return $order
        }
        set order [lsearch -exact -all -inline -not $order $source]
        return [linsert $order [lsearch -exact $order $successor] $source]
    }
    set order [lsearch -exact -all -inline -not $order $successor]
    if {$source eq ""} {
        return [linsert $order 0 $successor]
    }
    linsert $order [lsearch -exact $order $source]+1 $successor
}

# ----------------------------------------------------------------------------
# Reordering
# ----------------------------------------------------------------------------
# Consecutive flops on one clock leaf see no skew, so a scan hop between
# them needs no hold padding. Each chain keeps its members, its ends and its
# latch, and its last flop stays last, because scan stitching put a flop
# there that no crossing captures into. The order reads timing, so the
# clocks must be propagated and the parasitics estimated first, and it
# estimates them again on its own wires.
#
# A flop with less setup slack than critical_slack (ps) at its output weighs
# up to ten times more, so that a long hop, whose wire would load the
# output, seldom starts at it. A hop to a later clock leaf costs skew_cost
# (um a ps) more, so that hops between groups tend to run from late leaves
# to early ones, which is the safe way for hold. A chain whose scan wire
# would grow beyond wire_limit times its first length keeps its first order.
proc order_scan_chains {{critical_slack 100} {skew_cost 2.0} {wire_limit 1.5}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set chains [trace_scan_chains]

    # Flop locations, weights and slack, and leaf arrival times
    set slacks [lmap chain $chains { scan_source_slacks $chain }]
    set floor [tcl::mathfunc::min {*}[concat {*}[lmap chain_slacks $slacks { dict values $chain_slacks }]]]
    set floor [expr {max(0.0, $floor)}]
    set points {}
    set arrivals {}
    foreach chain $chains chain_slacks $slacks {
        foreach name [dict get $chain elements] {
            set inst [$block findInst $name]
            if {[scan_lockup $inst]} {
                continue
            }
            set slack [dict get $chain_slacks $name]
            set weight [expr {1.0 + 9.0 * max(0.0, min(1.0, ($critical_slack - $slack) / $critical_slack))}]
            dict set points $name [list {*}[scan_location $inst] $weight]
            set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
            if {[string is double -strict $arrival]} {
                dict lappend arrivals [[[$inst findITerm CLK] getNet] getName] $arrival
            }
        }
    }
    set leaf_times {}
    dict for {name point} $points {
        set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
        if {[dict exists $arrivals $leaf]} {
            set values [dict get $arrivals $leaf]
            dict set leaf_times $leaf [expr {$skew_cost * $dbu * [tcl::mathop::+ {*}$values] / [llength $values]}]
        } else {
            dict set leaf_times $leaf 0
        }
    }

    # New orders
    set orders {}
    foreach chain $chains {
        set order {}
        set part {}
        foreach name [concat [dict get $chain elements] [list ""]] {
            if {$name ne "" && ![scan_lockup [$block findInst $name]]} {
                lappend part $name
                continue
            }
            if {[llength $part]} {
                lappend order {*}[scan_part_order $part [expr {![llength $order]}] $name $points $leaf_times]
            }
            if {$name ne ""} {
                lappend order $name
            }
            set part {}
        }
        if {[scan_wire_length [dict replace $chain elements $order]] > $wire_limit * [scan_wire_length $chain]} {
            puts "scan_order: chain [llength $orders] keeps its first order, its scan wire would grow too long"
            set order [dict get $chain elements]
        }
        lappend orders $order
    }
    set feeds [lmap chain $chains { scan_feeds $chain }]
    foreach chain $chains feed $feeds order $orders {
        scan_connect $feed [dict get $chain elements] $order
    }

    # Setup guard
    # A moved hop whose source lost slack below both its own and the worst
    # that any scan hop had, or below zero, is put back, and the check
    # repeats on the new wires. A chain that still has such a hop after five rounds goes back
    # to its first order. A source whose hop did not move can still lose a
    # little, where the slew of a neighbouring scan net merges into its
    # paths, and is left alone.
    set restored 0
    set round 0
    while {1} {
        estimate_parasitics -placement
        set offenders {}
        set index 0
        foreach chain $chains chain_slacks $slacks order $orders feed $feeds {
            set new_order $order
            set elements [dict get $chain elements]
            set first_hops [scan_hops $elements]
            set hops [scan_hops $order]
            dict for {source slack} [scan_source_slacks [dict replace $chain elements $order]] {
                if {$slack >= min([dict get $chain_slacks $source], $floor)
                    || [dict get $hops $source] eq [dict get $first_hops $source]} {
                    continue
                }
                dict lappend offenders $index $source
                if {$round < 5} {
                    set restored_order [scan_restore_hop $elements $new_order $source]
                    if {$restored_order ne $new_order} {
                        set new_order $restored_order
                        incr restored
                    }
                } else {
                    set new_order $elements
                }
            }
            if {$new_order ne $order} {
                scan_connect $feed $order $new_order
                lset orders $index $new_order
            }
            incr index
        }
        if {![dict size $offenders] || $round == 5} {
            break
        }
        incr round
    }
    dict for {index sources} $offenders {
        set names [lmap source $sources { expr {$source eq "" ? "the scan-in driver" : $source} }]
        puts "scan_order: chain $index keeps its first order, setup slack lost after [join $names {, }]"
    }
    if {[dict size $offenders]} {
        estimate_parasitics -placement
    }

    # Figures
    set totals {0 0 0 0}
    set index 0
    foreach chain $chains order $orders {
        set elements [dict get $chain elements]
        set flops [llength [lmap name $order { expr {[scan_lockup [$block findInst $name]] ? [continue] : $name} }]]
        set leaves [llength [lsort -unique [lmap name $order { [[[$block findInst $name] findITerm CLK] getNet] getName }]]]
        set figures [list [scan_leaf_changes $elements] [scan_leaf_changes $order] \
            [scan_wire_length $chain] [scan_wire_length [dict replace $chain elements $order]]]
        lassign $figures changes_before changes_after length_before length_after
        puts [format "scan_order: chain %2d  %4d flops  %3d leaves  leaf changes %4d -> %3d  wire %6.0f -> %6.0f um" \
            $index $flops $leaves $changes_before $changes_after \
            [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
        set totals [lmap total $totals value $figures { expr {$total + $value} }]
        incr index
    }
    lassign $totals changes_before changes_after length_before length_after
    puts [format "scan_order: all chains  leaf changes %d -> %d  wire %.0f -> %.0f um  %d hops restored for setup" \
        $changes_before $changes_after [expr {double($length_before) / $dbu}] \
        [expr {double($length_after) / $dbu}] $restored]

    # Chains traced again
    set index 0
    foreach chain $chains order $orders traced [trace_scan_chains] {
        if {[dict get $traced elements] ne $order
            || [scan_parts $order] ne [scan_parts [dict get $chain elements]]
            || [lindex $order end] ne [lindex [dict get $chain elements] end]
            || [dict get $traced head] ne [dict get $chain head] || [dict get $traced tail] ne [dict get $chain tail]} {
            error "scan_order: chain $index does not trace as ordered"
        }
        incr index
    }
}
