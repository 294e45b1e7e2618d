# ============================================================================
# flat_timing.tcl : functional timing of both levels, grant loop
# ============================================================================
# Run from the project's root in the timer, once a corner, in the
# functional mode (see flat_load.tcl for the environment). FLAT_VIEW=flat
# links the lanes to their netlist; FLAT_VIEW=model times the top as its
# own sign-off does, each lane by its Liberty (FLAT_LANE_LIB), and skips the
# grant loop, which runs inside the lanes. Both write the same port table,
# which timing_agree.py compares.

set flat_check flat_timing
set view [expr {[info exists ::env(FLAT_VIEW)] ? $::env(FLAT_VIEW) : "flat"}]
set items {grant_split flat_timing}
if {$view eq "model"} {
    set flat_check top_timing
    set items {top_timing}
}
source [file join [file dirname [info script]] flat_load.tcl]

# Grant loop budgets in ps: inside the lane at its outputs, at the top, and
# inside the lane at its grant inputs
set budgets [flat_env FLAT_GRANT_BUDGETS "115 533 225"]
set loop_failed 0
set split_over 0
set split_worst {}

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

# Level of a pin or instance: the lane instance that holds it, or top
proc level_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_lane\[[0-9]+\]\.u_lane)/} $name -> lane]} {
        return $lane
    }
    return top
}

# ----------------------------------------------------------------------------
# Every endpoint by class
# ----------------------------------------------------------------------------
# One path an endpoint, classed by the levels of its start and its end: top
# (both in the top), into (ends in a lane, starts outside it), out (starts
# in a lane, ends in the top), loop (leaves a lane and returns to it) and
# lane (never leaves one lane). The top's own sign-off sees all but the
# last.
set classes {top into out loop lane}
set worst {}
set failing {}
set ends {}
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint]
    foreach path_end $paths {
        if {[$path_end is_unconstrained]} {
            continue
        }
        set end_pin [get_full_name [$path_end pin]]
        set start_pin [get_full_name [[[$path_end path] start_path] pin]]
        set end_level [level_of $end_pin]
        set start_level [level_of $start_pin]
        if {$end_level eq "top"} {
            set class [expr {$start_level eq "top" ? "top" : "out"}]
        } elseif {$start_level ne $end_level} {
            set class into
        } else {
            # The path's pins hold its clock's too, so only those between
            # the startpoint and the endpoint count
            set names [lmap pin [[$path_end path] pins] { get_full_name $pin }]
            set first [lsearch -exact $names $start_pin]
            set last [lsearch -exact $names $end_pin]
            if {$first < 0 || $last < 0} {
                flat_fail "startpoint $start_pin not on its own path to $end_pin"
            }
            set class lane
            foreach name [lrange $names [expr {min($first, $last)}] [expr {max($first, $last)}]] {
                if {[level_of $name] eq "top"} {
                    set class loop
                    break
                }
            }
        }
        set slack [ps [$path_end slack]]
        dict incr ends $delay,$class
        if {$slack < 0} {
            dict incr failing $delay,$class
        }
        if {![dict exists $worst $delay,$class] || $slack < [lindex [dict get $worst $delay,$class] 0]} {
            dict set worst $delay,$class [list $slack $start_pin $end_pin]
        }
    }
}

puts ""
puts [format "%-6s %-5s %8s %8s %9s  %s" check class ends failing worst "start -> end of the worst path"]
set failed 0
set summary {}
foreach delay {max min} label {setup hold} {
    set overall ""
    foreach class $classes {
        if {![dict exists $ends $delay,$class]} {
            continue
        }
        lassign [dict get $worst $delay,$class] slack start_pin end_pin
        set bad [expr {[dict exists $failing $delay,$class] ? [dict get $failing $delay,$class] : 0}]
        puts [format "%-6s %-5s %8d %8d %9.1f  %s -> %s" $label $class [dict get $ends $delay,$class] $bad \
            $slack $start_pin $end_pin]
        if {$overall eq "" || $slack < $overall} {
            set overall $slack
        }
    }
    if {$overall eq ""} {
        flat_fail "no constrained $label path"
    }
    if {$overall < 0} {
        incr failed
    }
    lappend summary [format "%s %.1f ps" $label $overall]
}

