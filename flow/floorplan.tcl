# ============================================================================
# floorplan.tcl : frozen die, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_constraints
set_parasitic_estimates
apply_dont_use

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is frozen, so a netlist that grows or shrinks moves the starting
# utilization, never the outline. A core of part rows or part width steps
# would shift every macro and pin, so it stops the run.
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

set site_master NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set rows [expr {round($core_height / $row_height)}]
set steps [expr {round($core_width / $width_step)}]
if {abs($rows * $row_height - $core_height) > 0.5 / $dbu || abs($steps * $width_step - $core_width) > 0.5 / $dbu} {
    error [format "floorplan: core %.3f x %.3f um is not whole rows of %.3f um and steps of %.3f um" \
        $core_width $core_height $row_height $width_step]
}

lassign $utilization_band low high
set start [expr {($cell_area + $hold_allowance + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, hold allowance %.0f um2" \
    $cell_area $macro_area $hold_allowance]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um (%d rows), start utilization %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows [expr {100.0 * $start}]]
if {$start < $low || $start > $high} {
    puts [format "floorplan: WARNING start utilization %.1f%% is outside %.0f%% to %.0f%%" \
        [expr {100.0 * $start}] [expr {100.0 * $low}] [expr {100.0 * $high}]]
}

set m $core_margin
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
    -site $site

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The platform's track file sets the M2 offsets of the 7.5-track cells.
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Outcome
# ----------------------------------------------------------------------------
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
save_stage 1_floorplan
report_stage 1_floorplan
