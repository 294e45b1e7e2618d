# ============================================================================
# eco.tcl : rounds of repair on the routed four-lane top
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

# Round n repairs the layout of round n - 1 on its extracted wires, the
# first that of the route stage
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set previous [expr {$round == 1 ? "10_route" : "10_[expr {$round - 1}]_eco"}]
set previous_spef [expr {$round == 1 ? "route.spef" : $round == 2 ? "eco.spef" : "eco_[expr {$round - 1}].spef"}]
set this_stage "10_${round}_eco"
set this_spef [expr {$round == 1 ? "eco.spef" : "eco_$round.spef"}]

load_stage $previous

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The stage before extracted its wires after saving, since extraction drops
# the router's patches from the database in memory.
read_spef $build_dir/$previous_spef
set before [dict create \
    setup_slow [corner_worst_slack -max slow] \
    hold_fast  [corner_worst_slack -min fast] \
    hold_slow  [corner_worst_slack -min slow]]

# ----------------------------------------------------------------------------
# Layout as routed
# ----------------------------------------------------------------------------
# Each cell's master, place and status, and each net's pins, so that the
# repair's changes can be counted and only their nets routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

remove_fillers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins {}
foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both modes are loaded, so setup is repaired at the slow corner in func
# and shift alike. Hold is repaired at both corners, because a scan input
# into a lane can fall short at the slow one alone, where the lane's own
# tree is slower than the top's.
global_route -start_incremental

# The placement estimate can read a tree net well under the routed slew,
# so a clock buffer whose routed net passes eco_clock_slew_target at SS
# takes the next size up here, ahead of the repairs that follow its new
# arrivals.
set clock_resized 0
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
    set slew [tcl::mathfunc::max 0.0 {*}[lmap iterm [[$output getNet] getITerms] {
        get_property [sta::db_to_sta_pin $iterm] slew_max }]]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1 && $slew > $eco_clock_slew_target} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
        incr clock_resized
    }
}
puts "eco: $clock_resized clock buffers raised a size"

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# The tree stage balances on placement estimates. Routed, a lane feed
# register hung on an upper net comes about 10 ps earlier than estimated,
# and the leaves behind the banks' and crossbar's clock gates, whose weak
# buffers drive up to 19 registers, later. Every round therefore balances
# the top's clock pins on the extracted wires. A flop that comes before
# eco_clock_window takes a delay cell ahead of its clock pin, as long as
# its launches keep eco_setup_margin. While the latest pin lies past the
# window, a move raises its leaf buffer, that buffer with the others on its
# input net, the cell above it, or that cell with every cell it drives, a
# size up its ladder. A move that leaves the latest pin no earlier is
# undone.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] ne $::lane_master} {
            lappend sinks [list [get_property $pin arrival_max_rise] $iterm]
        }
    }
    lsort -real -index 0 $sinks
}

proc next_size {master} {
    set step [lsearch -exact $::clock_sizes $master]
    if {$step >= 0} {
        return [lindex $::clock_sizes [expr {$step + 1}]]
    }
    if {[regexp {^(ICG[^_]*)(_ASAP7_75t_[A-Z]+)$} $master -> base flavor]} {
        set step [lsearch -exact $::eco_gate_sizes $base]
        if {$step >= 0 && $step < [llength $::eco_gate_sizes] - 1} {
            return [lindex $::eco_gate_sizes [expr {$step + 1}]]$flavor
        }
    }
    return ""
}

