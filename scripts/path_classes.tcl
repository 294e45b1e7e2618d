# ============================================================================
# path_classes.tcl : setup misses by path class at the slow corner
# ============================================================================
# Run from the project's root with the layout tool:
#   STAGE=8_cts GLOBAL_ROUTE=1 CLASS_REPORT=FILE <tool> scripts/path_classes.tcl
# Loads a stage database, routes it globally if asked (without repair), and
# writes a table of the worst functional setup slack at SS and the count of
# failing endpoints in each class. A path that fits no class is counted as
# "other" and named in the report, so that nothing drops out unseen.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_cts"}]
set route [expr {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)}]
set report_file $::env(CLASS_REPORT)
file delete $report_file

load_stage $stage

if {$route} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjust {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50 \
        -congestion_report_file $build_dir/reports/class_congestion.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set classes {
    "bank loop" "lane datapath" "crossbar" "stall broadcast" "sequencer"
    "AXI inputs" "AXI outputs" "stream inputs" "stream outputs"
    "reset fanout" "scan ports" "other"
}

proc unit_of {name} {
    if {[regexp {^(g_(?:lane|bank)\[[0-9]+\]\.u_[a-z]+)[./]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
        return $unit
    }
    return ""
}

proc path_class {start end start_is_port end_is_port} {
    if {$start_is_port} {
        switch -glob -- $start {
            m_axi_* { return "AXI inputs" }
            fp_*    { return "stream inputs" }
            scan_*  { return "scan ports" }
            rst_n   { return "reset fanout" }
        }
    }
    if {$end_is_port} {
        switch -glob -- $end {
            m_axi_* { return "AXI outputs" }
            fp_*    { return "stream outputs" }
            scan_*  { return "scan ports" }
        }
    }
    set from [unit_of $start]
    set to [unit_of $end]
    if {$from eq "u_reset_sync"} {
        return "reset fanout"
    }
    if {[string match g_bank* $from] && $from eq $to} {
        return "bank loop"
    }
    if {[string match g_lane* $from] && $from eq $to} {
        return "lane datapath"
    }
    if {$to eq "u_crossbar" || ($from eq "u_crossbar" && [string match g_bank* $to])
        || ([string match g_lane* $from] && [string match g_bank* $to])} {
        return "crossbar"
    }
    if {[string match g_lane* $to] && $from in {u_crossbar u_records u_offsets}} {
        return "stall broadcast"
    }
    if {[string match g_lane* $to] && [string match g_bank* $from]} {
        return "stall broadcast"
    }
    if {$from eq "u_sequencer" || $to eq "u_sequencer"} {
        return "sequencer"
    }
    return "other"
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------
# Endpoints within this much of failing are collected too, so that a class
# that passes still shows its worst slack.
set near 100

foreach class $classes {
    set count($class) 0
    set worst($class) ""
    set example($class) ""
}
set others {}
set failing 0

set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max $near]
foreach path $paths {
    set start_pin [$path startpoint]
    set end_pin [$path pin]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set class [path_class $start $end [sta::Pin_is_top_level_port $start_pin] \
                   [sta::Pin_is_top_level_port $end_pin]]
    # Path ends give slack in seconds
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < 0} {
        incr count($class)
        incr failing
    }
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "$start -> $end"
    }
    if {$class eq "other" && $slack < 0 && [llength $others] < 20} {
        lappend others "$start -> $end ([format %.1f $slack])"
    }
}

set handle [open $report_file w]
puts $handle "Stage $stage[expr {$route ? ", global routes" : ", placement estimates"}], functional mode, SS, core period [get_property [get_clocks clk] period] ps"
puts $handle "Worst setup slack [format %.1f [sta::worst_slack max -scene slow]] ps, $failing failing endpoints"
puts $handle "Worst path of each class within $near ps of failing; none listed means no endpoint that close"
puts $handle ""
puts $handle [format "%-16s %9s %10s  %s" class failing "worst ps" "worst path"]
foreach class $classes {
    set value [expr {$worst($class) eq "" ? "--" : [format %.1f $worst($class)]}]
    puts $handle [format "%-16s %9d %10s  %s" $class $count($class) $value $example($class)]
}
if {[llength $others]} {
    puts $handle ""
    puts $handle "Paths counted as other (first 20):"
    foreach line $others {
        puts $handle "  $line"
    }
}
close $handle
puts "path_classes: $failing failing endpoints, table in $report_file"
