# ============================================================================
# path_excerpts.tcl : worst paths of the final layout for run records
# ============================================================================
# Run from the project's root with the layout tool, both corners loaded:
#   STAGE=11_final CORNER_LIBS="slow SS fast FF" EXCERPT_DIR=DIR <tool> scripts/path_excerpts.tcl
# Times the final database with its own extracted SPEF in every scene. Each
# full report goes to DIR/paths, and DIR/path_excerpts.rst gets a table of
# all paths and a shortened excerpt of each. An interface with no
# constrained path fails the run.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_final"}]
set excerpt_dir $::env(EXCERPT_DIR)
set report_dir $excerpt_dir/paths
file mkdir $report_dir

load_stage $stage
read_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# Paths to report
# ----------------------------------------------------------------------------
# Name, title, scenes, delay, format, side and ports. Port paths are taken
# at SS in both modes, so the scan ports are seen in shift as well. The hop
# of chain 15 through its lockup latch is timed in shift, where the two test
# clocks are in phase.
proc ports {direction patterns} {
    get_ports -quiet -filter "direction == $direction" $patterns
}

proc latch_pins {pin} {
    get_pins -quiet scan_lockup_*/$pin
}

set setup_scenes {slow shift_slow}
set hold_scenes {fast shift_fast}
set items [list \
    setup_func     "setup, functional mode, SS"   slow          max full_clock_expanded {}      {} \
    setup_shift    "setup, shift mode, SS"        shift_slow    max full_clock_expanded {}      {} \
    hold_func      "hold, functional mode, FF"    fast          min full_clock_expanded {}      {} \
    hold_shift     "hold, shift mode, FF"         shift_fast    min full_clock_expanded {}      {} \
    axi_in         "AXI inputs (m_axi_*)"         $setup_scenes max full                from    [ports input m_axi_*] \
    axi_out        "AXI outputs (m_axi_*)"        $setup_scenes max full                to      [ports output m_axi_*] \
    stream_in      "stream inputs (fp_*)"         $setup_scenes max full                from    [ports input fp_*] \
    stream_out     "stream outputs (fp_*)"        $setup_scenes max full                to      [ports output fp_*] \
    ahb_in         "AHB inputs (ahb_*, hresetn)"  $setup_scenes max full                from    [ports input {ahb_* hresetn}] \
    ahb_out        "AHB outputs (ahb_*, irq)"     $setup_scenes max full                to      [ports output {ahb_* irq}] \
    scan_in        "scan inputs (scan_in)"        $setup_scenes max full                from    [ports input scan_in*] \
    scan_out       "scan outputs (scan_out)"      $setup_scenes max full                to      [ports output scan_out*] \
    reset_in       "core reset input (rst_n)"     $setup_scenes max full                from    [ports input rst_n] \
    hop_in_setup   "chain 15 to latch, setup"     shift_slow    max full_clock_expanded into    [latch_pins D] \
    hop_in_hold    "chain 15 to latch, hold"      shift_fast    min full_clock_expanded into    [latch_pins D] \
    hop_out_setup  "chain 15 from latch, setup"   shift_slow    max full_clock_expanded through [latch_pins Q] \
    hop_out_hold   "chain 15 from latch, hold"    shift_fast    min full_clock_expanded through [latch_pins Q] \
    scan_15_setup  "scan_out[15], setup"          $setup_scenes max full                to      [get_ports -quiet {scan_out[15]}] \
    scan_15_hold   "scan_out[15], hold"           $hold_scenes  min full                to      [get_ports -quiet {scan_out[15]}]]

# ----------------------------------------------------------------------------
# Excerpts
# ----------------------------------------------------------------------------
# The launch and capture clocks stay whole. A data path of more than eight
# lines keeps its first and last three, so that an excerpt stays short.
proc find_line {lines text {first 0}} {
    for {set index $first} {$index < [llength $lines]} {incr index} {
        if {[string first $text [lindex $lines $index]] >= 0} {
            return $index
        }
    }
    return -1
}

# First and last line of the data path, from the startpoint to its arrival
proc data_lines {lines startpoint} {
    set first [find_line $lines "-----"]
    list [find_line $lines " $startpoint" $first] [find_line $lines "data arrival time" $first]
}

proc shorten {lines startpoint} {
    lassign [data_lines $lines $startpoint] start arrival
    if {$start < 0 || $arrival < 0 || $arrival - $start <= 8} {
        return $lines
    }
    set left [expr {$arrival - $start - 6}]
    concat [lrange $lines 0 [expr {$start + 2}]] \
        [list "                 ($left lines of the data path left out)"] \
        [lrange $lines [expr {$arrival - 3}] end]
}

