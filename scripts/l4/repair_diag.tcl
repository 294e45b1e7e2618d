# ============================================================================
# repair_diag.tcl : what the design repair on global routes starts from
# ============================================================================
# Run from the project's root with the layout tool on the top's tree stage:
#   FLOW_SETTINGS=flow/l4/settings.tcl ... <tool> scripts/l4/repair_diag.tcl
# Routes the tree stage's database globally as the route stage does, and
# lists every net that breaks a slew, capacitance or fanout limit there: its
# driver, its loads, its half-perimeter, the length of its global route
# guides and the box of its pins. It then runs the design repair as the
# route stage does, bounded at DIAG_UTILIZATION percent of the rows when
# that is set, and lists the first DIAG_FIRST buffers that it put in, in the
# order of their names, with their place, whether that lies over a macro,
# and the net that they take. Writes DIAG_OUT.violations.txt and
# DIAG_OUT.buffers.txt and prints one summary line of each. Nothing is
# saved to the build.

source flow/common.tcl

load_stage 8_cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(DIAG_OUT)
set first [expr {[info exists ::env(DIAG_FIRST)] ? $::env(DIAG_FIRST) : 1000}]

proc microns {value} {
    format %.1f [expr {double($value) / $::dbu}]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName] [$inst getBBox]
    }
}

proc over_macro {x y} {
    foreach {name box} $::macros {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return $name
        }
    }
    return ""
}

# Driver, loads, half-perimeter, guide length and pin box of a net. The
# guide length sums the longer side of each guide, every layer counted.
proc net_facts {net} {
    set driver ""
    set loads 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set driver "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port [$bterm getName]"
        } else {
            incr loads
        }
    }
    set guides 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr guides [expr {max([$box dx], [$box dy])}]
    }
    if {![llength $xs]} {
        return "driver {$driver} loads $loads"
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    return "driver {$driver} loads $loads hpwl [microns [expr {$x1 - $x0 + $y1 - $y0}]] guides [microns $guides] pins ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1])"
}

# ----------------------------------------------------------------------------
# Violations on the global routes
# ----------------------------------------------------------------------------
set report $out.report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set nets {}
set pins 0
foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    incr pins
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "repair_diag: the violation at $name names no pin or port"
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} {
        error "repair_diag: no net at $name"
    }
    if {![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] "[$net getName]: [net_facts $net]: $line"
    }
}
set channel [open $out.violations.txt w]
foreach {name text} $nets {
    puts $channel $text
}
close $channel
puts "repair_diag: violations on global routes: $pins pins on [dict size $nets] nets"

# ----------------------------------------------------------------------------
# Design repair and its first buffers
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
if {[info exists ::env(DIAG_UTILIZATION)] && $::env(DIAG_UTILIZATION) ne ""} {
    repair_design -max_utilization $::env(DIAG_UTILIZATION)
} else {
    repair_design
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [regexp {([0-9]+)$} [$inst getName] -> number]} {
        lappend added [list $number $inst]
    }
}
set added [lsort -integer -index 0 $added]
set over 0
set on_violations 0
set channel [open $out.buffers.txt w]
foreach entry [lrange $added 0 [expr {$first - 1}]] {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    set macro [over_macro $x $y]
    if {$macro ne ""} {
        incr over
    }
    set input [$inst findITerm A]
    set net ""
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [[$input getNet] getName]
        if {[dict exists $nets $net]} {
            incr on_violations
        }
    }
    puts $channel "[$inst getName] [[$inst getMaster] getName] ([microns $x], [microns $y]) [expr {$macro eq "" ? "row" : "over $macro"}] net $net"
}
close $channel
puts "repair_diag: [llength $added] cells put in; of the first [expr {min($first, [llength $added])}], $over over a macro and $on_violations on a net that broke a limit"
