# ============================================================================
# flat_clock_slew.tcl : clock-path slew over both levels
# ============================================================================
# Run from the project's root in the timer, once a corner and a mode (see
# flat_load.tcl). Follows every clock from its source through the trees of
# the top and of every lane instance, flat, and takes the rising and
# falling slew at each pin that carries it. It fails where one passes
# FLAT_SLEW_LIMIT.

set flat_check clock_slew
source [file join [file dirname [info script]] flat_load.tcl]

set limit [flat_env FLAT_SLEW_LIMIT 75]
set aim   [flat_env FLAT_SLEW_AIM 67]

proc level_of {name} {
    if {[regexp {^(g_lane\[[0-9]+\]\.u_lane)/} [string map {\\ {}} $name] -> lane]} {
        return $lane
    }
    return top
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
# From each source pin along the timing graph to every pin that the clock
# reaches as a clock. A register's output carries data and ends the walk.
# One verdict a clock, then the summary
set verdicts 1
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        incr verdicts
    }
}

set failed 0
set checks 0
puts [format "%-6s %-5s %-6s %7s %7s %8s %7s  %s" corner mode clock pins over worst level "worst pin"]
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set pending [get_property $clock sources]
    set seen {}
    while {[llength $pending]} {
        set pin [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set key [get_full_name $pin]
        if {[dict exists $seen $key]} {
            continue
        }
        dict set seen $key $pin
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set to [[$edges next] to_pin]
                if {$name in [lmap other [get_property $to clocks] { get_name $other }]} {
                    lappend pending $to
                }
            }
            $edges finish
        }
    }
    if {[dict size $seen] < 2} {
        puts "clock_slew: FAIL $mode $corner $name, no clock-tree pins found"
        incr failed
        continue
    }

    # ------------------------------------------------------------------------
    # Slews
    # ------------------------------------------------------------------------
    incr checks
    set worst 0.0
    set worst_pin ""
    set over {}
    set unread 0
    set level_worst {}
    dict for {key pin} $seen {
        set slew 0.0
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {![string is double -strict $value]} {
                incr unread
                continue
            }
            set slew [expr {max($slew, $value)}]
        }
        set level [level_of $key]
        if {![dict exists $level_worst $level] || $slew > [lindex [dict get $level_worst $level] 0]} {
            dict set level_worst $level [list $slew $key]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $key
        }
        if {$slew > $limit} {
            lappend over [list $slew $key]
        }
    }
    puts [format "%-6s %-5s %-6s %7d %7d %8.1f %7s  %s" $corner $mode $name [dict size $seen] [llength $over] \
        $worst [level_of $worst_pin] $worst_pin]
    foreach level [lsort -dictionary [dict keys $level_worst]] {
        puts [format "       %-18s worst %6.1f ps at %s" $level {*}[dict get $level_worst $level]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
        puts [format "       over %7.1f ps  %s" {*}$entry]
    }
    set summary [format "%s %s %s worst %.1f ps at %s (limit %g, aim %g, %d pins" \
        $mode $corner $name $worst $worst_pin $limit $aim [dict size $seen]]
    if {[llength $over] || $unread} {
        puts "clock_slew: FAIL $summary, [llength $over] over, $unread slews unread)"
        incr failed
    } elseif {$worst > $aim} {
        puts "clock_slew: PASS $summary, over the aim)"
    } else {
        puts "clock_slew: PASS $summary)"
    }
}

if {$failed || !$checks} {
    puts "clock_slew: FAIL at $corner in $mode, $failed of $checks clocks over the limit over both levels"
} else {
    puts "clock_slew: PASS at $corner in $mode, every clock-path slew within $limit ps over both levels"
}
puts "complete, verdicts: $verdicts"
if {$failed || !$checks} {
    exit 1
}
