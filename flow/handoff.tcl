# ============================================================================
# handoff.tcl : abstract, timing models and constraints for the chip
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set view   $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_FILE)
set mode   $::env(HANDOFF_MODE)
file mkdir [file dirname $output] $build_dir/reports

set mode_titles {
    func  "functional mode"
    shift "scan shift mode"
}
set test_controls {
    func  "scan_en and test_mode are held at 0 and have no arcs."
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# The final database with its clock tree, one mode and the extracted wires
proc load_final {sdc} {
    read_libraries
    read_db $::build_dir/11_final.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $::build_dir/final.spef
}

# The hand-off netlist as a chip team reads it, without the database
proc load_plain {sdc} {
    read_libraries
    read_verilog $::build_dir/final.v
    link_design $::design
    read_spef $::build_dir/final.spef
    read_sdc $sdc
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------
# Worst slack of each scene, then the worst setup and hold slack through
# every signal port and register data pin over all scenes, then the
# constraint checks. Each line holds a key and its values, and unconstrained
# pins read INF. The supply ports exist only in the database.
proc timing_figures {} {
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supplies [$bterm getName]
        }
    }
    set lines {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach kind {max min} {
            lappend lines [list [list scene $scene $kind] [format %.3f [sta::worst_slack -$kind -scene $scene]]]
        }
    }
    foreach pin [concat [get_ports *] [all_registers -data_pins]] {
        if {[get_full_name $pin] in $supplies} {
            continue
        }
        set slacks {}
        foreach property {slack_max slack_min} {
            set slack [get_property $pin $property]
            lappend slacks [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]
        }
        lappend lines [list [list pin [get_full_name $pin]] $slacks]
    }
    with_output_to_variable checks { check_setup -verbose }
    foreach line [split [string trim $checks] \n] {
        lappend lines [list [list check $line] {}]
    }
    return [join $lines \n]\n
}

proc figures_of {text} {
    set figures {}
    foreach line [split [string trim $text] \n] {
        dict set figures [lindex $line 0] [lindex $line 1]
    }
    return $figures
}

# Keys whose values differ by more than a ps, or that one side lacks
proc compare_figures {expected found} {
    set differences {}
    foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        if {![dict exists $expected $key] || ![dict exists $found $key]} {
            lappend differences "$key: only in one session"
            continue
        }
        foreach a [dict get $expected $key] b [dict get $found $key] {
            if {$a eq $b} {
                continue
            }
            if {![string is double -strict $a] || ![string is double -strict $b] || abs($a - $b) > 1.0} {
                lappend differences "$key: [dict get $expected $key] against [dict get $found $key]"
                break
            }
        }
    }
    return $differences
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Each layer in use is blocked over the whole outline, pins aside. Signals
# and mesh fill M1 to M9, so the chip routes around the block and meets its
# supplies at the M9 pins.
if {$view eq "lef"} {
    read_db $build_dir/11_final.odb
    write_abstract_lef -bloat_occupied_layers $output
    exit 0
}

# SIZE against the frozen outline, one pin with shapes for each port, and
# each signal pin on the outline's edge
if {$view eq "lef_check"} {
    read_db $build_dir/11_final.odb
    lassign $::env(HANDOFF_OUTLINE) width height
    set problems {}

    set text [read_file $output]
    if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> size_x size_y]} {
        lappend problems "no SIZE statement"
    } elseif {abs($size_x - $width) > 0.0005 || abs($size_y - $height) > 0.0005} {
        lappend problems "SIZE $size_x x $size_y against the outline $width x $height"
    }

    set shapes {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            dict set shapes $pin {}
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            dict lappend shapes $pin [list $x1 $y1 $x2 $y2]
        }
    }

    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        lappend ports $name
        if {![dict exists $shapes $name] || ![llength [dict get $shapes $name]]} {
            lappend problems "port $name has no pin shape"
            continue
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set on_edge 0
        foreach rect [dict get $shapes $name] {
            lassign $rect x1 y1 x2 y2
            if {$x1 <= 0.0005 || $y1 <= 0.0005 || $x2 >= $width - 0.0005 || $y2 >= $height - 0.0005} {
                set on_edge 1
            }
        }
        if {!$on_edge} {
            lappend problems "pin $name is not on the outline's edge"
        }
    }
    foreach name [dict keys $shapes] {
        if {$name ni $ports} {
            lappend problems "pin $name is no port of the block"
        }
    }

    puts "lef_check: [dict size $shapes] pins for [llength $ports] ports, SIZE $size_x x $size_y"
    if {[llength $problems]} {
        puts [join [lrange $problems 0 19] \n]
        puts "lef_check: FAIL ([llength $problems] problems)"
        exit 1
    }
    puts "lef_check: PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# With a second corner loaded the model takes the slow clock-to-output at
