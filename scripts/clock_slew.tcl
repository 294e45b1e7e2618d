# ============================================================================
# clock_slew.tcl : worst clock-tree slew per clock, mode and corner
# ============================================================================
# Run from the project's root with the layout tool on the final database, once
# a corner, with only that corner's libraries loaded:
#   STAGE=11_final CORNER_LIBS="slow SS" <tool> scripts/clock_slew.tcl
# Reads the layout's extracted parasitics into every scene and takes the
# rising and falling slew at every pin that carries a clock in that scene's
# mode. It fails where one is over the clock-path limit of the mode's own
# constraints.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_final"}]
set spef $build_dir/final.spef

if {![file isfile $spef] || [file size $spef] == 0} {
    puts "clock_slew: FAIL, extracted parasitics $spef missing or empty"
    exit 1
}
load_stage $stage
if {[catch {read_spef $spef} message]} {
    puts "clock_slew: FAIL, $spef unreadable: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Limits and clock pins of each mode
# ----------------------------------------------------------------------------
# The timer has no query for a clock's slew limit, so each mode's constraints
# are written back out as the timer holds them and the clock-path limits read
# from that copy. A clock without one fails below.
set modes {func shift}
set limits {}
set mode_clocks {}
set clock_pins {}
foreach mode $modes {
    set_mode $mode
    close [file tempfile written .sdc]
    write_sdc $written
    set file [open $written]
    set text [read $file]
    close $file
    file delete $written
    set pattern {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]$}
    foreach {line limit clock} [regexp -all -inline -line $pattern $text] {
        dict set limits $mode $clock $limit
    }

    dict set mode_clocks $mode {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            dict lappend mode_clocks $mode [get_name $clock]
        }
    }
    set pins [get_pins -hierarchical *]
    foreach port [get_ports *] {
        lappend pins [sta::get_port_pin $port]
    }
    foreach pin $pins {
        foreach clock [get_property $pin clocks] {
            dict lappend clock_pins [list $mode [get_name $clock]] $pin
        }
    }
}
set_mode func

# ----------------------------------------------------------------------------
# Parasitics of the clock trees
# ----------------------------------------------------------------------------
# A SPEF cut short at a net boundary reads without error, and the nets that
# it lacks would be timed without wires. Every clock-tree driver must be
# annotated, and the report's pin count must match the pins listed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set headers 0
set counted 0
foreach {line count} [regexp -all -inline -line {^Found ([0-9]+) } $report] {
    incr headers
    incr counted $count
}
set unannotated {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $report] {
    dict set unannotated $name 1
}
if {!$headers || $counted != [dict size $unannotated]} {
    puts "clock_slew: FAIL, annotation report unparsed ($counted drivers counted, [dict size $unannotated] listed)"
    exit 1
}
set bare {}
dict for {key pins} $clock_pins {
    foreach pin $pins {
        if {[dict exists $unannotated [get_full_name $pin]]} {
            dict set bare [get_full_name $pin] 1
        }
    }
}
if {[dict size $bare]} {
    puts "clock_slew: FAIL, [dict size $bare] clock-tree drivers without extracted parasitics: [join [lrange [dict keys $bare] 0 9] {, }]"
    exit 1
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------
# One verdict a clock, or one for a mode without clocks, at each corner,
# then the summary
set verdicts 1
foreach corner [dict keys $corner_libs] {
    foreach mode $modes {
        incr verdicts [expr {max(1, [llength [dict get $mode_clocks $mode]])}]
    }
}

set checks 0
set failed 0
foreach corner [dict keys $corner_libs] {
    foreach mode $modes scene [corner_scenes $corner] {
        set scenes [list [sta::find_scene $scene]]
        if {![llength [dict get $mode_clocks $mode]]} {
            puts "clock_slew: FAIL $mode $corner, the mode has no clocks"
            incr failed
        }
        foreach clock [dict get $mode_clocks $mode] {
            incr checks
            set pins {}
            if {[dict exists $clock_pins [list $mode $clock]]} {
                set pins [dict get $clock_pins [list $mode $clock]]
            }
            if {![dict exists $limits $mode $clock]} {
                puts "clock_slew: FAIL $mode $corner $clock, no clock-path limit in the mode's constraints"
                incr failed
                continue
            }
            if {![llength $pins]} {
                puts "clock_slew: FAIL $mode $corner $clock, no clock-tree pins found"
                incr failed
                continue
            }
            set limit [dict get $limits $mode $clock]
            set worst 0.0
            set worst_pin ""
            set over {}
            set unread 0
            foreach pin $pins {
                set slew 0.0
                foreach vertex [$pin vertices] {
                    foreach edge {rise fall} {
                        set edge_slew [$vertex slew_scenes_string $edge $scenes max 0 3]
                        if {![string is double -strict $edge_slew]} {
                            incr unread
                            continue
                        }
                        set slew [expr {max($slew, $edge_slew)}]
                    }
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
                if {$slew > $limit} {
                    lappend over [list $slew [get_full_name $pin]]
                }
            }

            foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
                puts [format "       over %7.1f ps  %s" {*}$entry]
            }
            set summary [format "%s %s %s worst %.1f ps at %s (limit %g, %d pins" \
                $mode $corner $clock $worst $worst_pin $limit [llength $pins]]
            if {[llength $over] || $unread} {
                puts "clock_slew: FAIL $summary, [llength $over] over, $unread slews unread)"
                incr failed
            } else {
                puts "clock_slew: PASS $summary)"
            }
        }
    }
}

set corners [join [dict keys $corner_libs] " and "]
if {$failed || !$checks} {
    puts "clock_slew: FAIL at $corners, $failed of $checks clock checks failed"
} else {
    puts "clock_slew: PASS at $corners, every clock-tree slew within its mode's clock-path limit"
}
puts "complete, verdicts: $verdicts"
if {$failed || !$checks} {
    exit 1
}
