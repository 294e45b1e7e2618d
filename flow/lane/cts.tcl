# ============================================================================
# cts.tcl : lane clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 7_scan_stitch

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The clock enters on the west edge at mid height, and the long wire from
# the pin to the tree's top level is buffered as a trunk.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels {*}$cts_args
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set net [[$block findBTerm clk] getNet]
set top ""
set trunk 0
while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] eq "NULL"} {
        break
    }
    set top [[lindex $loads 0] getInst]
    set net [[$top findITerm Y] getNet]
    incr trunk
}
if {$top ne ""} {
    set die [$block getDieArea]
    lassign [centre [$top getBBox]] x y
    puts [format "cts: trunk of %d buffers, tree top %s at (%.1f, %.1f) um, die centre (%.1f, %.1f) um" \
        $trunk [$top getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Drive of the tree's nets
# ----------------------------------------------------------------------------
# A buffer whose net passes clock_slew_target at SS takes the next size up,
# so that the routed tree keeps the margin that the clock-path slew is
# aimed at.
proc net_slew {net} {
    tcl::mathfunc::max 0.0 {*}[lmap iterm [$net getITerms] { get_property [sta::db_to_sta_pin $iterm] slew_max }]
}

set upsized 0
for {set round 0} {$round < [llength $clock_sizes]} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $clock_sizes] - 1 || [net_slew [$output getNet]] <= $clock_slew_target} {
            continue
        }
        $inst swapMaster [$db findMaster [lindex $clock_sizes [expr {$size + 1}]]]
        incr changed
    }
    incr upsized $changed
    if {!$changed} {
        break
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d clock buffer sizes raised, nets within %.0f ps at SS where the largest size allows" \
    $upsized $clock_slew_target]

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------
# Consecutive flops of a segment on one leaf see no skew between them, so
# their hops need no hold padding. Each segment keeps its flops and its ends.
source [file join [file dirname [info script]] .. scan_order.tcl]
order_scan_chains
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property $pin instance]
        if {![string match ICG* [get_property $cell ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

proc report_arrivals {when} {
    set arrivals [register_arrivals]
    puts [format "cts: registers at SS %s: %.1f to %.1f ps, mean %.1f ps" $when \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
report_arrivals "before timing repair"
repair_setup $setup_margin {*}$repair_args
estimate_parasitics -placement
report_arrivals "after setup repair"
repair_hold $hold_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_arrivals "after hold repair"

save_stage 8_cts
write_def $build_dir/8_cts.def
report_stage 8_cts