# Cells between the start and end register or port
proc data_cells {lines startpoint endpoint} {
    lassign [data_lines $lines $startpoint] start arrival
    set cells 0
    foreach line [lrange $lines $start $arrival] {
        if {[regexp {/[A-Z0-9]+ \([A-Za-z0-9_]+\)$} $line]
            && [string first " $startpoint/" $line] < 0 && [string first " $endpoint/" $line] < 0} {
            incr cells
        }
    }
    return $cells
}

proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

set failed 0
set summary {}
set excerpts {}
foreach {name title scenes delay format side port_list} $items {
    set worst ""
    set worst_scene ""
    foreach scene $scenes {
        set options [list -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {$side ne ""} {
            if {![llength $port_list]} {
                break
            }
            lappend options -[string map {into to} $side] $port_list
        }
        foreach path [find_timing_paths {*}$options] {
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
                set worst_scene $scene
            }
        }
    }
    if {$worst eq ""} {
        puts "path_excerpts: no constrained path for $title"
        incr failed
        lappend summary [list $name $title -- -- -- -- "no constrained path"]
        continue
    }

    set start_pin [get_full_name [$worst startpoint]]
    set end_pin [get_full_name [$worst pin]]
    set report $report_dir/$name.txt
    if {$side eq "from"} {
        set selection [list -from [get_ports $start_pin] -to [$worst pin]]
    } elseif {$side eq "to"} {
        set selection [list -through [$worst startpoint] -to [get_ports $end_pin]]
    } else {
        set selection [list -through [$worst startpoint] -to [$worst pin]]
    }
    report_checks {*}$selection -scenes $worst_scene -path_delay $delay -format $format \
        -group_path_count 1 -endpoint_path_count 1 > $report

    set file [open $report]
    set lines [split [string trimright [read $file]] "\n"]
    close $file
    set slack [sta::time_sta_ui [$worst slack]]
    set reported [lsearch -inline -regexp $lines {slack \((MET|VIOLATED)\)}]
    if {![regexp {^\s*(-?[0-9.]+)} $reported -> reported_slack] || abs($reported_slack - $slack) > 0.01} {
        puts "path_excerpts: the report of $name does not repeat the slack of its path ($slack ps)"
        incr failed
        continue
    }

    regexp {^Startpoint: (\S+)} [lindex $lines [find_line $lines "Startpoint:"]] -> start_name
    regexp {^Endpoint: (\S+)} [lindex $lines [find_line $lines "Endpoint:"]] -> end_name
    set cells [data_cells $lines $start_name $end_name]
    set launch [clock_name [$worst startpoint_clock]]
    set capture [clock_name [$worst target_clk]]
    set mode [expr {[string match shift_* $worst_scene] ? "shift" : "func"}]
    set corner [string map {shift_ ""} $worst_scene]
    lappend summary [list $name $title $mode $corner [format %.1f $slack] "$launch to $capture" \
        "``$start_pin`` to ``$end_pin``"]

    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set text ".. $name: $title\n\n"
    append text [format "The path from ``%s`` to ``%s`` (mode %s, %s corner) has %d %s between its ends and %.1f ps of %s slack." \
        $start_pin $end_pin $mode $corner $cells [expr {$cells == 1 ? "cell" : "cells"}] $slack $check]
    append text "\n\n.. code-block:: text\n\n"
    foreach line [shorten $lines $start_name] {
        append text [string trimright "   $line"] "\n"
    }
    lappend excerpts $text
}

# ----------------------------------------------------------------------------
# Table and excerpts
# ----------------------------------------------------------------------------
set row_format {%-30s %-5s %-6s %9s %-12s %s}
set rule [join [lmap width {30 5 6 9 12 60} { string repeat = $width }] " "]
set output [open $excerpt_dir/path_excerpts.rst w]
puts $output ".. Made by scripts/path_excerpts.tcl from $build_dir/$stage.odb and final.spef\n"
puts $output "Setup paths are taken at SS and hold paths at FF, with slack in ps.\n"
puts $output ".. table:: Worst paths of the final layout\n"
puts $output "   $rule"
puts $output "   [format $row_format Paths Mode Corner Slack Clocks {Start and end}]"
puts $output "   $rule"
foreach row $summary {
    lassign $row name title mode corner slack clocks ends
    puts $output [string trimright "   [format $row_format $title $mode $corner $slack $clocks $ends]"]
}
puts $output "   $rule\n"
puts $output [join $excerpts "\n"]
close $output

if {$failed} {
    puts "path_excerpts: FAIL, $failed paths missing or not reproduced"
    exit 1
}
puts "path_excerpts: PASS, [llength $summary] paths written to $excerpt_dir/path_excerpts.rst"
