# ============================================================================
# route.tcl : four-lane top global and detailed route
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 8_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc count_markers {file pattern} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line $pattern [read $handle]]
    close $handle
    return $count
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set congestion $build_dir/reports/congestion.rpt
file delete $congestion
global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_stage 9_global_route congested_gcells [count_markers $congestion {^violation type}]

# ----------------------------------------------------------------------------
# Limits on the first global route
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] route_limits.tcl]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_setup $setup_margin {*}$repair_args
repair_hold $route_hold_margin $setup_margin -parasitics global_routing -kind_margins $route_kind_margins

# The second design repair of the block's flow, for the slew of delay
# chains in front of macro pins, is left to the routed repair. Here it
# found the core short of rows and put in some 140,000 buffers, against
# 6,700 in the first.
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
save_stage 9_global_route
set overflow [count_markers $congestion {^violation type}]
report_stage 9_repaired congested_gcells $overflow

# Detailed routing starts only from global routes without overflow
if {$overflow > $max_overflow} {
    error "global route left $overflow congested gcells, more than $max_overflow"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Filler and decap cells go in before the wires, because a decap placed
# among finished wires can break their spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom top
set drc_report $build_dir/reports/route_drc.rpt
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -droute_end_iter      $route_passes \
    -output_drc           $drc_report \
    -verbose 1

# ASAP7's technology has no antenna rules, so this only confirms it
check_antennas

save_stage 10_route
stage_parasitics $build_dir/route.spef
report_stage 10_route router_violations [count_markers $drc_report {^\s*violation type}]
