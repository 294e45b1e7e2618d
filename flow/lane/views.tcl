# ============================================================================
# views.tcl : lane timing model and clock arrivals for the top
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set output $::env(VIEW_FILE)
file mkdir [file dirname $output] $build_dir/reports

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Final layout at one corner
# ----------------------------------------------------------------------------
# With a second corner loaded the model would take the slow clock-to-output
# at every corner, so the session must hold exactly one.
if {[dict size $corner_libs] != 1} {
    error "a timing model needs one corner in CORNER_LIBS, not {$corner_libs}"
}
lassign $corner_libs corner process

read_libraries
read_db $build_dir/11_final.odb
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The constraints carry no set_driving_cell, which the writer would count
# into every arc, and leave test_enable free, so that the model holds the
# scan enable's and the scan ports' arcs besides the functional ones.
set library [file rootname [file tail $output]]
write_timing_model -scene $corner -library_name $library -cell_name $design $output.raw
set header [list \
    "$design timing model at $process, from the final layout with extracted wires." \
    "The clock arcs include the lane's own clock tree, and test_enable is free." \
    "Setup and hold arcs hold the lane's 5% derates. Clock-to-output and clock" \
    "tree arcs have none, so the top's cell derate applies to them." \
]
set channel [open $output w]
puts -nonewline $channel "/*\n * [join $header "\n * "]\n */\n[read_file $output.raw]"
close $channel
file delete $output.raw

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# From the clk pin to the registers' clock pins, early and late
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    lappend arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set early [lmap arrival $arrivals { lindex $arrival 0 }]
set late [lmap arrival $arrivals { lindex $arrival 1 }]
set report [open $build_dir/reports/clock_arrival_[string tolower $process].txt w]
puts $report [format "%-6s %6s %9s %9s %9s %9s" corner sinks earliest mean latest skew]
puts $report [format "%-6s %6d %9.1f %9.1f %9.1f %9.1f" $process [llength $arrivals] \
    [tcl::mathfunc::min {*}$early] \
    [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2 / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
close $report
puts [read_file $build_dir/reports/clock_arrival_[string tolower $process].txt]

# ----------------------------------------------------------------------------
# Arc check
# ----------------------------------------------------------------------------
# The writer's setup tables of pass_type came out up to 4.7 ps below the
# path search of this same session. Every clock arc is measured here at the
# tables' first index, with slews of 0 and each output's first load, and
# view_margin.py shifts a table that falls short. Launches are at the clock
# edge without reconvergence credit, so an arc is the data delay against
# the capture clock's latency and the register's own margin.
set arcs [open $output.arcs w]
set_input_transition 0 [all_inputs]
foreach {name load} [exec python3 [file join [file dirname [info script]] view_margin.py] loads $output] {
    set_load $load [get_ports $name]
}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
foreach name $inputs {
    set_input_delay 0 -clock clk [get_ports $name]
}

foreach name $inputs {
    foreach delay {max min} kind {setup_rising hold_rising} {
        foreach edge {rise fall} {
            set worst none
            foreach path_end [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay \
                                  -group_path_count 1000 -endpoint_path_count 1] {
                if {[$path_end is_unconstrained] || !([$path_end is_check] || [$path_end is_gated_clock])} {
                    continue
                }
                set data [sta::time_sta_ui [$path_end data_arrival_time]]
                set clock [sta::time_sta_ui [$path_end target_clk_delay]]
                set margin [sta::time_sta_ui [$path_end margin]]
                set arc [expr {$delay eq "max" ? $data - $clock + $margin : $clock + $margin - $data}]
                if {$worst eq "none" || $arc > $worst} {
                    set worst $arc
                }
            }
            puts $arcs "$name $kind 0 $edge [expr {$worst eq "none" ? $worst : [format %.3f $worst]}]"
        }
    }
}

# Clock-to-output arcs carry no derate in the model
unset_timing_derate
set launches [all_registers -clock_pins]
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach delay {max min} early {0 1} {
        foreach edge {rise fall} {
            set found none
            foreach path_end [find_timing_paths -from $launches -${edge}_to $port -path_delay $delay \
                                  -group_path_count 1 -endpoint_path_count 1] {
                if {[$path_end is_unconstrained]} {
                    continue
                }
                set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
                if {$found eq "none" || ($delay eq "max" ? $arrival > $found : $arrival < $found)} {
                    set found $arrival
                }
            }
            puts $arcs "$name rising_edge $early $edge [expr {$found eq "none" ? $found : [format %.3f $found]}]"
        }
    }
}

# Feedthroughs from an input to an output
foreach {name related} [exec python3 [file join [file dirname [info script]] view_margin.py] feeds $output] {
    foreach delay {max min} early {0 1} {
        foreach edge {rise fall} {
            set found none
            foreach path_end [find_timing_paths -from [get_ports $related] -${edge}_to [get_ports $name] \
                                  -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                if {![$path_end is_unconstrained]} {
                    set found [format %.3f [sta::time_sta_ui [$path_end data_arrival_time]]]
                }
            }
            puts $arcs "$name combinational/$related $early $edge $found"
        }
    }
}
close $arcs
