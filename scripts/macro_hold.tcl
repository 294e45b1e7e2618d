# ============================================================================
# macro_hold.tcl : hold at the macro inputs against clock arrivals
# ============================================================================
# Run from the project's root with the layout tool on a stage database and
# one corner's libraries:
#   STAGE=11_final CORNER_LIBS="fast FF" <tool> scripts/macro_hold.tcl
# For each data input of a macro, the worst hold path gives the macro's
# clock arrival, the launching register's clock arrival, the hold-delay
# cells on the path and the slack that the path would have without them.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_final"}]

proc fail {message} {
    puts "macro_hold: FAIL, $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
set spefs {10_route route.spef 10_1_eco eco.spef 11_final final.spef}
if {![file isfile $build_dir/$stage.odb]} {
    fail "database $build_dir/$stage.odb missing"
}
load_stage $stage
if {[dict exists $spefs $stage]} {
    set spef $build_dir/[dict get $spefs $stage]
    if {![file isfile $spef] || [file size $spef] == 0} {
        fail "extracted parasitics $spef missing or empty"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {[llength $corner_libs] != 2} {
    fail "one corner expected in CORNER_LIBS, not {$corner_libs}"
}
set block [ord::get_db_block]

proc hold_cell {pin} {
    set cell [get_cells -of_objects $pin]
    expr {[regexp {^HB[1-4]xp67_ASAP7_75t_} [get_property $cell ref_name]]
          || [string match hold* [get_full_name $cell]]}
}

proc early_arrival {pin} {
    expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
puts [format "%-52s %7s %7s %5s %7s %7s %7s" pin macro launch cells delay slack without]
set ports {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_clock]} {
            continue
        }
        set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1]
        if {![llength $ends]} {
            fail "no hold path to [get_full_name $pin]"
        }
        set end [lindex $ends 0]
        set path [$end path]

        # Chain of hold-delay cells on the path, from its first input to its
        # last output
        set cells 0
        set first ""
        set last ""
        foreach point [$path pins] {
            if {![hold_cell $point]} {
                continue
            }
            if {[get_property $point direction] eq "input"} {
                if {$first eq ""} {
                    set first $point
                }
            } else {
                set last $point
                incr cells
            }
        }
        set delay 0.0
        if {$cells} {
            set delay [expr {[early_arrival $last] - [early_arrival $first]}]
        }

        set start [get_cells -of_objects [[$path start_path] pin]]
        set clock_pins [get_pins -quiet -of_objects $start -filter "direction == input && is_clock"]
        set launch [expr {[llength $clock_pins] ? [get_property [lindex $clock_pins 0] arrival_min_rise] : 0.0}]
        set capture [expr {[$end target_clk_arrival] * 1e12}]
        set slack [expr {[$end slack] * 1e12}]
        puts [format "%-52s %7.1f %7.1f %5d %7.1f %7.1f %7.1f" [get_full_name $pin] $capture $launch $cells \
            $delay $slack [expr {$slack - $delay}]]

        set port "[$inst getName]/[regsub {\[.*} [[$iterm getMTerm] getName] {}]"
        dict lappend ports $port [list $cells [expr {$capture - $launch}] [expr {$slack - $delay}]]
    }
}

# ----------------------------------------------------------------------------
# Summary by macro port
# ----------------------------------------------------------------------------
# Lead is the launching register's clock arrival less the macro's, so a
# positive lead takes hold off the macro input.
puts ""
puts [format "%-52s %5s %6s %9s %9s %9s" port pins cells "mean lead" "mean w/o" "worst w/o"]
set all_cells 0
set all_pins 0
foreach port [lsort -dictionary [dict keys $ports]] {
    set rows [dict get $ports $port]
    set cells [tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]]
    set leads [lmap row $rows { expr {-[lindex $row 1]} }]
    set without [lmap row $rows { lindex $row 2 }]
    set pins [llength $rows]
    puts [format "%-52s %5d %6d %9.1f %9.1f %9.1f" $port $pins $cells \
        [expr {[tcl::mathop::+ {*}$leads] / $pins}] [expr {[tcl::mathop::+ {*}$without] / $pins}] \
        [tcl::mathfunc::min {*}$without]]
    incr all_cells $cells
    incr all_pins $pins
}
puts [format "macro_hold: %d macro input pins, %d hold-delay cells on their worst hold paths" $all_pins $all_cells]
