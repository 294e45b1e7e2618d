# ============================================================================
# region_budget.tcl : nets across the top's regions against their tracks
# ============================================================================
# Run from the project's root with the layout tool on a stage database:
#   FLOW_SETTINGS=flow/l4/settings.tcl STAGE=7_scan_stitch <tool> scripts/l4/region_budget.tcl
# For each region of budget_regions and each of its edges, counts the
# signal nets with a pin inside the region and one beyond that edge, those
# whose outside pins all lie at the edge, such as the pins of a macro that
# faces the region, and the routing tracks that cross the edge. A layer's
# tracks count along the part of the edge where the point macro_halo + 1 um beyond it, the probe,
# lies outside every macro that obstructs the layer and inside the die,
# less the global route's adjustment of that layer. Prints one line an edge.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_scan_stitch"}]
load_stage $stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Obstructions of the hard blocks, by layer
# ----------------------------------------------------------------------------
set obstructions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
        }
    }
    set box [$inst getBBox]
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]
}

proc open_at {layer x y} {
    set die $::die
    if {$x <= [$die xMin] || $x >= [$die xMax] || $y <= [$die yMin] || $y >= [$die yMax]} {
        return 0
    }
    foreach entry $::obstructions {
        lassign $entry x0 y0 x1 y1 layers
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && $layer in $layers} {
            return 0
        }
    }
    return 1
}

set adjustments {}
foreach {layer adjustment} $layer_adjust {
    dict set adjustments $layer $adjustment
}
lassign [split $signal_layers -] bottom top
set routing {}
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
    lappend routing [$tech findRoutingLayer $level]
}

set probe [expr {($macro_halo + 1.0) * $dbu}]

# Tracks crossing an edge from (x0, y0) to (x1, y1), one of them constant,
# with the outward step (dx, dy) in um
proc edge_tracks {x0 y0 x1 y1 dx dy} {
    set step [expr {round(1.0 * $::dbu)}]
    set vertical_edge [expr {$x0 == $x1}]
    set counts {}
    foreach layer $::routing {
        set name [$layer getName]
        set direction [$layer getDirection]
        if {($vertical_edge && $direction ne "HORIZONTAL") || (!$vertical_edge && $direction ne "VERTICAL")} {
            continue
        }
        set length 0
        set from [expr {$vertical_edge ? $y0 : $x0}]
        set to [expr {$vertical_edge ? $y1 : $x1}]
        for {set along $from} {$along < $to} {incr along $step} {
            set middle [expr {$along + $step / 2}]
            set x [expr {$vertical_edge ? $x0 + round($dx * $::probe) : $middle}]
            set y [expr {$vertical_edge ? $middle : $y0 + round($dy * $::probe)}]
            if {[open_at $name $x $y]} {
                incr length [expr {min($step, $to - $along)}]
            }
        }
        set adjustment [expr {[dict exists $::adjustments $name] ? [dict get $::adjustments $name] : 0.0}]
        set tracks [expr {int(double($length) / [$layer getPitch] * (1.0 - $adjustment))}]
        if {$tracks > 0} {
            dict set counts $name $tracks
        }
    }
    return $counts
}

# ----------------------------------------------------------------------------
# Nets across each edge
# ----------------------------------------------------------------------------
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
    return $points
}

foreach {region rx0 ry0 rx1 ry1} $budget_regions {
    set x0 [expr {round($rx0 * $dbu)}]
    set y0 [expr {round($ry0 * $dbu)}]
    set x1 [expr {round($rx1 * $dbu)}]
    set y1 [expr {round($ry1 * $dbu)}]
    set across {west 0 east 0 south 0 north 0}
    set at_edge {west 0 east 0 south 0 north 0}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set inside {}
        set outside {}
        foreach point [pin_points $net] {
            lassign $point x y
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend inside $point
            } else {
                lappend outside $point
            }
        }
        if {![llength $inside] || ![llength $outside]} {
            continue
        }
        # A pin within the probe of the edge, such as a macro pin facing
        # the region, is reached at the edge. Other pins are beyond it.
        set beyond {}
        set near {}
        foreach point $outside {
            lassign $point x y
            if {$x < $x0} {
                set edge west
                set distance [expr {$x0 - $x}]
            } elseif {$x > $x1} {
                set edge east
                set distance [expr {$x - $x1}]
            } elseif {$y < $y0} {
                set edge south
                set distance [expr {$y0 - $y}]
            } else {
                set edge north
                set distance [expr {$y - $y1}]
            }
            if {$distance > $probe} {
                if {$edge ni $beyond} {
                    lappend beyond $edge
                }
            } elseif {$edge ni $near} {
                lappend near $edge
            }
        }
        foreach edge $beyond {
            dict incr across $edge
        }
        foreach edge $near {
            if {$edge ni $beyond} {
                dict incr at_edge $edge
            }
        }
    }
    foreach {edge ex0 ey0 ex1 ey1 dx dy} [list \
        west  $x0 $y0 $x0 $y1 -1 0 \
        east  $x1 $y0 $x1 $y1 1 0 \
        south $x0 $y0 $x1 $y0 0 -1 \
        north $x0 $y1 $x1 $y1 0 1] {
        set tracks [edge_tracks $ex0 $ey0 $ex1 $ey1 $dx $dy]
        set total [tcl::mathop::+ 0 {*}[dict values $tracks]]
        puts [format "region_budget: %-10s %-5s %6.1f um  at the edge %5d  beyond %5d  tracks %5d  %s" $region $edge \
            [expr {double(max($ex1 - $ex0, $ey1 - $ey0)) / $dbu}] [dict get $at_edge $edge] [dict get $across $edge] $total \
            [join [lmap {layer count} $tracks { format "%s %d" $layer $count }] {, }]]
    }
}
puts "complete, regions: [expr {[llength $budget_regions] / 5}]"
