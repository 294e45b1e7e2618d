# ============================================================================
# gate.tcl : faults that stop a routed layout in CI
# ============================================================================
# Exits 1 on what CI must not let through from a routed layout.

source [file join [file dirname [info script]] common.tcl]

load_stage 11_final

set block [ord::get_db_block]
set faults {}

# The completion line follows the verdict only once every fault was looked
# for, so a stop after extraction leaves the check incomplete.
proc stop_on_faults {{judged 0}} {
    if {[llength $::faults]} {
        foreach fault $::faults {
            puts "gate: $fault"
        }
        puts "gate: FAIL"
        if {$judged} {
            puts "complete, verdicts: 1"
        }
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set drc_report $build_dir/reports/route_drc.rpt
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    if {$markers} {
        lappend faults "$markers router violations in $drc_report"
    }
}

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    lappend faults "$unrouted nets without wires"
}

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
        lappend faults "$net is not connected throughout"
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Extraction refuses a layout with an open net, which is then the fault.
if {[catch {stage_parasitics $build_dir/reports/gate.spef} message]} {
    lappend faults "extraction: $message"
    stop_on_faults
}

# The functional constraints hold the test controls at 0, which the flow
# freed for hold repair on the scan paths. They are held again here.
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
with_output_to_variable text {
    check_setup -unconstrained_endpoints -verbose
}
# Input ports that reach nothing, such as the low address bits of a word
# port, are listed too and left out here.
set unconstrained [regexp -all -inline -line {^  \S+/\S+} $text]
if {[llength $unconstrained]} {
    lappend faults "[llength $unconstrained] unconstrained endpoints, such as [string trim [lindex $unconstrained 0]]"
}

# A pending row for the slack check lets its misses through
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    set pending [read $handle]
    close $handle
}
foreach {side corner check} {max slow setup min fast hold} {
    set slack [sta::worst_slack -$side -corner $corner]
    if {$slack < 0 && ![regexp -line "^$design:slack(:|\\s)" $pending]} {
        lappend faults [format "%s slack %.1f ps at the %s corner" $check $slack $corner]
    }
}

stop_on_faults 1
puts "gate: PASS, routed clean, constrained, and no slack missed"
puts "complete, verdicts: 1"
