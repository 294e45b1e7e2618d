# ============================================================================
# check_floorplan.tcl : four-lane top outline, lanes, pins and chains
# ============================================================================
# Run from the project's root with the layout tool on a stage database:
#   FLOW_SETTINGS=flow/l4/settings.tcl STAGE=7_scan_stitch <tool> flow/l4/check_floorplan.tcl
# Prints one line a rule and exits 1 if any rule fails. The scan chains are
# only traced from the scan stitch on, and an earlier stage says so.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_scan_stitch"}]
load_stage $stage

set block [ord::get_db_block]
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

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box x0 y0 x1 y1

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
lassign $die_size frozen_width frozen_height
set margin [expr {round($core_margin * $dbu)}]
set outline_ok [expr {[$die xMin] == 0 && [$die yMin] == 0
    && [$die xMax] == round($frozen_width * $dbu) && [$die yMax] == round($frozen_height * $dbu)
    && [$core xMin] == $margin && [$core yMin] == $margin
    && [$core xMax] == [$die xMax] - $margin && [$core yMax] == [$die yMax] - $margin}]
rule outline $outline_ok [format "die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, frozen at %.3f x %.3f um with %.2f um margins" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    $frozen_width $frozen_height $core_margin]

# The starting utilization counts the synthesized cells, as the floorplan
# recorded them from the netlist, the hold buffer allowance and the macros.
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
lassign $utilization_band low high
set recorded [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$recorded eq "NULL"} {
    rule utilization 0 "the floorplan recorded no synthesized cell area"
} else {
    set start [expr {([$recorded getValue] + $hold_allowance + $macro_area) / $core_area}]
    rule utilization [expr {$start >= $low && $start <= $high}] \
        [format "start %.1f%% (cells %.0f, hold allowance %.0f, macros %.0f um2) within %.0f%% to %.0f%%, now %.1f%% with scan, taps and buffers" \
            [expr {100.0 * $start}] [$recorded getValue] $hold_allowance $macro_area \
            [expr {100.0 * $low}] [expr {100.0 * $high}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set wrong {}
set loose {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
    foreach gap [list [expr {[microns [$box xMin]] - $x0}] [expr {$x1 - [microns [$box xMax]]}] \
                      [expr {[microns [$box yMin]] - $y0}] [expr {$y1 - [microns [$box yMax]]}]] {
        if {$gap > 0.05 && $gap < $edge_gap - 0.01} {
            lappend loose [format "%s %.2f um" [$inst getName] $gap]
        }
    }
}
rule orientation [expr {![llength $wrong]}] "[llength $macros] macros in R0 or MY [join $wrong {, }]"
rule edge_gaps [expr {![llength $loose]}] "flush with the core edge or ${edge_gap} um from it [join $loose {, }]"

# Facing banks: the nearest macro east of a mirrored bank, level with it, is
# a bank in R0, across a channel of at least pair_channel
set narrow {}
set pairs 0
foreach left $macros {
    if {[[$left getMaster] getName] ne $bank_master || [$left getOrient] ne "MY"} {
        continue
    }
    set box [$left getBBox]
    set partner ""
    set channel 1e9
    foreach right $macros {
        set other [$right getBBox]
        if {$right ne $left && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] >= [$box xMax]} {
            set gap [microns [expr {[$other xMin] - [$box xMax]}]]
            if {$gap < $channel} {
                set channel $gap
                set partner $right
            }
        }
    }
    if {$partner ne "" && [[$partner getMaster] getName] eq $bank_master && [$partner getOrient] eq "R0"
        && $channel >= $pair_channel} {
        incr pairs
    } else {
        lappend narrow [format "%s faces %s at %.2f um" [$left getName] \
            [expr {$partner eq "" ? "nothing" : [$partner getName]}] $channel]
    }
}
# Lanes at their planned places. The database escapes the brackets of an
# instance's name, and the settings name it plainly.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set misplaced_lanes {}
set lane_count 0
foreach {name x y orient} $lane_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend misplaced_lanes "$name missing"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu) || [$inst getOrient] ne $orient
        || [[$inst getMaster] getName] ne $lane_master} {
        lappend misplaced_lanes [format "%s at %.3f %.3f %s" $name [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
    }
    incr lane_count
}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $lane_master && [lsearch -exact $lane_places [plain_name $inst]] < 0} {
        lappend misplaced_lanes "[$inst getName] unplanned"
    }
}
rule lane_places [expr {![llength $misplaced_lanes]}] "$lane_count lanes at their planned places [join $misplaced_lanes {, }]"

