# ============================================================================
# bank_loop.tcl : timing of each bank's read-add-write loop
# ============================================================================
# Run from the project's root with the layout tool on a stage database, once
# a corner, with only that corner's libraries loaded:
#   STAGE=11_final CORNER_LIBS="slow SS" <tool> scripts/bank_loop.tcl
# The loop ends in each bank's write_data register. Every bit of it must be
# reached by a setup check from clk to clk over exactly one period in both
# modes, and the functional one must be met. No path exception of either
# mode may be able to cover a path into it.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_final"}]
set loop_register write_data
set banks 16
set all_banks {}
for {set bank 0} {$bank < $banks} {incr bank} {
    lappend all_banks $bank
}

load_stage $stage
stage_parasitics $build_dir/reports/bank_loop.spef
set corner [lindex $corner_libs 0]
set mode_scenes [list func $corner shift shift_$corner]

set ends [get_pins "g_bank\\\[*\\\].u_bank.$loop_register*/D"]
set failed_banks {}

# ----------------------------------------------------------------------------
# Setup checks into the loop register
# ----------------------------------------------------------------------------
# One path per endpoint and scene. An endpoint with no constrained path is
# under a false path or cut off, and fails like a wrong cycle would.
puts [format "%-5s %-10s %-4s %8s %7s %7s  %-9s %-44s %s" \
    mode scene bank slack period cycle clocks startpoint endpoint]
set worst_path ""
foreach {mode scene} $mode_scenes {
    set_mode $mode
    set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
    dict set periods $mode $period
    set paths [find_timing_paths -to $ends -scenes $scene -path_delay max \
                   -group_path_count [expr {2 * [llength $ends]}] -endpoint_path_count 1]

    set worst {}
    set timed {}
    set wrong 0
    foreach path $paths {
        set end_pin [get_full_name [$path pin]]
        regexp {^g_bank\[(\d+)\]} $end_pin -> bank
        set slack [sta::time_sta_ui [$path slack]]
        set launch [sta::time_sta_ui [[$path startpoint_clock] time rise]]
        set cycle [expr {[sta::time_sta_ui [$path target_clk_time]] - $launch}]
        set clocks "[get_name [$path startpoint_clock]]->[get_name [$path target_clk]]"
        dict set timed $end_pin 1
        if {$clocks ne "clk->clk" || abs($cycle - $period) > 0.01 || [$path is_path_delay]
            || ![$path is_check] || [$path check_role] ne "setup"} {
            puts [format "%-5s %-10s %-4d wrong check into %s: %s, cycle %.1f ps, role %s" \
                $mode $scene $bank $end_pin $clocks $cycle [$path check_role]]
            incr wrong
            dict set failed_banks $bank 1
        }
        set row [list $slack $period $cycle $clocks [get_full_name [$path startpoint]] $end_pin $path]
        if {![dict exists $worst $bank] || $slack < [lindex [dict get $worst $bank] 0]} {
            dict set worst $bank $row
        }
    }

    foreach bank $all_banks {
        if {![dict exists $worst $bank]} {
            puts [format "%-5s %-10s %-4d no constrained path into the loop" $mode $scene $bank]
            dict set failed_banks $bank 1
            continue
        }
        lassign [dict get $worst $bank] slack period cycle clocks start_pin end_pin path
        puts [format "%-5s %-10s %-4d %8.1f %7.1f %7.1f  %-9s %-44s %s" \
            $mode $scene $bank $slack $period $cycle $clocks $start_pin $end_pin]
        if {$mode eq "func" && $slack < 0.0} {
            dict set failed_banks $bank 1
        }
        if {$mode eq "func" && ($worst_path eq "" || $slack < [sta::time_sta_ui [$worst_path slack]])} {
            set worst_path $path
        }
    }

    set untimed 0
    foreach pin $ends {
        set end_pin [get_full_name $pin]
        if {![dict exists $timed $end_pin]} {
            regexp {^g_bank\[(\d+)\]} $end_pin -> bank
            puts [format "%-5s %-10s %-4d untimed %s" $mode $scene $bank $end_pin]
            dict set failed_banks $bank 1
            incr untimed
        }
    }
    puts [format "%-5s %-10s endpoints %d, timed %d, untimed %d, wrong check %d" \
        $mode $scene [llength $ends] [dict size $timed] $untimed $wrong]
}
set_mode func

# ----------------------------------------------------------------------------
# Path exceptions of both modes
# ----------------------------------------------------------------------------
# The exceptions are read back from the timer as each mode holds them, and
# one can cover a loop path only if its start and its end both admit one. A
# loop path starts at a register of a bank on clk and ends at write_data.
# Pins of a -through and disabled arcs cannot be judged by name, so they
# count as touching the loop unless the start or the end rules it out.

