# ============================================================================
# free_point.tcl : nearest free place for a cell of the four-lane top
# ============================================================================

# Nearest point to (x, y), in dbu, that lies in the core and clear of every
# macro's halo and every placement blockage, so that legalization leaves a
# buffer put there near where it was evaluated. Of two as near, the one to
# the south wins, where the tree's upper levels run.
proc free_point {x y} {
    set block [ord::get_db_block]
    if {![info exists ::keep_out_boxes]} {
        set halo [expr {round(($::macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
        set ::keep_out_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::keep_out_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            lappend ::keep_out_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set core [$block getCoreArea]
    set step [expr {[$block getDbUnitsPerMicron]}]
    for {set radius 0} {$radius <= 60} {incr radius} {
        foreach {dx dy} {0 0 1 0 -1 0 0 -1 0 1 1 -1 -1 -1 1 1 -1 1} {
            set px [expr {$x + $dx * $radius * $step}]
            set py [expr {$y + $dy * $radius * $step}]
            if {$px < [$core xMin] + $step || $px > [$core xMax] - 2 * $step
                || $py < [$core yMin] + $step || $py > [$core yMax] - $step} {
                continue
            }
            set free 1
            foreach box $::keep_out_boxes {
                lassign $box x0 y0 x1 y1
                if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return [list $px $py]
            }
            if {$radius == 0} {
                break
            }
        }
    }
    list $x $y
}