rule bank_pairs [expr {$pairs == 8 && ![llength $narrow]}] "$pairs facing pairs, channels at least ${pair_channel} um [join $narrow {, }]"

# Keep-outs: no standard cell within the halo of a macro
set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
rule keep_outs [expr {$intruders == 0}] "$intruders cells within ${macro_halo} um of a macro"

# 64x256 macros at their planned places, at full height under the north
# edge, each with its pins toward at least edge_gap of the core
set records {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $record_master && [string match $record_pattern [$inst getName]]} {
        lappend records [list [$inst getName] $inst]
    }
}
set records [lmap entry [lsort -dictionary -index 0 $records] { lindex $entry 1 }]
set summaries [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $record_master && [string match $summary_pattern [$inst getName]] ? $inst : [continue]}
}]
set rams [dict create summary [lindex $summaries 0] record_0 [lindex $records 0] record_1 [lindex $records 1]]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set ram_misplaced {}
if {[llength $records] != 2 || [llength $summaries] != 1} {
    lappend ram_misplaced "[llength $records] record buffers and [llength $summaries] summary stores"
}
foreach {role x orient} $ram_places {
    set inst [dict get $rams $role]
    if {$inst eq ""} {
        continue
    }
    set box [$inst getBBox]
    set top [expr {([$core yMax] - [$box dy]) / $m4_pitch * $m4_pitch}]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != $top || [$inst getOrient] ne $orient} {
        lappend ram_misplaced [format "%s at %.3f %.3f %s" $role [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
        continue
    }
    # Pins lie on the west edge in R0 and on the east edge in MY
    set facing [expr {$orient eq "R0" ? [microns [$box xMin]] - $x0 : $x1 - [microns [$box xMax]]}]
    foreach other $macros {
        set near [$other getBBox]
        if {$other eq $inst || [$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]} {
            continue
        }
        if {$orient eq "R0" && [$near xMax] <= [$box xMin]} {
            set facing [expr {min($facing, [microns [expr {[$box xMin] - [$near xMax]}]])}]
        } elseif {$orient eq "MY" && [$near xMin] >= [$box xMax]} {
            set facing [expr {min($facing, [microns [expr {[$near xMin] - [$box xMax]}]])}]
        }
    }
    if {$facing < $edge_gap - 0.01} {
        lappend ram_misplaced [format "%s pins face %.2f um" $role $facing]
    }
}
rule ram_places [expr {![llength $ram_misplaced]}] \
    "[dict size $rams] 64x256 macros at their planned places, pins toward at least ${edge_gap} um [join $ram_misplaced {, }]"

# The sequencer's registers in one connected region of rows, all but
# unit_stray of them. The rows are cut into bins of one um by 4 rows, and a
# bin belongs to a region when a row covers its middle outside every
# placement blockage. Bins that share an edge are connected.
set bin_width [expr {round(1.0 * $dbu)}]
set bin_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set columns [expr {([$core xMax] - [$core xMin]) / $bin_width + 1}]
set lines [expr {([$core yMax] - [$core yMin]) / $bin_height + 1}]
set closed_boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
array unset free
foreach row [$block getRows] {
    set box [$row getBBox]
    set line0 [expr {max(0, int(ceil(([$box yMin] - [$core yMin] - $bin_height / 2.0) / $bin_height)))}]
    set line1 [expr {int(floor(([$box yMax] - [$core yMin] - $bin_height / 2.0) / $bin_height))}]
    set column0 [expr {max(0, int(ceil(([$box xMin] - [$core xMin] - $bin_width / 2.0) / $bin_width)))}]
    set column1 [expr {int(floor(([$box xMax] - [$core xMin] - $bin_width / 2.0) / $bin_width))}]
    for {set line $line0} {$line <= $line1} {incr line} {
        set y [expr {[$core yMin] + $line * $bin_height + $bin_height / 2}]
        for {set column $column0} {$column <= $column1} {incr column} {
            set x [expr {[$core xMin] + $column * $bin_width + $bin_width / 2}]
            set open 1
            foreach closed $closed_boxes {
                if {$x > [$closed xMin] && $x < [$closed xMax] && $y > [$closed yMin] && $y < [$closed yMax]} {
                    set open 0
                    break
                }
            }
            if {$open} {
                set free($column,$line) -1
            }
        }
    }
}
set region_count 0
foreach bin [array names free] {
    if {$free($bin) >= 0} {
        continue
    }
    set free($bin) $region_count
    set queue [list $bin]
    while {[llength $queue]} {
        lassign [split [lindex $queue end] ,] column line
        set queue [lrange $queue 0 end-1]
        foreach {dc dl} {1 0 -1 0 0 1 0 -1} {
            set next "[expr {$column + $dc}],[expr {$line + $dl}]"
            if {[info exists free($next)] && $free($next) < 0} {
                set free($next) $region_count
                lappend queue $next
            }
        }
    }
    incr region_count
}
proc region_of {inst} {
    set box [$inst getBBox]
    set column [expr {int(([$box xCenter] - [$::core xMin]) / $::bin_width)}]
    set line [expr {int(([$box yCenter] - [$::core yMin]) / $::bin_height)}]
    foreach {dc dl} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 -1 1 -1 -1 1} {
        set bin "[expr {$column + $dc}],[expr {$line + $dl}]"
        if {[info exists ::free($bin)]} {
            return $::free($bin)
        }
    }
    return none
}
set sequencer_regions {}
foreach inst [$block getInsts] {
    if {[string match "u_sequencer.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict incr sequencer_regions [region_of $inst]
    }
}
set held [lsort -integer -decreasing [dict values $sequencer_regions]]
set registers [tcl::mathop::+ 0 {*}$held]
set largest [expr {[llength $held] ? [lindex $held 0] : 0}]
set stray [expr {$registers - $largest}]
set counts [lsort -integer -decreasing -stride 2 -index 1 $sequencer_regions]
rule sequencer_region [expr {$registers > 0 && $stray <= $unit_stray * $registers && ![dict exists $sequencer_regions none]}] \
    [format "%d of %d registers of u_sequencer in one region of rows, %d outside it against at most %.0f%% (%d of %d regions: %s)" \
        $largest $registers $stray [expr {100 * $unit_stray}] [dict size $sequencer_regions] $region_count \
        [join [lmap {region count} $counts { format "%s in %s" $count $region }] {, }]]

# Nets over a limit on the first global route that cross a macro, where
# repair cannot buffer them, from the route stage's report
set limits_report $build_dir/reports/first_route_limits.txt
if {![file exists $limits_report]} {
    rule limit_crossings 0 "no report of the first global route in $limits_report"
} else {
    set channel [open $limits_report]
    set text [read $channel]
    close $channel
    if {![regexp -line {^first_route_limits: (\d+) nets over a limit, (\d+) crossing a macro$} $text -> over crossing]} {
        rule limit_crossings 0 "no summary line in $limits_report"
    } else {
        set examples [lrange [regexp -all -inline -line {^net \S+ crosses (?!no macro)\S+} $text] 0 2]
        rule limit_crossings [expr {$crossing == 0}] \
            "$crossing of $over nets over a limit on the first global route cross a macro [join $examples {, }]"
    }
}

# ----------------------------------------------------------------------------
# Pin map
# ----------------------------------------------------------------------------
# The planned order of each edge is built from the groups as the pin plan
# builds it. The placed order is read back from the pin shapes, north pins
# west to east and side pins top to bottom.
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

set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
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
    if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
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
    set along [expr {$edge eq "north" || $edge eq "south" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    dict lappend placed $edge [list $name $along]
}
set planned_count [llength [concat {*}[dict values $planned]]]
rule pin_edges [expr {![llength $misplaced] && $planned_count == $signal_ports}] \
    "$signal_ports ports, $planned_count planned, each fixed on its planned edge and layer [lrange $misplaced 0 9]"

# Order, pitch and anchor: consecutive pins exactly one pitch apart, and the
# anchor pin within half a track of the middle of its edge
set disorder {}
set summary {}
foreach {edge layer pitch anchor} $pin_edges {
    set pins [expr {[dict exists $placed $edge] ? [dict get $placed $edge] : {}}]
    if {$edge eq "north"} {
        set pins [lsort -integer -increasing -index 1 $pins]
        set middle [expr {[info exists north_pin_centre] ? round($north_pin_centre * $dbu) : [$die xMax] / 2.0}]
    } else {
        set pins [lsort -integer -decreasing -index 1 $pins]
        set middle [expr {[$die yMax] / 2.0}]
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
    lappend summary [format "%s %d at %.3f um on %s" $edge $count $pitch $layer]
}
rule pin_order [expr {![llength $disorder]}] "[join $summary {, }] in the planned order [lrange $disorder 0 4]"

set layers_ok [expr {![llength $high]}]
foreach range [list $signal_layers $clock_layers] {
    if {[[$tech findLayer [lindex [split $range -] 1]] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        set layers_ok 0
    }
}
rule routing_layers $layers_ok "signals $signal_layers, clocks $clock_layers, pins at most [lindex [split $signal_layers -] 1] [lrange $high 0 9]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input port through buffers, scan flops
# and lockup latches to its scan output port.
set domain {}
foreach clock {clk hclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

# A lane's scan input counts its segment and leads on to the segment's scan
# output
set lane_segments {}
foreach {chain lane segment} $chain_plan {
    dict set lane_segments "$lane $lane_scan_in\[$segment\]" [list $lane_scan_out\[$segment\] [lindex $lane_segment_lengths $segment] $chain]
}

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
        if {[dict exists $::lane_segments "[plain_name $inst] $pin"]} {
            lappend found [list lane $inst $pin]
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst]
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
set on_chains 0
set lockups 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [$block findBTerm "$scan_in_port\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "chain $index has no scan input"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set previous ""
    set latched 0
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend faults "chain $index forks or ends after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind object pin
        if {$kind eq "lane"} {
            lassign [dict get $lane_segments "[plain_name $object] $pin"] output segment_length planned
            if {$planned != $index} {
                lappend faults "chain $index passes through [$object getName]/$pin, planned for chain $planned"
            }
            incr length $segment_length
            set net [[$object findITerm $output] getNet]
            if {$net eq "NULL"} {
                lappend faults "chain $index ends at [$object getName]/$output"
                break
            }
            continue
        }
        if {$kind eq "port"} {
            if {$object ne "$scan_out_port\[$index\]"} {
                lappend faults "chain $index ends at $object"
            }
            break
        }
        if {$kind eq "latch"} {
            set latched 1
            incr lockups
            set net [[$object findITerm Q] getNet]
            continue
        }
        set name [$object getName]
        if {$previous ne "" && [dict exists $domain $name] && [dict exists $domain $previous]
            && [dict get $domain $name] ne [dict get $domain $previous] && !$latched} {
            lappend faults "chain $index changes clock at $name without a lockup latch"
        }
        set latched 0
        set previous $name
        incr length
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
    incr on_chains $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
foreach {chain lane segment} $chain_plan {
    incr scan_flops [lindex $lane_segment_lengths $segment]
}
if {$on_chains != $scan_flops} {
    lappend faults "$on_chains of $scan_flops scan flops on the chains"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
set chain_text "[llength $lengths] chains of [lsort -integer -unique $lengths] flops, lane segments included, $lockups lockup latches [join [lrange $faults 0 4] {; }]"
set stitched [expr {![regexp {^(\d+)_} $stage -> number] || $number >= 7}]
if {$stitched} {
    rule scan_chains [expr {[llength $lengths] == $scan_chains && $spread <= 1 && ![llength $faults]}] $chain_text
} else {
    puts [format "%-4s %-22s %s" -- scan_chains "not checked on $stage, before the scan stitch"]
}

# Every macro clock pin has a clock gate of its own that opens in test mode,
# and every other clock gate opens on the scan enable during shift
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

set macro_gates {}
set ungated_macros 0
set lane_clocks 0
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $lane_master} {
        set driver [[[$inst findITerm clk] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string first "[$inst getName]_clock_" [[$driver getInst] getName]] == 0} {
            incr lane_clocks
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![get_property [sta::db_to_sta_pin $iterm] is_clock]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
            || [llength [[$iterm getNet] getITerms]] != 2 || [test_source [[$driver getInst] findITerm SE]] ne "test_mode"} {
            incr ungated_macros
        } else {
            dict set macro_gates [[$driver getInst] getName] 1
        }
    }
}
set unforced 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $macro_gates [$inst getName]]
        && [test_source [$inst findITerm SE]] ne $scan_enable} {
        incr unforced
    }
}
rule clock_gates [expr {$unforced == 0 && $ungated_macros == 0}] \
    "[dict size $macro_gates] macro clock gates opened by test_mode, $ungated_macros macro clock pins without one, $unforced other clock gates whose test enable is not $scan_enable"
if {[info exists number] && $number >= 8} {
    rule lane_clocks [expr {$lane_clocks == [llength $lane_places] / 4}] "$lane_clocks of [expr {[llength $lane_places] / 4}] lane clock pins on a chain of their own"
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures rules broken on $stage"
} else {
    puts "check_floorplan: PASS on $stage[expr {$stitched ? "" : ", scan chains not checked"}]"
}
puts "complete, verdicts: 1"
if {$failures} {
    exit 1
}