# Objects come back as kind:name, since write_sdc may wrap them in lists
proc sdc_objects {kind args} {
    lmap name [lindex $args end] { string cat $kind : $name }
}

proc flat_objects {value} {
    set objects {}
    foreach item $value {
        if {[regexp {^(clock|port|pin|cell|net|lib_cell|lib_pin):(.*)$} $item -> kind name]} {
            lappend objects [list $kind $name]
        } else {
            lappend objects {*}[flat_objects $item]
        }
    }
    return $objects
}

# Banks that one side of an exception admits, and the object that decides
proc loop_side {objects pattern} {
    if {![llength $objects]} {
        return [list $::all_banks "any"]
    }
    set banks {}
    set named {}
    foreach object $objects {
        lassign $object kind name
        if {$kind eq "clock" && $name eq "clk"} {
            return [list $::all_banks "clock clk"]
        }
        if {$kind in {pin cell} && [regexp [string cat {^g_bank\[(\d+)\]\.u_bank\.} $pattern] $name -> bank]} {
            lappend banks $bank
            lappend named "$kind $name"
        }
    }
    if {[llength $banks]} {
        return [list [lsort -unique -integer $banks] [lindex $named 0]]
    }
    return [list {} [join [lmap object [lrange $objects 0 1] { join $object " " }] ", "]]
}

proc object_names {objects} {
    set names [lindex $objects 0 1]
    if {[llength $objects] > 1} {
        append names " and [expr {[llength $objects] - 1}] more"
    }
    return $names
}

proc read_exceptions {file} {
    set reader [interp create]
    $reader eval {
        set ::found {}
        proc unknown {args} {}
        proc current_design {args} {}
        foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
            proc $command {args} "lappend ::found \[list $command \$args\]"
        }
    }
    foreach {command kind} {get_clocks clock get_ports port get_pins pin get_cells cell
                            get_nets net get_lib_cells lib_cell get_lib_pins lib_pin} {
        $reader alias $command sdc_objects $kind
    }
    $reader eval [list source $file]
    set found [$reader eval {set ::found}]
    interp delete $reader
    return $found
}

puts ""
puts [format "%-5s %-5s %s | %s" mode loop exception "judged by"]
foreach {mode scene} $mode_scenes {
    set_mode $mode
    set sdc $build_dir/reports/bank_loop_$mode.sdc
    write_sdc -no_timestamp $sdc
    foreach exception [read_exceptions $sdc] {
        lassign $exception command options
        set from {}
        set to {}
        set through 0
        set shown {}
        for {set index 0} {$index < [llength $options]} {incr index} {
            set option [lindex $options $index]
            switch -glob -- $option {
                -*from {
                    set objects [flat_objects [lindex $options [incr index]]]
                    set from [concat $from $objects]
                    lappend shown "$option [object_names $objects]"
                }
                -*to {
                    set objects [flat_objects [lindex $options [incr index]]]
                    set to [concat $to $objects]
                    lappend shown "$option [object_names $objects]"
                }
                -*through {
                    set through 1
                    lappend shown "$option ..."
                    incr index
                }
                default {
                    lappend shown $option
                }
            }
        }
        lassign [loop_side $from {}] from_banks from_reason
        lassign [loop_side $to $loop_register] to_banks to_reason
        set touched [lmap bank $from_banks { expr {$bank in $to_banks ? $bank : [continue]} }]
        if {$command eq "set_disable_timing"} {
            set touched $all_banks
            set reason "disables timing arcs"
        } elseif {![llength $from_banks]} {
            set reason "start $from_reason"
        } elseif {![llength $to_banks]} {
            set reason "end $to_reason"
        } elseif {![llength $touched]} {
            set reason "start $from_reason, end $to_reason, in other banks"
        } elseif {$through} {
            set reason "through pins, start $from_reason, end $to_reason"
        } else {
            set reason "start $from_reason, end $to_reason"
        }
        puts [format "%-5s %-5s %s | %s" $mode [expr {[llength $touched] ? "TOUCH" : "clear"}] \
            [join [concat $command $shown]] $reason]
        foreach bank $touched {
            dict set failed_banks $bank 1
        }
    }
}
set_mode func

# ----------------------------------------------------------------------------
# Worst functional loop path
# ----------------------------------------------------------------------------
if {$worst_path ne ""} {
    puts ""
    report_checks -to [$worst_path pin] -scenes $corner -path_delay max \
        -format full_clock_expanded -fields {fanout capacitance slew}
}

set period [dict get $periods func]
if {[dict size $failed_banks]} {
    puts "bank_loop: FAIL at $corner, [dict size $failed_banks] banks whose loop misses one cycle or carries an exception"
} else {
    puts [format "bank_loop: PASS at %s, every bank's loop meets one %.0f ps cycle with no exception" $corner $period]
}
puts "complete, verdicts: 1"
if {[dict size $failed_banks]} {
    exit 1
}
