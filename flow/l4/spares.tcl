# ============================================================================
# spares.tcl : top spare cell groups over the top's own area
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 6_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Free points
# ----------------------------------------------------------------------------
# A group may stand anywhere but under a macro's halo, in a gap closed to
# placement, in the crossbar's strip or too near the core's edge
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] / double($dbu) - $spare_halo}] [expr {[$box yMin] / double($dbu) - $spare_halo}] \
                              [expr {[$box xMax] / double($dbu) + $spare_halo}] [expr {[$box yMax] / double($dbu) + $spare_halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set area_blocked $blocked
lappend blocked $strip_box

# The lanes' feed registers keep the free point that placement gave them.
# A group on it pushed them and their repeaters aside, and cost the
# pass_type inputs their setup margin into the lanes.
foreach inst [$block getInsts] {
    foreach pattern $lane_feed_registers {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            lappend blocked [list [expr {$x - $spare_feed_gap}] [expr {$y - $spare_feed_gap}] \
                                  [expr {$x + $spare_feed_gap}] [expr {$y + $spare_feed_gap}]]
        }
    }
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc site_free {x y} {
    lassign $::core_box x0 y0 x1 y1
    if {$x < $x0 + $::spare_edge || $x > $x1 - $::spare_edge || $y < $y0 + $::spare_edge || $y > $y1 - $::spare_edge} {
        return 0
    }
    foreach box $::blocked {
        if {[inside $x $y $box]} {
            return 0
        }
    }
    return 1
}

proc near_site {x y} {
    foreach site $::sites {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < $::spare_gap} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Groups at the control units
# ----------------------------------------------------------------------------
# Each unit gets a group at the centre of its cells, unless one stands
# within spare_gap already
set sites {}
foreach unit $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "${unit}.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x / double($dbu)}]
            set sum_y [expr {$sum_y + $y / double($dbu)}]
            incr count
        }
    }
    if {!$count} {
        continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {[site_free $x $y] && ![near_site $x $y]} {
        lappend sites [list $x $y $unit]
    }
}

# ----------------------------------------------------------------------------
# Cover of the top's own area
# ----------------------------------------------------------------------------
# The area that the top's cells may take, the core less the macros with
# their halos and the gaps closed to placement, is cut into bins of
# spare_bin. Free points every spare_step are the candidates, and the one
# whose spare_cover takes the most bins not yet covered is chosen in turn,
# until every bin is covered. A chosen point whose bins all lie under
# others is then dropped, the latest first. The lanes' area so takes no
# group, and cells that later stages put anywhere in the top stay within
# reach. The margin of spare_cover under the reach leaves room for a
# cell's place in its bin and the group's own spread.
set bins {}
set columns [expr {int(($core_x1 - $core_x0) / $spare_bin)}]
set rows    [expr {int(($core_y1 - $core_y0) / $spare_bin)}]
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$core_y0 + ($row + 0.5) * $spare_bin}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $spare_bin}]
        set open 1
        foreach box $area_blocked {
            if {[inside $x $y $box]} {
                set open 0
                break
            }
        }
        if {$open} {
            dict set bins [list $column $row] 0
        }
    }
}

# Every macro is judged at its origin too, which may lie at the edge of
# its own halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set bins [list [expr {int(([$box xMin] / double($dbu) - $core_x0) / $spare_bin)}] \
                            [expr {int(([$box yMin] / double($dbu) - $core_y0) / $spare_bin)}]] 0
    }
}

proc bins_near {x y} {
    set column [expr {int(($x - $::core_x0) / $::spare_bin)}]
    set row [expr {int(($y - $::core_y0) / $::spare_bin)}]
    set reach [expr {int(ceil($::spare_cover / $::spare_bin))}]
    set found {}
    for {set near_row [expr {$row - $reach}]} {$near_row <= $row + $reach} {incr near_row} {
        for {set near_column [expr {$column - $reach}]} {$near_column <= $column + $reach} {incr near_column} {
            set bin [list $near_column $near_row]
            if {[dict exists $::bins $bin]
                && hypot($::core_x0 + ($near_column + 0.5) * $::spare_bin - $x,
                         $::core_y0 + ($near_row + 0.5) * $::spare_bin - $y) <= $::spare_cover} {
                lappend found $bin
            }
        }
    }
    return $found
}

# Bins of every site, and how many sites take each bin
set site_bins {}
foreach site $sites {
    set taken [bins_near {*}[lrange $site 0 1]]
    lappend site_bins $taken
    foreach bin $taken {
        dict incr bins $bin
    }
}

