# ============================================================================
# floorplan.tcl : die, rows and tracks from the synthesized area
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
# The core holds the cells, the hold buffer allowance and the macros at the
# starting utilization. The die is aspect_ratio times as wide as high with the
# long edge north, so (r*h - 2m)(h - 2m) = core area gives its height h.
set core_target [expr {($cell_area + $hold_allowance + $macro_area) / $utilization}]
set r $aspect_ratio
set m $core_margin
set b [expr {-2.0 * $m * ($r + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $r * $c)) / (2.0 * $r)}]
set die_width [expr {$r * $die_height}]

# Core height in whole rows. The width then restores the core area in whole
# multiples of 0.432 um, common to the site and M5 pitches, so that the
# utilization holds and the ratio moves by a fraction of a percent.
set site_master NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set width_step 0.432
set core_height [expr {round(($die_height - 2 * $m) / $row_height) * $row_height}]
set core_width [expr {round($core_target / $core_height / $width_step) * $width_step}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, hold allowance %.0f um2" \
    $cell_area $macro_area $hold_allowance]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, start utilization %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100.0 * ($cell_area + $hold_allowance + $macro_area) / ($core_width * $core_height)}]]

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
