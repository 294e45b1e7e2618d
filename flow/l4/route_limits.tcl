# ============================================================================
# route_limits.tcl : nets over a limit on the first global route
# ============================================================================
# Every net over a slew, capacitance or fanout limit, with the macros that
# its guides cross. A guide crosses a macro when its middle lies inside the
# macro less macro_halo, where no repair buffer can stand. Clock nets are
# left out, since the tree's own repair and the routed ECO size them. The
# floorplan check reads the report.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round($macro_halo * $dbu)}]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [$inst getName] [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
}
set violators $build_dir/reports/first_route_violators.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $violators
set channel [open $violators]
set limit_nets {}
foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "route: the limit report names $name, which is no pin or port"
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} {
        error "route: no net at $name"
    }
    if {[$net getSigType] ne "CLOCK"} {
        dict set limit_nets [$net getName] $net
    }
}
close $channel
set crossing 0
set report [open $build_dir/reports/first_route_limits.txt w]
dict for {name net} $limit_nets {
    set crossed {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set x [$box xCenter]
        set y [$box yCenter]
        foreach {macro keep} $blocks {
            lassign $keep kx0 ky0 kx1 ky1
            if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1 && $macro ni $crossed} {
                lappend crossed $macro
            }
        }
    }
    if {[llength $crossed]} {
        incr crossing
    }
    puts $report [format "net %s crosses %s" $name [expr {[llength $crossed] ? [join $crossed ,] : "no macro"}]]
}
puts $report [format "first_route_limits: %d nets over a limit, %d crossing a macro" [dict size $limit_nets] $crossing]
close $report
puts [format "route: %d nets over a limit on the first global route, %d crossing a macro" [dict size $limit_nets] $crossing]
