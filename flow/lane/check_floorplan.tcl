# ============================================================================
# check_floorplan.tcl : lane outline, keep-outs, pins, layers and segments
# ============================================================================
# Run from the project's root with the layout tool on a stage database:
#   FLOW_SETTINGS=flow/lane/settings.tcl STAGE=7_scan_stitch <tool> flow/lane/check_floorplan.tcl
# Prints one line a rule and exits 1 if any rule fails. The segments are
# only traced from the scan stitch on, and an earlier stage says so.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_scan_stitch"}]
load_stage $stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc rule {name passed text} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc level {layer} {
    [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] x0 y0 x1 y1

# The top crosses every lane on M6 and M7, so the lane keeps its wires,
# straps and pins on M5 and below (Malaita-RC specification, section 15.4).
set top_layer M5

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
lassign $die_size frozen_width frozen_height
set margin [expr {round($core_margin * $dbu)}]
set outline_ok [expr {[$die xMin] == 0 && [$die yMin] == 0
    && [$die xMax] == round($frozen_width * $dbu) && [$die yMax] == round($frozen_height * $dbu)
    && [$core xMin] == $margin && [$core yMin] == $margin
    && [$core xMax] == [$die xMax] - $margin && [$core yMax] == [$die yMax] - $margin}]
rule outline $outline_ok [format "die %.3f x %.3f um, core %.3f x %.3f um, frozen at %.3f x %.3f um with %.2f um margins" \
    [microns [$die dx]] [microns [$die dy]] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $frozen_width $frozen_height $core_margin]

set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
lassign $utilization_band low high
set recorded [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$recorded eq "NULL"} {
    rule utilization 0 "the floorplan recorded no synthesized cell area"
} else {
    set start [expr {([$recorded getValue] + $hold_allowance) / $core_area}]
    rule utilization [expr {$start >= $low && $start <= $high && $macros == 0}] \
        [format "start %.1f%% (cells %.0f, hold allowance %.0f um2) within %.0f%% to %.0f%%, now %.1f%%, %d macros" \
            [expr {100.0 * $start}] [$recorded getValue] $hold_allowance [expr {100.0 * $low}] [expr {100.0 * $high}] \
            [expr {100.0 * $cell_area / $core_area}] $macros]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Every cell inside the core, no cell under a blockage that bars cells, and
# no supply shape above the lane's top layer
set outside {}
set blocked {}
set hard [lmap blockage [$block getBlockages] {
    expr {![$blockage isSoft] && [$blockage getMaxDensity] == 0 ? [$blockage getBBox] : [continue]}
}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    foreach keep $hard {
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            lappend blocked [$inst getName]
        }
    }
}
set supply_layers {}
set high_supply {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            dict incr supply_layers [$layer getName]
            if {[$layer getRoutingLevel] > [level $top_layer]} {
                lappend high_supply "[$net getName] on [$layer getName]"
            }
        }
    }
}
set examples [lrange [concat $outside $blocked [lsort -unique $high_supply]] 0 4]
rule keep_outs [expr {![llength $outside] && ![llength $blocked] && ![llength $high_supply] && [dict size $supply_layers]}] \
    "[llength $outside] cells outside the core, [llength $blocked] under [llength $hard] hard blockages, supply shapes on [lsort [dict keys $supply_layers]], [llength $high_supply] above $top_layer [join $examples {, }]"

# ----------------------------------------------------------------------------
# Pin map
# ----------------------------------------------------------------------------
# The planned order of each edge is built from the groups as the pin plan
# builds it: north and south pins west to east, west pins top to bottom.
proc group_ports {pattern direction} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]
            || [string tolower [$bterm getIoType]] ne $direction} {
            continue
        }
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            set bus $name
            set bit -1
        }
        lappend found [list $bus $bit $name]
    }
    set found [lsort -dictionary -index 0 [lsort -integer -index 1 $found]]
    return [lmap entry $found { lindex $entry 2 }]
}

proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    return inside
}

set planned {}
set plan_edge {}
foreach {edge group pattern direction} $pin_groups {
    foreach name [group_ports $pattern $direction] {
        dict lappend planned $edge $name
        dict lappend plan_edge $name $edge
    }
}
set plan_layer {}
foreach {edge layer pitch anchor} $pin_edges {
    dict set plan_layer $edge $layer
}

