# ============================================================================
# eco.tcl : timing and design-rule repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 10_route

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The route stage extracted its wires after saving, since extraction drops
# the router's patches from the database in memory.
read_spef $build_dir/route.spef
set before [dict create \
    setup_slow [corner_worst_slack -max slow] \
    hold_fast  [corner_worst_slack -min fast] \
    hold_slow  [corner_worst_slack -min slow]]

# ----------------------------------------------------------------------------
# Layout as routed
# ----------------------------------------------------------------------------
# Each cell's master, place and status, and each net's pins, so that the
# repair's changes can be counted and only their nets routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

remove_fillers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins {}
foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both modes are loaded, so setup is repaired at the slow corner and hold at
# the fast one in func and shift alike.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_args
set hold_left [repair_hold $eco_hold_margin $eco_setup_margin]
repair_design

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized ones.
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set removed [llength [lmap name [dict keys $cells] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]]
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set moved 0
foreach name $resized {
    if {[[$block findInst $name] getLocation] ne [lindex [dict get $cells $name] 1]} {
        incr moved
    }
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# A net whose pins changed, or whose cells moved or were resized, loses its
# wires and is routed again. The other nets keep theirs.
set touched {}
foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_report $build_dir/reports/eco_drc.rpt
if {[dict size $touched]} {
    lassign [split $signal_layers -] bottom top
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -droute_end_iter      $route_passes \
        -output_drc           $drc_report \
        -verbose 1
} else {
    file delete $drc_report
}

# ----------------------------------------------------------------------------
# Outcome
# ----------------------------------------------------------------------------
save_stage 10_1_eco
if {[dict size $touched]} {
    stage_parasitics $build_dir/eco.spef
}
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts [format "eco: %d cells added, %d removed, %d resized (%d of them moved), %d nets routed again, %d router violations, %d hold endpoints left" \
    [llength $added] $removed [llength $resized] $moved [dict size $touched] $violations $hold_left]
puts [format "eco: setup at slow %.1f -> %.1f ps, hold at fast %.1f -> %.1f ps, hold at slow %.1f -> %.1f ps" \
    [dict get $before setup_slow] [corner_worst_slack -max slow] \
    [dict get $before hold_fast] [corner_worst_slack -min fast] \
    [dict get $before hold_slow] [corner_worst_slack -min slow]]
report_stage 10_1_eco added [llength $added] resized [llength $resized] rerouted [dict size $touched] \
    router_violations $violations