# every corner, so the session must hold exactly one. The constraints carry
# no set_driving_cell, which the writer would count into every arc.
if {$view eq "liberty"} {
    if {[dict size $corner_libs] != 1} {
        error "a timing model needs one corner in CORNER_LIBS, not {$corner_libs}"
    }
    lassign $corner_libs corner process
    load_final $::env(HANDOFF_SDC)

    set library [file rootname [file tail $output]]
    write_timing_model -scene $corner -library_name $library -cell_name $design $output.raw
    set header [list \
        "$design [dict get $mode_titles $mode] timing model at $process, from the final layout." \
        [dict get $test_controls $mode] \
        "Setup and hold arcs hold the block's derates. Clock-to-output and clock" \
        "tree arcs have none, so the chip's cell derate applies to them." \
        "Not held: the crossing bounds and hold false paths between clk and hclk," \
        "which lie inside the block, and the bound of one core period on rst_n," \
        "whose arcs are the reset synchronizer's recovery check against clk and" \
        "its paths to the four valid outputs." \
    ]
    write_file $output "/*\n * [join $header "\n * "]\n */\n[read_file $output.raw]"
    file delete $output.raw

    # Clock arrival at the registers and the macros, midway between early and
    # late, as the port budgets count it
    set report [open $build_dir/reports/handoff_clocks_[string tolower $process].txt w]
    puts $report [format "%-6s %-10s %6s %9s %9s %9s" clock sinks count earliest mean latest]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sinks {registers {} macros {}}
        foreach pin [all_registers -clock_pins -rise_clock $name -edge_triggered] {
            set master [get_property [get_property $pin instance] ref_name]
            set kind [expr {$master in $macro_masters ? "macros" : "registers"}]
            dict lappend sinks $kind [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
        dict for {kind arrivals} $sinks {
            if {![llength $arrivals]} {
                continue
            }
            set early [lmap arrival $arrivals { lindex $arrival 0 }]
            set late [lmap arrival $arrivals { lindex $arrival 1 }]
            set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2 / [llength $arrivals]}]
            puts $report [format "%-6s %-10s %6d %9.1f %9.1f %9.1f" $name $kind [llength $arrivals] \
                [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
        }
    }
    close $report
    exit 0
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Written from the loaded design, so that the reference pins of the port
# budgets are named and the sign-off helper is no longer sourced. The
# driving cell loses its library name, which names the slow corner's file.
# Each grade's constraints keep their own reports, named after the file.
set reports $build_dir/reports/handoff_[regsub {\.sdc(\.new)?$} [file tail $output] {}]

if {$view eq "sdc"} {
    load_final $::env(HANDOFF_SDC)
    write_file ${reports}_timing.txt [timing_figures]

    write_sdc $output.raw
    set text [read_file $output.raw]
    file delete $output.raw
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set rule [string repeat = 76]
    set banner [list \
        "# $rule" \
        "# [regsub {\.new$} [file tail $output] {}] : [dict get $mode_titles $mode] constraints of the final layout" \
        "# $rule" \
        "# Written from [file tail $::env(HANDOFF_SDC)] at a core period of $::env(CORE_PERIOD) ps on the final layout with the clock tree built." \
        "# Port delays count from the register clock pin named by -reference_pin." \
        "" \
        "set_units -time ps -capacitance fF" \
    ]
    write_file $output "[join $banner \n]\n$text"
    exit 0
}

# Read into a session of its own with the netlist, libraries and SPEF only,
# then compared with the figures of the session that wrote it
if {$view eq "sdc_check"} {
    set text [read_file $output]
    foreach pattern {{^\s*source\s} {sdc\.tcl} {at_mean_arrival} {mean_clock_arrival}} {
        if {[regexp -line $pattern $text]} {
            puts "sdc_check: FAIL ([file tail $output] still refers to the sign-off helper: $pattern)"
            exit 1
        }
    }

    load_plain $output
    set expected [figures_of [read_file ${reports}_timing.txt]]
    set found [figures_of [timing_figures]]
    set differences [compare_figures $expected $found]

    set lines {}
    dict for {key slack} $expected {
        if {[lindex $key 0] eq "scene" && [dict exists $found $key]} {
            lappend lines [format "%-12s %-4s writer %10s  read back %10s" \
                [lindex $key 1] [lindex $key 2] $slack [dict get $found $key]]
        }
    }
    lappend lines "[dict size $expected] figures compared, [llength $differences] differ by more than 1 ps"
    write_file ${reports}_readback.txt [join [concat $lines [lrange $differences 0 19]] \n]\n
    puts [read_file ${reports}_readback.txt]

    if {[llength $differences]} {
        puts "sdc_check: FAIL ([llength $differences] differences over a ps)"
        exit 1
    }
    puts "sdc_check: PASS"
    exit 0
}

error "HANDOFF_VIEW must be lef, lef_check, liberty, sdc or sdc_check, not $view"
