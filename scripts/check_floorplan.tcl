# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed design
# ============================================================================
# Run from the project's root with the layout tool on a stage database from
# the scan stitch on:
#   STAGE=7_scan_stitch <tool> scripts/check_floorplan.tcl
# Prints one line a rule and exits 1 if any rule fails.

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
# The starting utilization counts the synthesized cells, as the floorplan
# recorded them from the netlist, the hold buffer allowance and the macros.
set ratio [expr {$die_width / $die_height}]
rule outline [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "die %.3f x %.3f um, %.3f:1 against %.2f:1, long edge north" $die_width $die_height $ratio $aspect_ratio]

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
set recorded [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$recorded eq "NULL"} {
    rule utilization 0 "the floorplan recorded no synthesized cell area"
} else {
    set start [expr {100.0 * ([$recorded getValue] + $hold_allowance + $macro_area) / $core_area}]
    rule utilization [expr {abs($start - 100.0 * $utilization) <= 0.5}] \
        [format "start %.1f%% against %.0f%%, now %.1f%% with scan, taps and buffers" \
            $start [expr {100.0 * $utilization}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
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

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
proc edge_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    return inside
}

set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set misplaced {}
set high {}
set counted 0
foreach {side patterns} [list north $north_pins east $east_pins west $west_pins] {
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_full_name $port]]
        incr counted
        if {[edge_of $bterm] ne $side} {
            lappend misplaced "[$bterm getName] [edge_of $bterm]"
        }
        foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high [$bterm getName]
            }
        }
    }
}
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
rule pin_sides [expr {![llength $misplaced] && $counted == $signal_ports}] \
    "$counted of $signal_ports ports on their interface's edge [lrange $misplaced 0 9]"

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
        lassign [lindex $next 0] kind object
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
if {$on_chains != $scan_flops} {
    lappend faults "$on_chains of $scan_flops scan flops on the chains"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
rule scan_chains [expr {[llength $lengths] == $scan_chains && $spread <= 1 && ![llength $faults]}] \
    "[llength $lengths] chains of [lsort -integer -unique $lengths] flops, $lockups lockup latches [join [lrange $faults 0 4] {; }]"

# Every clock gate opens on the scan enable during shift
set unforced 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set driver [[$inst findITerm SE] getNet]
        while {$driver ne "NULL" && [llength [$driver getBTerms]] == 0} {
            set source [$driver getFirstOutput]
            if {$source eq "NULL" || [[$source getInst] findITerm A] eq "NULL"} {
                set driver "NULL"
                break
            }
            set driver [[[$source getInst] findITerm A] getNet]
        }
        if {$driver eq "NULL" || [[lindex [$driver getBTerms] 0] getName] ne $scan_enable} {
            incr unforced
        }
    }
}
rule clock_gates [expr {$unforced == 0}] "$unforced clock gates whose test enable is not $scan_enable"

if {$failures} {
    puts "check_floorplan: FAIL, $failures rules broken on $stage"
    exit 1
}
puts "check_floorplan: PASS on $stage"
