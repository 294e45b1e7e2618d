# ============================================================================
# clock_report.tcl : clock insertion delay and skew at each corner
# ============================================================================
# Run from the project's root with the layout tool on a stage database, once
# a corner, with only that corner's libraries loaded:
#   STAGE=10_final CORNER_LIBS="slow SS" <tool> scripts/clock_report.tcl
# Takes the latest rising arrival at every register and macro clock pin. It
# fails where a clock's latest arrival is over 380 ps or its arrivals spread
# over more than 60 ps.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_final"}]

load_stage $stage
set block [ord::get_db_block]

stage_parasitics $build_dir/reports/clock_report.spef

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set corner [lindex $corner_libs 0]
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set macro [[$inst getMaster] isBlock]
        dict lappend arrivals $name [list [get_property $pin arrival_max_rise] [get_full_name $pin] $macro]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set failed 0
puts [format "%-6s %-6s %7s %8s %8s %8s %8s %8s  %s" corner clock pins macros earliest latest skew mean "latest pin"]
foreach clock [lsort [dict keys $arrivals]] {
    set entries [lsort -real -index 0 [dict get $arrivals $clock]]
    set earliest [lindex $entries 0 0]
    set latest [lindex $entries end 0]
    set skew [expr {$latest - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
    set macros [lsearch -all -inline -index 2 $entries 1]
    puts [format "%-6s %-6s %7d %8d %8.1f %8.1f %8.1f %8.1f  %s" \
        $corner $clock [llength $entries] [llength $macros] $earliest $latest $skew $mean [lindex $entries end 1]]
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        incr failed
    }
    foreach entry [lrange $entries 0 2] {
        puts [format "       earliest %8.1f  %s" {*}[lrange $entry 0 1]]
    }
    foreach entry $macros {
        puts [format "       macro    %8.1f  %s" {*}[lrange $entry 0 1]]
    }
}

if {$failed} {
    puts "clock_report: FAIL at $corner, $failed clocks over ${insertion_limit} ps of insertion or ${skew_limit} ps of skew"
} else {
    puts "clock_report: PASS at $corner, insertion within ${insertion_limit} ps and skew within ${skew_limit} ps"
}
puts "complete, verdicts: 1"
if {$failed} {
    exit 1
}
