# ============================================================================
# spares.tcl : lane spare cell groups for metal-only changes
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 6_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# A square grid of spare_pitch leaves every point of the core within
# spare_pitch / sqrt(2) of a site. Sites too near the core's edge are
# dropped.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

proc site_free {x y} {
    lassign $::core_box x0 y0 x1 y1
    if {$x < $x0 + $::spare_edge || $x > $x1 - $::spare_edge || $y < $y0 + $::spare_edge || $y > $y1 - $::spare_edge} {
        return 0
    }
    return 1
}

set sites {}
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x  [expr {($core_x1 - $core_x0) / $columns}]
set step_y  [expr {($core_y1 - $core_y0) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
        if {[site_free $x $y]} {
            lappend sites [list $x $y grid]
        }
    }
}

# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------
# Sites dropped near the edges can leave cells far from every group,
# and later stages add cells there. While a cell stands more than
# spare_cover from every site, a site is added at the farthest such cell,
# or at the nearest point around it that may take one.
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend points [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}
set nearest {}
foreach {x y} $points {
    set distance 1e9
    foreach site $sites {
        set distance [expr {min($distance, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
    }
    lappend nearest $distance
}
set refused {}
while {1} {
    set worst -1
    set worst_distance $spare_cover
    set index 0
    foreach distance $nearest {
        if {$distance > $worst_distance && ![dict exists $refused $index]} {
            set worst $index
            set worst_distance $distance
        }
        incr index
    }
    if {$worst < 0} {
        break
    }
    set cell_x [lindex $points [expr {2 * $worst}]]
    set cell_y [lindex $points [expr {2 * $worst + 1}]]
    set found 0
    foreach radius {0.0 2.0 4.0 6.0 8.0} {
        foreach angle {0 45 90 135 180 225 270 315} {
            set x [expr {$cell_x + $radius * cos($angle * acos(-1) / 180.0)}]
            set y [expr {$cell_y + $radius * sin($angle * acos(-1) / 180.0)}]
            if {[site_free $x $y]} {
                set found 1
                break
            }
        }
        if {$found} {
            break
        }
    }
    if {!$found} {
        dict set refused $worst 1
        continue
    }
    lappend sites [list $x $y cover]
    set index 0
    foreach {cell_x cell_y} $points {
        lset nearest $index [expr {min([lindex $nearest $index], hypot($cell_x - $x, $cell_y - $y))}]
        incr index
    }
}
set farthest [tcl::mathfunc::max {*}$nearest]
puts [format "spares: %d sites, every cell within %.1f um of one, %d cells with no free point within 8 um" \
    [llength $sites] $farthest [dict size $refused]]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Every input of a group is tied low by the group's own tie cell. The flops
# take the clock and the scan enable, and are stitched into the segments
# with the others at the next stage.
set scan_enable_net [$block findNet $scan_enable]
set clock_net [[$block findBTerm clk] getNet]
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

    foreach {kind master} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${group}_${kind}"]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch [$mterm getName] {
                CLK {
                    $iterm connect $clock_net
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
