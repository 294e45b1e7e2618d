# ============================================================================
# gate.tcl : faults that stop a routed layout in CI
# ============================================================================
# Exits 1 on what CI must not let through from a routed layout.

source [file join [file dirname [info script]] common.tcl]

load_stage 11_final

set block [ord::get_db_block]
set faults {}

# The completion line follows the verdict only once every fault was looked
# for, so a stop after extraction leaves the check incomplete.
proc stop_on_faults {{judged 0}} {
    if {[llength $::faults]} {
        foreach fault $::faults {
            puts "gate: $fault"
        }
        puts "gate: FAIL"
        if {$judged} {
            puts "complete, verdicts: 1"
        }
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The final database descends from the route stage and from every ECO round
# after it, and each of them routed in detail and wrote its own report. A
# round that touched no net deletes its report, which its line in
# reports/stages.txt then shows as rerouted 0.
set routes [list 10_route route_drc.rpt]
if {[info exists eco_rounds]} {
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        lappend routes 10_${round}_eco eco_${round}_drc.rpt
    }
} else {
    lappend routes 10_1_eco eco_drc.rpt
}

# Last line of a stage in reports/stages.txt, as a dict of its figures
proc stage_figures {stage} {
    set table $::build_dir/reports/stages.txt
    if {![file exists $table]} {
        return {}
    }
    set handle [open $table]
    set found {}
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq $stage} {
            set found [lrange $line 1 end]
        }
    }
    close $handle
    return $found
}

# Markers in a router report, or an error on any line that is not part of
# one. Each marker is its type, its sources and exactly one box.
proc count_markers {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set markers 0
    set boxes 0
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^\s*violation type: \S} $line]} {
            if {$markers != $boxes} {
                error "marker before line $number has no box"
            }
            incr markers
        } elseif {[regexp {^\s*srcs:} $line] && $markers > $boxes} {
            continue
        } elseif {[regexp {^\s*bbox = \(\s*-?[0-9.]+,\s*-?[0-9.]+\s*\) - \(\s*-?[0-9.]+,\s*-?[0-9.]+\s*\) on Layer \S+\s*$} $line]
                  && $markers == $boxes + 1} {
            incr boxes
        } else {
            error "line $number is not part of a marker: [string range [string trim $line] 0 79]"
        }
    }
    if {$markers != $boxes} {
        error "the last marker has no box"
    }
    return $markers
}

set route_counts {}
foreach {stage name} $routes {
    set report $build_dir/reports/$name
    set figures [stage_figures $stage]
    if {![dict exists $figures router_violations]} {
        lappend faults "no line of $stage with its router violations in $build_dir/reports/stages.txt"
        continue
    }
    set rerouted [expr {[dict exists $figures rerouted] ? [dict get $figures rerouted] : "all"}]
    if {![file exists $report]} {
        if {$rerouted ne "0"} {
            lappend faults "$report is missing, though $stage routed $rerouted nets"
        } else {
            lappend route_counts "$stage none rerouted"
        }
        continue
    }
    if {[catch {count_markers $report} markers]} {
        lappend faults "$report cannot be read: $markers"
        continue
    }
    if {$markers} {
        lappend faults "$markers router violations in $report"
    }
    if {$markers != [dict get $figures router_violations]} {
        lappend faults "$report holds $markers markers, and $stage recorded [dict get $figures router_violations]"
    }
    lappend route_counts "$stage $markers"
}
puts "gate: router markers by stage: [join $route_counts {, }]"

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    lappend faults "$unrouted nets without wires"
}

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
        lappend faults "$net is not connected throughout"
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Extraction refuses a layout with an open net, which is then the fault.
if {[catch {stage_parasitics $build_dir/reports/gate.spef} message]} {
    lappend faults "extraction: $message"
    stop_on_faults
}

# The flow frees the test controls in both modes, so that repair sees every
# path of either setting. Each mode takes its own constraints' values again
# here, and is then searched for unconstrained endpoints. Input ports that
# reach nothing, such as the low address bits of a word port, are listed
# too and left out.
foreach {mode file} [list func $sdc_file shift $shift_sdc_file] {
    set_mode $mode
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_case_analysis\s} $line]} {
            uplevel #0 $line
        }
    }
    close $handle
    with_output_to_variable text {
        check_setup -unconstrained_endpoints -verbose
    }
    set unconstrained [regexp -all -inline -line {^  \S+/\S+} $text]
    if {[llength $unconstrained]} {
        lappend faults "[llength $unconstrained] unconstrained endpoints in mode $mode, such as [string trim [lindex $unconstrained 0]]"
    }
}
set_mode func

# A pending row for the slack check lets its misses through
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    set pending [read $handle]
    close $handle
}

# Setup and hold in both modes at both corners
set figures {}
foreach corner {slow fast} {
    foreach scene [corner_scenes $corner] {
        foreach {side check} {max setup min hold} {
            set slack [sta::worst_slack -$side -scene $scene]
            lappend figures [format "%s %s %.1f" $check $scene $slack]
            if {$slack < 0 && ![regexp -line "^$design:slack(:|\\s)" $pending]} {
                lappend faults [format "%s slack %.1f ps in scene %s" $check $slack $scene]
            }
        }
    }
}
puts "gate: worst slack in ps, [join $figures {, }]"

stop_on_faults 1
puts "gate: PASS, routed clean, constrained, and no slack missed"
puts "complete, verdicts: 1"
