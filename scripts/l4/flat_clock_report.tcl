# ============================================================================
# flat_clock_report.tcl : insertion and skew over both levels
# ============================================================================
# Run from the project's root in the timer, once a corner and a mode (see
# flat_load.tcl). Takes the latest rising arrival at every register and
# macro clock pin of the top and of every lane instance, flat. It fails
# where a clock's latest arrival passes FLAT_INSERTION_LIMIT or its
# arrivals spread over more than FLAT_SKEW_LIMIT.

set flat_check clock_report
source [file join [file dirname [info script]] flat_load.tcl]

set insertion_limit [flat_env FLAT_INSERTION_LIMIT 380]
set insertion_aim   [flat_env FLAT_INSERTION_AIM 340]
set skew_limit      [flat_env FLAT_SKEW_LIMIT 60]
set skew_aim        [flat_env FLAT_SKEW_AIM 54]

proc level_of {name} {
    if {[regexp {^(g_lane\[[0-9]+\]\.u_lane)/} [string map {\\ {}} $name] -> lane]} {
        return $lane
    }
    return top
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# A pin that no rising edge of the clock reaches in this mode, such as a
# macro's behind a test-mode gate, is taken at its falling arrival from the
# clock's falling edge, and counted.
set arrivals {}
set falling {}
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            set arrival [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
            dict incr falling $name
        }
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            flat_fail "no arrival of $name at [get_full_name $pin]"
        }
        set macro [regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]
        dict lappend arrivals $name [list $arrival [get_full_name $pin] $macro [level_of [get_full_name $pin]]]
    }
}
if {![dict size $arrivals]} {
    flat_fail "no register clock pins"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc mean {entries} {
    expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}
}

set failed 0
set notes {}
set aim_misses {}
puts [format "%-6s %-5s %-6s %7s %7s %8s %8s %8s %8s  %s" corner mode clock pins macros earliest latest skew mean "latest pin"]
foreach clock [lsort [dict keys $arrivals]] {
    set entries [lsort -real -index 0 [dict get $arrivals $clock]]
    set earliest [lindex $entries 0 0]
    set latest [lindex $entries end 0]
    set skew [expr {$latest - $earliest}]
    set macros [lsearch -all -inline -index 2 $entries 1]
    puts [format "%-6s %-5s %-6s %7d %7d %8.1f %8.1f %8.1f %8.1f  %s" $corner $mode $clock [llength $entries] \
        [llength $macros] $earliest $latest $skew [mean $entries] [lindex $entries end 1]]
    foreach entry [lrange $entries 0 2] {
        puts [format "       earliest %8.1f  %s" {*}[lrange $entry 0 1]]
    }
    foreach entry [lrange $entries end-2 end] {
        puts [format "       latest   %8.1f  %s" {*}[lrange $entry 0 1]]
    }

    # Each level's own spread, the top's registers and macros and each lane
    set levels {}
    foreach entry $entries {
        dict lappend levels [lindex $entry 3] $entry
    }
    foreach level [lsort -dictionary [dict keys $levels]] {
        set own [dict get $levels $level]
        puts [format "       %-18s %6d pins  %8.1f %8.1f %8.1f  mean %6.1f" $level [llength $own] \
            [lindex $own 0 0] [lindex $own end 0] [expr {[lindex $own end 0] - [lindex $own 0 0]}] [mean $own]]
    }

    if {$latest > $insertion_limit || $skew > $skew_limit} {
        incr failed
    }
    if {$latest > $insertion_aim} {
        lappend aim_misses [format "%s insertion %.1f ps" $clock $latest]
    }
    if {$skew > $skew_aim} {
        lappend aim_misses [format "%s skew %.1f ps" $clock $skew]
    }
}
dict for {clock number} $falling {
    lappend notes "$clock reaches $number clock pins by its falling edge alone"
}
foreach note $notes {
    puts "clock_report: $note"
}

if {$failed} {
    puts "clock_report: FAIL at $corner in $mode, $failed clocks over ${insertion_limit} ps of insertion or ${skew_limit} ps of skew over both levels"
} else {
    puts "clock_report: PASS at $corner in $mode, insertion within ${insertion_limit} ps and skew within ${skew_limit} ps over both levels"
}

# The aims, judged as an item of their own
if {[llength $aim_misses]} {
    puts "clock_aim: FAIL at $corner in $mode, [join $aim_misses {, }] over both levels, aims $insertion_aim and $skew_aim ps"
} else {
    puts "clock_aim: PASS at $corner in $mode, insertion within $insertion_aim ps and skew within $skew_aim ps over both levels"
}
puts "complete, verdicts: 2"
if {$failed || [llength $aim_misses]} {
    exit 1
}