proc launch_slack {iterm} {
    set worst 1e9
    foreach path_end [find_timing_paths -from [get_cells -of_objects [sta::db_to_sta_pin $iterm]] \
                          -path_delay max -group_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

set db [ord::get_db]
set sinks [clock_sinks]
lassign $eco_clock_window window_start window_end
puts [format "eco: top clock pins at SS from %.1f to %.1f ps, window %.1f to %.1f ps" \
    [lindex $sinks 0 0] [lindex $sinks end 0] $window_start $window_end]

# Early flops
set delayed 0
foreach sink $sinks {
    lassign $sink arrival iterm
    set flop [$iterm getInst]
    if {$arrival >= $window_start} {
        break
    }
    if {[[$flop getMaster] isBlock]} {
        continue
    }
    set launch_before [launch_slack $iterm]
    set net [$iterm getNet]
    set delay [odb::dbInst_create $block [$db findMaster $eco_clock_delay_cell] "clock_delay_${round}_$delayed"]
    $delay setLocation {*}[$flop getLocation]
    $delay setPlacementStatus PLACED
    set delayed_net [odb::dbNet_create $block "clock_delay_${round}_${delayed}_net"]
    $delayed_net setSigType CLOCK
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed_net
    $iterm connect $delayed_net
    global_connect
    set launch_after [launch_slack $iterm]
    set moved [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {$launch_after < $eco_setup_margin} {
        $iterm disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed_net
        $iterm connect $net
        puts [format "eco: %s at %.1f ps keeps its clock, a delay would leave %.1f ps of setup" \
            [$flop getName] $arrival $launch_after]
        continue
    }
    set_dont_touch [get_cells -of_objects [sta::db_to_sta_pin [$delay findITerm Y]]]
    puts [format "eco: %s delayed from %.1f to %.1f ps by %s, setup from it %.1f to %.1f ps" \
        [$flop getName] $arrival $moved $eco_clock_delay_cell $launch_before $launch_after]
    incr delayed
}

# Late leaves
set tried {}
set raised 0
while {[lindex [set sinks [clock_sinks]] end 0] > $window_end} {
    lassign [lindex $sinks end] latest iterm
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set input [$leaf findITerm A]
    set parent ""
    set siblings {}
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
        set parent [[[$input getNet] getFirstOutput] getInst]
        foreach load [[$input getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] findITerm Y] ne "NULL"} {
                lappend siblings [$load getInst]
            }
        }
    }
    set accepted 0
    foreach move [list [list $leaf] $siblings [list $parent] [concat [list $parent] $siblings]] {
        set move [lmap inst $move { expr {$inst ne "" && ![$inst isDoNotTouch]
            && [next_size [[$inst getMaster] getName]] ne "" ? $inst : [continue]} }]
        set key [lsort [lmap inst $move { $inst getName }]]
        if {![llength $move] || $key in $tried} {
            continue
        }
        lappend tried $key
        set old [lmap inst $move { [$inst getMaster] getName }]
        foreach inst $move {
            $inst swapMaster [$db findMaster [next_size [[$inst getMaster] getName]]]
        }
        set now [lindex [clock_sinks] end 0]
        if {$now < $latest - 0.05} {
            puts [format "eco: %s raised a size, latest clock pin %.1f -> %.1f ps" [join $key {, }] $latest $now]
            incr raised [llength $move]
            set accepted 1
            break
        }
        foreach inst $move master $old {
            $inst swapMaster [$db findMaster $master]
        }
    }
    if {!$accepted} {
        puts [format "eco: latest clock pin %s at %.1f ps, no raise brings it earlier" \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $latest]
        break
    }
}
set sinks [clock_sinks]
puts [format "eco: %d flops delayed and %d clock cells raised, top clock pins at SS from %.1f to %.1f ps" \
    $delayed $raised [lindex $sinks 0 0] [lindex $sinks end 0]]

repair_design
repair_setup $eco_setup_margin {*}$repair_args
set hold_left [repair_hold $eco_hold_margin $eco_setup_margin -hold_scenes [concat [corner_scenes fast] [corner_scenes slow]]]
repair_design

# Cells that the repair left alone are locked, so that legalization moves
# only new and resized ones.
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set removed [llength [lmap name [dict keys $cells] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]]

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each new cell is put on the free sites nearest the pins that it drives
# before legalization. Legalization alone, among the locked cells, moved
# delay cells up to 9 um from their pins, and their outputs are weak.
proc row_sites {block skip} {
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set left [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 0 }]]
    set right [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
    set columns [expr {($right - $left) / $site_width}]

    # Sites of the rows, then cells and hard blockages over them
    set lines {}
    set orients {}
    foreach row $rows {
        lassign [$row getOrigin] x y
        if {($x - $left) % $site_width} {
            error "row [$row getName] is off the site grid"
        }
        if {![dict exists $lines $y]} {
            dict set lines $y [string repeat 1 $columns]
        }
        set first [expr {($x - $left) / $site_width}]
        dict set lines $y [string replace [dict get $lines $y] $first [expr {$first + [$row getSiteCount] - 1}] \
                               [string repeat 0 [$row getSiteCount]]]
        dict set orients $y [$row getOrient]
    }
    set ::row_sites [dict create left $left width $site_width height $row_height columns $columns \
                         lines $lines orients $orients ys [lsort -integer [dict keys $lines]]]
    foreach inst [$block getInsts] {
        if {[dict exists $skip [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        row_sites_take [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            row_sites_take [$blockage getBBox]
        }
    }
}

proc row_sites_take {box} {
    set left [dict get $::row_sites left]
    set width [dict get $::row_sites width]
    set first [expr {max(0, ([$box xMin] - $left) / $width)}]
    set last [expr {min([dict get $::row_sites columns], ([$box xMax] - $left + $width - 1) / $width) - 1}]
    if {$last < $first} {
        return
    }
    foreach y [dict get $::row_sites ys] {
        if {$y + [dict get $::row_sites height] > [$box yMin] && $y < [$box yMax]} {
            dict set ::row_sites lines $y [string replace [dict get $::row_sites lines $y] $first $last \
                                             [string repeat 1 [expr {$last - $first + 1}]]]
        }
    }
}

# Free place nearest a point for a cell of this many sites, as {x y orient
# distance}, with the point at the cell's centre and distances in dbu
proc row_sites_nearest {x y sites} {
    set left [dict get $::row_sites left]
    set width [dict get $::row_sites width]
    set height [dict get $::row_sites height]
    set ys [dict get $::row_sites ys]
    set column [expr {int(round(($x - $left) / double($width) - $sites / 2.0))}]
    set pattern [string repeat 0 $sites]
    set best {}
    set rows [lsort -real -index 1 [lmap row $ys { list $row [expr {abs($row + $height / 2.0 - $y)}] }]]
    foreach candidate $rows {
        lassign $candidate row dy
        if {[llength $best] && $dy >= [lindex $best 3]} {
            break
        }
        set line [dict get $::row_sites lines $row]
        foreach start [list [string first $pattern $line [expr {max(0, $column)}]] \
                            [string last $pattern $line [expr {max(0, $column + $sites - 1)}]]] {
            if {$start < 0} {
                continue
            }
            set distance [expr {abs($start - $column) * $width + $dy}]
            if {![llength $best] || $distance < [lindex $best 3]} {
                set best [list [expr {$left + $start * $width}] $row [dict get $::row_sites orients $row] $distance]
            }
        }
    }
    return $best
}

proc driven_pins {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $inst && [$load isInputSignal]} {
                lappend places [list [$load getInst] $load]
            }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            lappend places [list {} $bterm]
        }
    }
    return $places
}

