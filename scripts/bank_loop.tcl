# ============================================================================
# bank_loop.tcl : worst path of each bank's read-add-write loop
# ============================================================================
# Run from the project's root with the layout tool on a stage database, once
# a corner, with only that corner's libraries loaded:
#   STAGE=11_final CORNER_LIBS="slow SS" <tool> scripts/bank_loop.tcl
# The loop ends in each bank's write_data register. For every bank the worst
# setup path into it must be timed over exactly one core clock period, under
# no set_max_delay, and meet it. A false path would leave none to find.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_final"}]
set loop_register write_data

load_stage $stage
stage_parasitics $build_dir/reports/bank_loop.spef
set corner [lindex $corner_libs 0]
set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]

set failed 0
set worst ""
puts [format "%-6s %-5s %8s %8s  %-40s %s" corner bank slack cycle startpoint endpoint]
for {set bank 0} {$bank < 16} {incr bank} {
    set ends [get_pins -quiet "g_bank\\\[$bank\\\].u_bank.$loop_register*/D"]
    set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts [format "%-6s %-5d no constrained path into %d loop registers" $corner $bank [llength $ends]]
        incr failed
        continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set cycle [expr {[sta::time_sta_ui [$path target_clk_time]] - [sta::time_sta_ui [[$path startpoint_clock] time rise]]}]
    set single [expr {abs($cycle - $period) < 0.01 && ![$path is_path_delay]}]
    puts [format "%-6s %-5d %8.1f %8.1f  %-40s %s" $corner $bank $slack $cycle \
        [get_full_name [[$path startpoint] pin]] [get_full_name [$path pin]]]
    if {!$single || $slack < 0.0} {
        incr failed
    }
    if {$worst eq "" || $slack < [sta::time_sta_ui [$worst slack]]} {
        set worst $path
    }
}

if {$worst ne ""} {
    puts ""
    report_checks -to [$worst pin] -path_delay max -format full_clock_expanded -fields {fanout capacitance slew}
}

if {$failed} {
    puts "bank_loop: FAIL at $corner, $failed banks whose loop misses one cycle or carries an exception"
    exit 1
}
puts [format "bank_loop: PASS at %s, every bank's loop meets one %.0f ps cycle with no exception" $corner $period]
