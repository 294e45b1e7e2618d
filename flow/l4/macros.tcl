# ============================================================================
# macros.tcl : lanes and macros of the four-lane top, taps
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
# Banks are ordered by the index in their instance path (g_bank[3] is bank
# 3), record buffers by their path, so RB0 comes before RB1.
set banks {}
set records {}
set summaries {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $bank_master && [regexp {bank\D*(\d+)} $name -> index]} {
        lappend banks [list $index $name]
    } elseif {$master eq $record_master && [string match $record_pattern $name]} {
        lappend records $name
    } elseif {$master eq $record_master && [string match $summary_pattern $name]} {
        lappend summaries $name
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
set records [lsort -dictionary $records]
if {[llength $banks] != 16 || [llength $records] != 2 || [llength $summaries] != 1} {
    error "macros: found [llength $banks] banks, [llength $records] record buffers and [llength $summaries] summary stores, expected 16, 2 and 1"
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]

set bank [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set ram [[$block findInst [lindex $records 0]] getMaster]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]

# ----------------------------------------------------------------------------
# Accumulator banks
# ----------------------------------------------------------------------------
# Bank 2k and 2k+1 form pair k, whose channel must keep pair_channel
set places {}
foreach {index x y orient} $bank_places {
    dict set places $index [list $x $y $orient]
}
set indices {}
for {set index 0} {$index < [llength $banks]} {incr index} {
    lappend indices $index
}
if {[lsort -integer [dict keys $places]] ne $indices} {
    error "macros: bank places name [dict size $places] banks, the netlist has [llength $banks]"
}
set narrowest 1e9
foreach name $banks index $indices {
    lassign [dict get $places $index] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    if {$index % 2 == 1} {
        lassign [dict get $places [expr {$index - 1}]] left_x left_y
        set channel [expr {$x - $left_x - $bank_width}]
        if {$left_y != $y || $channel < $pair_channel} {
            error [format "macros: banks %d and %d face across %.2f um, under %.2f um or not level" \
                [expr {$index - 1}] $index $channel $pair_channel]
        }
        set narrowest [expr {min($narrowest, $channel)}]
    }
}
puts [format "macros: %d banks placed, narrowest pair channel %.3f um" [llength $banks] $narrowest]

# ----------------------------------------------------------------------------
# Record buffers and summary store
# ----------------------------------------------------------------------------
# The three stand at full height under the north edge, at the places of the
# settings. Their origins go down to the M4 pitch, under which the pins lie
# on track.
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set y [expr {floor(($y1 - $ram_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set rams [dict create summary [lindex $summaries 0] record_0 [lindex $records 0] record_1 [lindex $records 1]]
set roles [lsort [lmap {role x orient} $ram_places { set role }]]
if {$roles ne [lsort [dict keys $rams]]} {
    error "macros: ram places name $roles, expected [dict keys $rams]"
}
foreach {role x orient} $ram_places {
    place_macro -macro_name [dict get $rams $role] -location [list $x $y] -orientation $orient -exact
    puts [format "macros: %-8s %-40s %8.3f %8.3f %s" $role [dict get $rams $role] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
set lanes {}
foreach {name x y orient} $lane_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_master} {
        error "macros: $name is not a $lane_master"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    lappend lanes $name
}
set placed_lanes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $lane_master ? [$inst getName] : [continue]}
}]
if {[llength $placed_lanes] != [llength $lanes]} {
    error "macros: [llength $placed_lanes] lanes in the netlist, [llength $lanes] placed"
}
foreach name $lanes {
    set box [[$block findInst $name] getBBox]
    puts [format "macros: %-18s %8.3f %8.3f to %8.3f %8.3f %s" $name [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]] [[$block findInst $name] getOrient]]
}

foreach name [concat $banks $records $summaries $lanes] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Narrow gaps
# ----------------------------------------------------------------------------
# Rows under edge_gap beside a macro get no tap cell, so any gap of that
# width between two macros, or between a macro and the core edge, is closed
# to placement. Macros that abut leave no gap at all, and a gap of exactly
# edge_gap stays open.
set macros [concat $banks $records $summaries $lanes]
set boxes [list \
    [list [expr {$x0 - 1}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + 1}] $y1] \
    [list $x0 [expr {$y0 - 1}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + 1}]]]
foreach name $macros {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set closed 0
set closed_boxes {}
foreach first $boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $boxes {
        lassign $second bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$high > $low && $gap > 0.001 && $gap < $edge_gap - 0.01} {
            create_blockage -region [list $ax1 $low $bx0 $high]
            lappend closed_boxes [list $ax1 $low $bx0 $high]
            incr closed
        }
        set gap [expr {$by0 - $ay1}]
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$high > $low && $gap > 0.001 && $gap < $edge_gap - 0.01} {
            create_blockage -region [list $low $ay1 $high $by0]
            lappend closed_boxes [list $low $ay1 $high $by0]
            incr closed
        }
    }
}
puts "macros: $closed narrow gaps closed to placement"

# ----------------------------------------------------------------------------
# Keep-outs and tap cells
# ----------------------------------------------------------------------------
# Rows are cut macro_halo around every macro, which keeps cells off the pin
# edges and leaves room for the pins' first vias.
tapcell \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# Rows left in a closed gap hold no cell, so they need no tap or end cap,
# and those that the tap step put there would lie under the blockage
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set box [$inst getBBox]
    foreach gap $closed_boxes {
        lassign $gap gx0 gy0 gx1 gy1
        if {[microns [$box xMax]] > $gx0 && [microns [$box xMin]] < $gx1
            && [microns [$box yMax]] > $gy0 && [microns [$box yMin]] < $gy1} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "macros: $removed tap and end cells in closed gaps removed"

save_stage 2_macros
report_stage 2_macros
