# ============================================================================
# apply.tcl : metal-only patch on the base's final database
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------
read_libraries
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_constraints
set_parasitic_estimates
apply_dont_use

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

read_spef $::env(BASE_SPEF)
set before [dict create \
    setup_slow [corner_worst_slack -max slow] \
    hold_fast  [corner_worst_slack -min fast]]

# Every cell's master, place and status, to show afterwards that none changed
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The patch names cells and nets without the database's escapes
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
    dict set nets [string map {\\ ""} [$net getName]] $net
}
set touched {}

proc eco_new_net {name} {
    if {[dict exists $::nets $name]} {
        error "eco: net $name exists already"
    }
    dict set ::nets $name [odb::dbNet_create $::block $name]
}

proc eco_connect {instance pin net} {
    if {![dict exists $::instances $instance]} {
        error "eco: no cell $instance"
    }
    if {![dict exists $::nets $net]} {
        error "eco: no net $net"
    }
    set iterm [[dict get $::instances $instance] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $instance has no pin $pin"
    }
    # Spares and their ties are kept from repair, so the flags are lifted
    # for the change alone
    set inst [dict get $::instances $instance]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set new [dict get $::nets $net]
    set new_kept [$new isDoNotTouch]
    $new setDoNotTouch 0
    $iterm connect $new
    $new setDoNotTouch $new_kept
    $inst setDoNotTouch $kept
    dict set ::touched [$new getName] $new
}

global_route -start_incremental
source $::env(EDITS)

# ----------------------------------------------------------------------------
# Route the touched nets again
# ----------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. The cells stay where they
# are, so no legalization runs.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom top
set drc_report $build_dir/reports/eco_patch_drc.rpt
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -droute_end_iter      $route_passes \
    -output_drc           $drc_report \
    -verbose 1

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
    } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
if {$added || $removed || $changed} {
    error "eco: $added cells added, $removed removed, $changed moved or resized"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
save_stage 11_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
stage_parasitics $build_dir/final.spef

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts [format "eco_patch: 0 cells added, removed, moved or resized, %d nets routed again, %d router violations" \
    [dict size $touched] $violations]
puts [format "eco_patch: setup at slow %.1f -> %.1f ps, hold at fast %.1f -> %.1f ps" \
    [dict get $before setup_slow] [corner_worst_slack -max slow] \
    [dict get $before hold_fast] [corner_worst_slack -min fast]]
report_stage 12_patch rerouted [dict size $touched] router_violations $violations

# ----------------------------------------------------------------------------
# Patched paths
# ----------------------------------------------------------------------------
# The worst path through each new net, at the slow corner for setup and
# the fast one for hold, in ps
set report [open $build_dir/reports/patch_paths.txt w]
dict for {name net} $touched {
    if {![string match eco_* $name]} {
        continue
    }
    foreach {kind corner} {max slow min fast} {
        set worst {}
        foreach scene [corner_scenes $corner] {
            foreach path [find_timing_paths -through [get_nets $name] -path_delay $kind -scene $scene] {
                lappend worst [expr {[$path slack] * 1e12}]
            }
        }
        if {[llength $worst]} {
            puts $report [format "%-28s %-4s %-5s %8.1f" $name $kind $corner [tcl::mathfunc::min {*}$worst]]
        }
    }
}
close $report