set candidates {}
set takers {}
for {set y [expr {$core_y0 + $spare_step / 2.0}]} {$y < $core_y1} {set y [expr {$y + $spare_step}]} {
    for {set x [expr {$core_x0 + $spare_step / 2.0}]} {$x < $core_x1} {set x [expr {$x + $spare_step}]} {
        if {![site_free $x $y]} {
            continue
        }
        set taken [bins_near $x $y]
        if {[llength $taken]} {
            dict set candidates [list $x $y] $taken
            foreach bin $taken {
                dict lappend takers $bin [list $x $y]
            }
        }
    }
}

set counts {}
set uncovered 0
dict for {bin count} $bins {
    if {$count == 0} {
        incr uncovered
    }
}
dict for {point taken} $candidates {
    set count 0
    foreach bin $taken {
        if {[dict get $bins $bin] == 0} {
            incr count
        }
    }
    dict set counts $point $count
}
set first_cover [llength $sites]
while {$uncovered} {
    set best ""
    set best_count 0
    dict for {point count} $counts {
        if {$count > $best_count} {
            set best $point
            set best_count $count
        }
    }
    if {$best eq ""} {
        break
    }
    set taken [dict get $candidates $best]
    lappend sites [list {*}$best cover]
    lappend site_bins $taken
    foreach bin $taken {
        if {[dict get $bins $bin] == 0} {
            incr uncovered -1
            foreach point [dict get $takers $bin] {
                dict incr counts $point -1
            }
        }
        dict incr bins $bin
    }
}

set dropped 0
for {set index [expr {[llength $sites] - 1}]} {$index >= $first_cover} {incr index -1} {
    set redundant 1
    foreach bin [lindex $site_bins $index] {
        if {[dict get $bins $bin] < 2} {
            set redundant 0
            break
        }
    }
    if {$redundant} {
        foreach bin [lindex $site_bins $index] {
            dict incr bins $bin -1
        }
        set sites [lreplace $sites $index $index]
        set site_bins [lreplace $site_bins $index $index]
        incr dropped
    }
}
puts [format "spares: %d sites over %d bins of the top's area, %d dropped as covered, %d bins out of reach of every free point" \
    [llength $sites] [dict size $bins] $dropped $uncovered]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Every input of a group is tied low by the group's own tie cell. The flops
# take their domain's clock and the scan enable, and are stitched into the
# chains with the others at the next stage. Groups beside the register
# block hold two fabric flops.
set scan_enable_net [$block findNet $scan_enable]
set clock_nets [dict create \
    clk  [[$block findBTerm clk] getNet] \
    hclk [[$block findBTerm hclk] getNet]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set index 0
set cells 0
foreach site $sites {
    lassign $site x y origin
    set group [format "spare_g%02d" $index]
    set left_x [expr {int(($x - $spare_row_width / 2.0) * $dbu)}]
    set row_y [expr {int($y * $dbu)}]
    set cursor $left_x
    set row 0

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "${group}_tie"]
    set tie_net [odb::dbNet_create $block "${group}_tie_low"]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]

    set flop_clocks [expr {$origin eq "u_regs" ? {hclk hclk} : {clk clk}}]
    set flop_index 0
    foreach {kind master} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${group}_${kind}"]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch [$mterm getName] {
                CLK {
                    $iterm connect [dict get $clock_nets [lindex $flop_clocks $flop_index]]
                }
                SE {
                    $iterm connect $scan_enable_net
                }
                SI {
                }
                default {
                    $iterm connect $tie_net
                }
            }
        }
        if {[string match flop* $kind]} {
            [$inst findITerm QN] connect [odb::dbNet_create $block "${group}_${kind}_qn"]
            incr flop_index
        } else {
            $inst setDoNotTouch 1
        }
        lappend members $inst
    }

    # Two rows beside the site, legalized at the next stage
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $left_x + $spare_row_width * $dbu && $row == 0} {
            set cursor $left_x
            set row 1
        }
        $inst setLocation $cursor [expr {$row_y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    incr cells [llength $members]
    puts [format "spares: %s at %6.1f %6.1f (%s)" $group $x $y $origin]
    incr index
}
global_connect

set total [llength [$block getInsts]]
puts [format "spares: %d groups, %d cells, %.2f%% of %d" $index $cells [expr {100.0 * $cells / $total}] $total]

save_stage 6_1_spares
estimate_parasitics -placement
report_stage 6_1_spares groups $index spare_cells $cells
