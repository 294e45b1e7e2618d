# ============================================================================
# lane_clocks.tcl : each lane's clock pin driven early by a buffer chain
# ============================================================================
# Sourced by the tree stage of the four-lane top, once the tree is built and
# the macro gates hang on it.

source [file join [file dirname [info script]] free_point.tcl]

# Each lane's clock pin is driven by a chain of buffers of its own, evenly
# spaced from a tree net's driver to the pin, so that the middle of the
# lane's registers comes level with the middle of the top's registers and
# macro pins. Of the nets whose driver's output comes up to 200 ps ahead of
# that target, the three nearest and the two earliest are tried with one to
# lane_chain_limit buffers, and the chain that brings the pin nearest the
# target within the slew limit is kept.

proc pin_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc pin_slew {net} {
    tcl::mathfunc::max 0.0 {*}[lmap iterm [$net getITerms] { get_property [sta::db_to_sta_pin $iterm] slew_max }]
}

# Nets of the clock's tree from its port down, lane chains left out
proc clock_tree_nets {port} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"
                && [regexp {^BUF} [[$inst getMaster] getName]] && ![string match *_clock_* [$inst getName]]
                && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# A chain of count buffers from the net's driver at (x, y) to the free
# point nearest the pin. The first stands beside the driver, so that the
# tree's own net stays short, the last of more than one at that point, and
# the others on the free points nearest their even shares of the way
# between. A lone buffer that stood at the pin hung the whole wire on the
# tree's net, which made the registers below it up to 27 ps later and left
# lane 3 no chain within the slew limit but one 37 ps behind its target.
# Returns the buffers.
proc lane_chain {name pin net count x y} {
    set block [ord::get_db_block]
    lassign [free_point {*}[centre [$pin getBBox]]] pin_x pin_y
    set buffers {}
    set source $net
    for {set stage 0} {$stage < $count} {incr stage} {
        set share [expr {$count == 1 ? 0.0 : double($stage) / ($count - 1)}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::lane_clock_cell] "${name}_clock_$stage"]
        $buffer setLocation {*}[free_point [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        if {$stage == $count - 1} {
            set output [$pin getNet]
        } else {
            set output [odb::dbNet_create $block "${name}_clock_net_$stage"]
            $output setSigType CLOCK
        }
        [$buffer findITerm Y] connect $output
        set source $output
        lappend buffers $buffer
    }
    global_connect
    return $buffers
}

proc lane_chain_remove {buffers} {
    set outputs [lmap buffer $buffers { [$buffer findITerm Y] getNet }]
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
    }
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

# The worst slew of the chain's own nets, and that of the tree net that it
# hangs on above what the net had without it
proc chain_slew {net buffers base} {
    set slew [expr {[pin_slew $net] > $base + 0.05 ? [pin_slew $net] : 0.0}]
    foreach buffer $buffers {
        set slew [expr {max($slew, [pin_slew [[$buffer findITerm Y] getNet]])}]
    }
    return $slew
}

# Lane clock pins by lane, as {pin net}, each pin off every net
proc drive_lane_clocks {lane_clocks} {
    global lane_insertion lane_chain_limit macro_slew_limit
    set block [ord::get_db_block]
    estimate_parasitics -placement
    lassign [window_ends ""] low high
    lassign $lane_insertion earliest latest
    set lane_target [expr {($low + $high - $earliest - $latest) / 2.0}]
    puts [format "cts: registers and macros at SS from %.1f to %.1f ps, lane registers %.1f to %.1f ps behind the pin" \
        $low $high $earliest $latest]
    set lane_buffers {}
    dict for {name entry} $lane_clocks {
        lassign $entry pin port_net
        lassign [centre [$pin getBBox]] pin_x pin_y
        set lane_net [odb::dbNet_create $block "${name}_clock_net"]
        $lane_net setSigType CLOCK
        $pin connect $lane_net

        set candidates {}
        foreach net [clock_tree_nets clk] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                lassign [centre [[lindex [$net getBTerms] 0] getBBox]] driver_x driver_y
                set arrival 0.0
            } else {
                lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
                set arrival [pin_arrival $driver]
            }
            if {$arrival < $lane_target - 200.0 || $arrival > $lane_target - 10.0} {
                continue
            }
            lappend candidates [list [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}] $net $driver_x $driver_y $arrival]
        }
        set tried [lrange [lsort -integer -index 0 $candidates] 0 2]
        foreach candidate [lsort -real -index 4 $candidates] {
            if {[llength $tried] >= 5} {
                break
            }
            if {[lsearch -exact -index 1 $tried [lindex $candidate 1]] < 0} {
                lappend tried $candidate
            }
        }
        # A chain is charged with the slew of the tree net that it hangs on
        # only where it raises it, so that a net which other loads hold near
        # the limit does not bar every chain from it
        set choice {}
        foreach candidate $tried {
            lassign $candidate distance net driver_x driver_y
            estimate_parasitics -placement
            set base [pin_slew $net]
            for {set count 1} {$count <= $lane_chain_limit} {incr count} {
                set buffers [lane_chain $name $pin $net $count $driver_x $driver_y]
                estimate_parasitics -placement
                set arrival [pin_arrival $pin]
                set slew [chain_slew $net $buffers $base]
                lane_chain_remove $buffers
                set cost [list [expr {max(0.0, $slew - $macro_slew_limit)}] [expr {abs($arrival - $lane_target)}]]
                if {$choice eq "" || [cheaper $cost [lindex $choice 1]]} {
                    set choice [list $net $cost $count $driver_x $driver_y $slew]
                }
            }
        }
        if {$choice eq ""} {
            error "cts: no tree net within reach of the target for $name"
        }
        lassign $choice net cost count driver_x driver_y slew
        lappend lane_buffers {*}[lane_chain $name $pin $net $count $driver_x $driver_y]
        estimate_parasitics -placement
        puts [format "cts: %-18s clock %6.1f ps at SS, target %6.1f ps, from %s through %d buffers, slew %5.1f ps" \
            $name [pin_arrival $pin] $lane_target [$net getName] $count $slew]
    }
    detailed_placement
    estimate_parasitics -placement
    dict for {name entry} $lane_clocks {
        puts [format "cts: %-18s clock %6.1f ps at SS after legalization" $name [pin_arrival [lindex $entry 0]]]
    }
    foreach buffer $lane_buffers {
        set output [sta::db_to_sta_pin [$buffer findITerm Y]]
        set_dont_touch [get_cells -of_objects $output]
        set_dont_touch [get_nets -of_objects $output]
    }
    return $lane_buffers
}
