# ============================================================================
# place.tcl : four-lane top placement, lane feeds centred
# ============================================================================
# The pins stand where the pin plan put them, so placement follows them.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] free_point.tcl]

load_stage 5_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# The strip's blockage holds only during global placement. Left in place,
# it would fail the legality check on the taps and end cells under it.
set strip [create_blockage -region $strip_box -max_density $strip_density]
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $strip

# ----------------------------------------------------------------------------
# Lane feeds
# ----------------------------------------------------------------------------
# A register that feeds the same pin of every lane has a small budget to
# pins in both lane channels. The placer leaves it among its other loads,
# so it moves, with the inverters and buffers between it and the lanes, to
# the free point nearest the middle of the same pin on every lane. That
# point lies between the record buffers, where it missed by 17 ps at
# sign-off against 200 ps outside the lane. One below the lanes, in the
# crossbar's region, did worse.
set block [ord::get_db_block]
proc lane_loads {net depth} {
    set loads {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $::lane_master} {
            lappend loads $iterm
        } elseif {$depth > 0 && [regexp {^(BUF|INV)} [$master getName]] && [$inst findITerm Y] ne "NULL"
                  && [[$inst findITerm Y] getNet] ne "NULL"} {
            lassign [lane_loads [[$inst findITerm Y] getNet] [expr {$depth - 1}]] more more_cells
            if {[llength $more]} {
                lappend loads {*}$more
                lappend cells $inst {*}$more_cells
            }
        }
    }
    list $loads $cells
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $lane_feed_registers {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        lassign [lane_loads [$output getNet] 8] loads cells
        if {![llength $loads]} {
            continue
        }
        # The same pins of every lane, also of those that the trace through
        # repeaters did not reach
        set pins {}
        foreach load $loads {
            dict set pins [[$load getMTerm] getName] 1
        }
        set x 0
        set y 0
        set count 0
        foreach lane [$block getInsts] {
            if {[[$lane getMaster] getName] ne $lane_master} {
                continue
            }
            foreach pin [dict keys $pins] {
                set box [[$lane findITerm $pin] getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        set point [free_point [expr {$x / $count}] [expr {$y / $count}]]
        foreach cell [concat [list $inst] $cells] {
            $cell setLocation {*}$point
        }
        puts [format "place: %s and %d cells to (%.1f, %.1f) um, nearest the middle of the lanes' %s pins" $name \
            [llength $cells] [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}] [join [dict keys $pins] {, }]]
        incr moved
    }
}
puts "place: $moved lane feed registers moved"

# Long nets are buffered and the paths repaired before the timing is read.
# Unbuffered, one net of a weak scan flop gave 275 ps of slew and 157 ps
# of clock-to-output, and the slew repair alone left the crossbar's read
# paths behind chains of its smallest buffers.
estimate_parasitics -placement
repair_design
repair_setup $setup_margin {*}$repair_args

save_stage 6_place
report_stage 6_place
