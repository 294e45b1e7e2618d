# ============================================================================
# lane_floorplan_spoil.tcl : placed lane with three floorplan faults
# ============================================================================
# Reads the lane's scan-stitch database and writes a copy to SPOILT_DB with
# rst_n moved to the north edge, one cell in the die's corner outside the
# core, and segment 2's first flop fed from scan_in[3].

source flow/common.tcl

load_stage 7_scan_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Pin off its edge
place_pin -pin_name rst_n -layer M5 -location [list [expr {[$die xMax] / 4.0 / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -force_to_die_boundary

# Cell outside the core
foreach inst [$block getInsts] {
    if {[string match INVx* [[$inst getMaster] getName]] && [$inst isPlaced]} {
        $inst setLocation 0 0
        puts "spoil: [$inst getName] moved to the die's corner"
        break
    }
}

# Two segments joined at one scan input
set moved 0
foreach iterm [[[$block findBTerm "scan_in\[2\]"] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                foreach load [[$output getNet] getITerms] {
                    if {[[$load getMTerm] getName] eq "SI" && !$moved} {
                        $load disconnect
                        $load connect [[$block findBTerm "scan_in\[3\]"] getNet]
                        puts "spoil: [[$load getInst] getName]/SI now on scan_in\[3\]"
                        incr moved
                    }
                }
            }
        }
    }
}
if {!$moved} {
    error "spoil: no scan flop found behind scan_in\[2\]"
}

write_db $::env(SPOILT_DB)
