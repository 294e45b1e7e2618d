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