set misplaced {}
set high {}
set placed {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    set boxes [expr {[llength $bpins] == 1 ? [[lindex $bpins 0] getBoxes] : {}}]
    if {[llength $boxes] != 1} {
        lappend misplaced "$name has [llength $bpins] pins of [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set edge [edge_of $box]
    if {[[$box getTechLayer] getRoutingLevel] > [level $top_layer]} {
        lappend high $name
    }
    if {![dict exists $plan_edge $name] || [llength [dict get $plan_edge $name]] != 1} {
        lappend misplaced "$name planned [expr {[dict exists $plan_edge $name] ? [llength [dict get $plan_edge $name]] : 0}] times"
        continue
    }
    set want [dict get $plan_edge $name]
    if {$edge ne $want || $layer ne [dict get $plan_layer $want]} {
        lappend misplaced "$name on $edge $layer"
    }
    if {[[lindex $bpins 0] getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misplaced "$name [[lindex $bpins 0] getPlacementStatus]"
    }
    set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    dict lappend placed $edge [list $name $along]
}
set planned_count [llength [concat {*}[dict values $planned]]]
rule pin_edges [expr {![llength $misplaced] && $planned_count == $signal_ports}] \
    "$signal_ports ports, $planned_count planned, each fixed on its planned edge and layer [lrange $misplaced 0 9]"

# Order, pitch, anchor and span: consecutive pins exactly one pitch apart,
# the anchor pin within half a track of the middle of its edge, and every
# pin within the core's span, clear of the die's corners
set disorder {}
set summary {}
foreach {edge layer pitch anchor} $pin_edges {
    set pins [expr {[dict exists $placed $edge] ? [dict get $placed $edge] : {}}]
    if {$edge in {north south}} {
        set pins [lsort -integer -increasing -index 1 $pins]
        set middle [expr {[$die xMax] / 2.0}]
        set span [list [$core xMin] [$core xMax]]
    } else {
        set pins [lsort -integer -decreasing -index 1 $pins]
        set middle [expr {[$die yMax] / 2.0}]
        set span [list [$core yMin] [$core yMax]]
    }
    set names [lmap pin $pins { lindex $pin 0 }]
    set want [dict get $planned $edge]
    if {$names ne $want} {
        for {set index 0} {$index < [llength $want] && [lindex $names $index] eq [lindex $want $index]} {incr index} {}
        lappend disorder "$edge: [lindex $names $index] where [lindex $want $index] is planned"
        continue
    }
    set step [expr {round($pitch * $dbu)}]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set gap [expr {abs([lindex $pins $index 1] - [lindex $pins $index-1 1])}]
        if {$gap != $step} {
            lappend disorder [format "%s: %s %.3f um after %s" $edge [lindex $names $index] [microns $gap] [lindex $names $index-1]]
        }
    }
    set count [llength $pins]
    switch $anchor {
        first  { set index 0 }
        middle { set index [expr {($count - 1) / 2}] }
        last   { set index [expr {$count - 1}] }
        default { set index -1 }
    }
    set track [[$tech findLayer $layer] getPitch]
    if {$index < 0 || abs([lindex $pins $index 1] - $middle) > $track / 2.0} {
        lappend disorder [format "%s: anchor %s at %.3f um, middle %.3f um" $edge $anchor \
            [microns [lindex $pins [expr {max($index, 0)}] 1]] [microns $middle]]
    }
    set positions [lmap pin $pins { lindex $pin 1 }]
    if {$count && ([tcl::mathfunc::min {*}$positions] < [lindex $span 0] || [tcl::mathfunc::max {*}$positions] > [lindex $span 1])} {
        lappend disorder "$edge: pins beyond the core's span"
    }
    lappend summary [format "%s %d at %.3f um on %s" $edge $count $pitch $layer]
}
rule pin_order [expr {![llength $disorder]}] "[join $summary {, }] in the planned order [lrange $disorder 0 4]"

set layers_ok [expr {![llength $high]}]
foreach range [list $signal_layers $clock_layers] {
    if {[level [lindex [split $range -] 1]] > [level $top_layer]} {
        set layers_ok 0
    }
}
rule routing_layers $layers_ok "signals $signal_layers, clocks $clock_layers, pins at most $top_layer [lrange $high 0 9]"

# ----------------------------------------------------------------------------
# Scan segments
# ----------------------------------------------------------------------------
# Each segment is traced from its scan input port through buffers and scan
# flops to its scan output port. The top plans each segment's length into
# its chains, so the lengths must be the top's.
set plan [interp create]
$plan eval [list source flow/l4/settings.tcl]
set top_lengths [$plan eval {set lane_segment_lengths}]
interp delete $plan

proc scan_successors {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [concat $found [scan_successors [$output getNet]]]
                }
            }
        }
    }
    return $found
}

set lengths {}
set faults {}
set on_segments 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [$block findBTerm "$scan_in_port\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "segment $index has no scan input"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend faults "segment $index forks or ends after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "$scan_out_port\[$index\]"} {
                lappend faults "segment $index ends at $object"
            }
            break
        }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
    incr on_segments $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$on_segments != $scan_flops} {
    lappend faults "$on_segments of $scan_flops scan flops on the segments"
}
if {$lengths ne $top_lengths} {
    lappend faults "the top plans segments of $top_lengths flops"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
set text "[llength $lengths] segments of $lengths flops [join [lrange $faults 0 4] {; }]"
set stitched [expr {![regexp {^(\d+)_} $stage -> number] || $number >= 7}]
if {$stitched} {
    rule scan_chains [expr {[llength $lengths] == $scan_chains && $spread <= 1 && ![llength $faults]}] $text
} else {
    puts [format "%-4s %-22s %s" -- scan_chains "not checked on $stage, before the scan stitch"]
}

# Every clock gate opens on the lane's scan enable during shift
proc test_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set source [$net getFirstOutput]
        if {$source eq "NULL" || [[$source getInst] findITerm A] eq "NULL"} {
            return ""
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}
}

set gates 0
set unforced 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
        if {[test_source [$inst findITerm SE]] ne $scan_enable} {
            incr unforced
        }
    }
}
rule clock_gates [expr {$gates > 0 && $unforced == 0}] "$gates clock gates, $unforced whose test enable is not $scan_enable"

if {$failures} {
    puts "check_floorplan: FAIL, $failures rules broken on $stage"
} else {
    puts "check_floorplan: PASS on $stage[expr {$stitched ? "" : ", scan segments not checked"}]"
}
puts "complete, verdicts: 1"
if {$failures} {
    exit 1
}