# ----------------------------------------------------------------------------
# Lane ports
# ----------------------------------------------------------------------------
# Worst setup and hold slack of the paths through each port bus of each
# lane instance. By the Liberty that is the slack at the lane's pin. Flat,
# it is the worst slack at the leaf pins that the port's wire reaches on
# the receiving side: the lane's loads of an input, the top's loads of an
# output. The clock pin is left out, since flat its slack is that of every
# path in the lane. The slack comes from a path search, since a pin's own
# hold slack can miss its worst path: flat, 259.9 ps at a lane's rec_valid
# buffer whose worst path had 216.6 ps.
proc pin_slack {pins delay} {
    set worst ""
    if {![llength $pins]} {
        return $worst
    }
    foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} {
            continue
        }
        set slack [ps [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc receiving_pins {lane pin} {
    set port [lindex [split [get_full_name $pin] /] end]
    set net [get_nets -quiet [literal $lane]/$port]
    if {![llength $net]} {
        return {}
    }
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {![get_property $leaf is_hierarchical]} {
            lappend leaves $leaf
        }
    }
    if {[get_property $pin direction] eq "input"} {
        return [lmap leaf $leaves { expr {[get_property $leaf direction] eq "input" ? $leaf : [continue]} }]
    }
    set found {}
    foreach leaf $leaves {
        if {[get_property $leaf direction] eq "output"} {
            foreach load [wire_loads $leaf] {
                if {[level_of [get_full_name $load]] ne $lane} {
                    lappend found $load
                }
            }
        }
    }
    return $found
}

set port_table [file join $reports ports_${view}_$corner.txt]
set table [open $port_table w]
puts $table [format "%-18s %-14s %-6s %9s %9s" lane port dir setup hold]
foreach lane $lane_paths {
    set buses {}
    foreach pin [get_pins [literal $lane]/*] {
        regsub {\[[0-9]+\]$} [lindex [split [get_full_name $pin] /] end] {} bus
        dict lappend buses $bus $pin
    }
    foreach bus [lsort [dict keys $buses]] {
        set pins [dict get $buses $bus]
        set direction [get_property [lindex $pins 0] direction]
        if {$view eq "flat"} {
            set pins [concat {*}[lmap pin $pins { receiving_pins $lane $pin }]]
        }
        if {[llength [concat {*}[lmap pin $pins { get_property $pin clocks }]]]} {
            continue
        }
        set row [list $lane $bus $direction]
        foreach delay {max min} {
            set slack [pin_slack $pins $delay]
            lappend row [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
        }
        puts $table [format "%-18s %-14s %-6s %9s %9s" {*}$row]
    }
}
foreach class {top into out loop} {
    foreach delay {max min} {
        set value none
        if {[dict exists $worst $delay,$class]} {
            set value [format %.1f [lindex [dict get $worst $delay,$class] 0]]
        }
        dict set class_row $class $delay $value
    }
    puts $table [format "%-18s %-14s %-6s %9s %9s" class $class - [dict get $class_row $class max] [dict get $class_row $class min]]
}
close $table
puts ""
puts "port table: $port_table"

# ----------------------------------------------------------------------------
# Grant loop
# ----------------------------------------------------------------------------
# Every lane's request registers reach the crossbar, whose grants return to
# enables in the lanes. The worst setup path to each grant input is split
# at the last driver in the launching lane and the last driver in the top,
# so that a wire across the boundary counts to the level where it ends.
# Both lane shares count from the mean clock arrival at the launching
# lane's registers, as the port budgets do: the share at the outputs runs
# from there to the lane's driver, and the share at the grant inputs from
# the top's driver to the capture register's setup, less that register's
# clock arrival past the same mean. The three add up to the period less
# uncertainty and slack, plus the reconvergence credit of the common clock
# path. The lane's insertion from its clk pin is shown beside them. One
# search finds the worst path to every endpoint behind any grant, and the
# grant that each path passes is told by the lane's loads of its port.
package require json

proc clock_pin_arrival {lane} {
    set latest ""
    foreach pin [get_pins -quiet -of_objects [get_nets [literal $lane]/clk]] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    if {$latest eq ""} {
        flat_fail "no clock arrival at the clk pin of $lane"
    }
    return $latest
}

proc register_clock_mean {lane} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        if {[string first "$lane/" [get_full_name $pin]] == 0} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        flat_fail "no register clock pins in $lane"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc grant_paths {requests grants} {
    sta::redirect_string_begin
    report_checks -path_delay max -through $requests -through $grants -format json \
        -group_path_count 1000000 -endpoint_path_count 1
    return [dict get [json::json2dict [sta::redirect_string_end]] checks]
}

if {$view eq "flat"} {
    set requests {}
    set grants {}
    set grant_of {}
    foreach lane $lane_paths {
        foreach port {take_valid take_bank* upd_valid* upd_bank*} {
            set pins [get_pins -quiet [literal $lane]/$port]
            if {![llength $pins]} {
                flat_fail "$lane has no port $port"
            }
            lappend requests {*}$pins
        }
        foreach grant [get_pins -quiet [literal $lane]/*_grant*] {
            set name [lindex [split [get_full_name $grant] /] end]
            lappend grants $grant
            foreach load [receiving_pins $lane $grant] {
                dict set grant_of [get_full_name $load] [list $lane $name]
            }
        }
        dict set clock_in $lane [clock_pin_arrival $lane]
        dict set clock_mean $lane [register_clock_mean $lane]
    }
    if {[llength $grants] != 5 * [llength $lane_paths]} {
        flat_fail "[llength $grants] grant inputs found, [expr {5 * [llength $lane_paths]}] expected"
    }

    # Worst path of each grant input, searched again alone where no
    # endpoint's worst path passes it
    set worst_grant {}
    foreach check [grant_paths $requests $grants] {
        foreach point [dict get $check source_path] {
            if {[dict exists $grant_of [dict get $point pin]]} {
                set key [dict get $grant_of [dict get $point pin]]
                if {![dict exists $worst_grant $key]
                    || [dict get $check slack] < [dict get [dict get $worst_grant $key] slack]} {
                    dict set worst_grant $key $check
                }
                break
            }
        }
    }
    foreach grant $grants {
        set key [list [level_of [get_full_name $grant]] [lindex [split [get_full_name $grant] /] end]]
        if {![dict exists $worst_grant $key]} {
            set checks [grant_paths $requests $grant]
            if {![llength $checks]} {
                flat_fail "no setup path through the grant loop to [join $key /]"
            }
            dict set worst_grant $key [lindex $checks 0]
        }
    }

    puts ""
    puts [format "%-16s %-12s %-16s %8s %9s %7s %7s %7s %7s  %s" "capture lane" grant "launch lane" slack \
        insertion out top in total "over budget"]
    foreach key [lsort -dictionary [dict keys $worst_grant]] {
        lassign $key lane grant_name
        set check [dict get $worst_grant $key]
        set points [dict get $check source_path]
        set start_lane [level_of [dict get [lindex $points 0] pin]]
        set lane_driver ""
        set top_driver ""
        set stage launch
        foreach point $points {
            set level [level_of [dict get $point pin]]
            if {$stage eq "launch" && $level eq "top"} {
                set stage top
            } elseif {$stage eq "top" && $level ne "top"} {
                set stage capture
            }
            if {[dict exists $point capacitance] && $stage eq "launch"} {
                set lane_driver [dict get $point arrival]
            } elseif {[dict exists $point capacitance] && $stage eq "top"} {
                set top_driver [dict get $point arrival]
            }
        }
        if {$start_lane eq "top" || $lane_driver eq "" || $top_driver eq "" || $stage ne "capture" || $level ne $lane} {
            flat_fail "the grant path to $lane/$grant_name does not run lane, top, lane"
        }

        set slack [ps [dict get $check slack]]
        set launch_clock [dict get $clock_mean $start_lane]
        set insertion [expr {$launch_clock - [dict get $clock_in $start_lane]}]
        # The capture clock's path is given from its edge
        set capture_clock [ps [dict get [lindex [dict get $check target_clock_path] end] arrival]]
        set lane_out [expr {[ps $lane_driver] - $launch_clock}]
        set top_share [expr {[ps $top_driver] - [ps $lane_driver]}]
        set lane_in [expr {[ps [dict get $check data_arrival_time]] - [ps $top_driver] + [ps [dict get $check margin]]
                           - ($capture_clock - $launch_clock)}]
        set over {}
        foreach value [list $lane_out $top_share $lane_in] budget $budgets name {out top in} {
            if {$value > $budget} {
                lappend over "$name [format %.0f [expr {$value - $budget}]]"
            }
        }
        puts [format "%-16s %-12s %-16s %8.1f %9.1f %7.1f %7.1f %7.1f %7.1f  %s" $lane $grant_name $start_lane \
            $slack $insertion $lane_out $top_share $lane_in [expr {$lane_out + $top_share + $lane_in}] [join $over {, }]]
        if {$slack < 0} {
            incr loop_failed
        }
        if {[llength $over]} {
            incr split_over
        }
        foreach value [list $lane_out $top_share $lane_in] name {out top in} {
            if {![dict exists $split_worst $name] || $value > [dict get $split_worst $name]} {
                dict set split_worst $name $value
            }
        }
    }
    if {[dict exists $worst min,loop]} {
        puts [format "grant loop hold: worst %.1f ps, %s -> %s" {*}[dict get $worst min,loop]]
    }
    puts [format "grant loop: %d of %d grant inputs short of slack, %d over a budget (%s ps)" \
        $loop_failed [dict size $worst_grant] $split_over [join $budgets " / "]]
    if {$loop_failed} {
        incr failed
    }
    set grants_judged [dict size $worst_grant]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The split of the grant loop is judged as an item of its own, beside the
# slack of every path
set what [expr {$view eq "flat" ? "both levels flat" : "the top by the lane's Liberty"}]
if {[info exists grants_judged]} {
    set shares [lmap name {out top in} { format "%s %.1f ps" $name [dict get $split_worst $name] }]
    puts "grant_split: [expr {$split_over ? "FAIL" : "PASS"}] at $corner, $split_over of $grants_judged grant\
        inputs over the split of [join $budgets " / "] ps, largest shares [join $shares {, }]"
}
if {$failed} {
    puts "$flat_check: FAIL at $corner, $what: [join $summary {, }][expr {$loop_failed ? ", grant loop as above" : ""}]"
} else {
    puts "$flat_check: PASS at $corner, $what: [join $summary {, }]"
}
puts "complete, verdicts: [llength $items]"
if {$failed || $split_over} {
    exit 1
}