proc pin_place {pin} {
    if {[catch {$pin getBBox} box]} {
        lassign [$pin getAvgXY] found x y
        return [list $x $y]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_cells {}
foreach name $added {
    dict set new_cells $name 1
}
row_sites $block $new_cells
set site_width [dict get $row_sites width]

# A cell goes after the new cells that it drives, so a chain is laid from
# its endpoint back to its net
set waiting $new_cells
while {[dict size $waiting]} {
    set placed 0
    foreach name [dict keys $waiting] {
        set inst [$block findInst $name]
        set loads [driven_pins $inst]
        set pending 0
        foreach load $loads {
            if {[lindex $load 0] ne "" && [dict exists $waiting [[lindex $load 0] getName]]} {
                set pending 1
            }
        }
        if {$pending} {
            continue
        }
        set points [lmap load $loads { pin_place [lindex $load 1] }]
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        } else {
            lassign [$inst getLocation] x y
        }
        set sites [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
        set spot [row_sites_nearest $x $y $sites]
        if {[llength $spot]} {
            lassign $spot spot_x spot_y orient
            $inst setOrient $orient
            $inst setLocation $spot_x $spot_y
            $inst setPlacementStatus PLACED
            row_sites_take [$inst getBBox]
        }
        dict unset waiting $name
        incr placed
    }
    if {!$placed} {
        error "eco: new cells drive one another in a loop: [join [dict keys $waiting] {, }]"
    }
}

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set moved 0
foreach name $resized {
    if {[[$block findInst $name] getLocation] ne [lindex [dict get $cells $name] 1]} {
        incr moved
    }
}

# Distance of each new cell's output from the pins that it drives, in um
set dbu [$block getDbUnitsPerMicron]
set reach {}
foreach name $added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [pin_place $iterm] x y
        }
    }
    foreach load [driven_pins $inst] {
        lassign [pin_place [lindex $load 1]] load_x load_y
        lappend reach [expr {double(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
    }
}
if {[llength $reach]} {
    puts [format "eco: new cells drive %d pins at %.2f um on average and %.2f um at most" \
        [llength $reach] [expr {[tcl::mathop::+ {*}$reach] / [llength $reach]}] [tcl::mathfunc::max {*}$reach]]
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# A net whose pins changed, or whose cells moved or were resized, loses its
# wires and is routed again. The other nets keep theirs.
set touched {}
foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_report $build_dir/reports/eco_${round}_drc.rpt
if {[dict size $touched]} {
    lassign [split $signal_layers -] bottom top
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -droute_end_iter      $route_passes \
        -output_drc           $drc_report \
        -verbose 1
} else {
    file delete $drc_report
}

# ----------------------------------------------------------------------------
# Outcome
# ----------------------------------------------------------------------------
save_stage $this_stage
if {[dict size $touched]} {
    stage_parasitics $build_dir/$this_spef
} else {
    file copy -force $build_dir/$previous_spef $build_dir/$this_spef
}
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts [format "eco: %d cells added, %d removed, %d resized (%d of them moved), %d nets routed again, %d router violations, %d hold endpoints left" \
    [llength $added] $removed [llength $resized] $moved [dict size $touched] $violations $hold_left]
puts [format "eco: setup at slow %.1f -> %.1f ps, hold at fast %.1f -> %.1f ps, hold at slow %.1f -> %.1f ps" \
    [dict get $before setup_slow] [corner_worst_slack -max slow] \
    [dict get $before hold_fast] [corner_worst_slack -min fast] \
    [dict get $before hold_slow] [corner_worst_slack -min slow]]
report_stage $this_stage added [llength $added] resized [llength $resized] rerouted [dict size $touched] \
    router_violations $violations
