# ============================================================================
# pins.tcl : pin plan, placed once before placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Ports by group
# ----------------------------------------------------------------------------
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

set planned {}
foreach {edge group pattern direction} $pin_groups {
    set ports [group_ports $pattern $direction]
    if {![llength $ports]} {
        error "pins: group $group ($pattern $direction) matches no port"
    }
    dict lappend planned $edge {*}$ports
}

set all_ports [concat {*}[dict values $planned]]
set signal_ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
if {[llength $all_ports] != [llength [lsort -unique $all_ports]]} {
    error "pins: a port belongs to more than one group"
}
foreach name $signal_ports {
    if {$name ni $all_ports} {
        error "pins: port $name is in no group"
    }
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
# Each edge's anchor pin goes on the track nearest the middle of the edge,
# or on the north edge nearest north_pin_centre where the settings give it,
# and the others follow it at the edge's pitch.
proc nearest_track {layer position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"
        ? [$grid getGridY] : [$grid getGridX]}]
    set target [expr {round($position * $::dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return $best
}

set places {}
foreach {edge layer pitch anchor} $pin_edges {
    set ports [dict get $planned $edge]
    set count [llength $ports]
    set step [expr {round($pitch * $dbu)}]
    if {$step % [[$tech findLayer $layer] getPitch]} {
        error "pins: $edge pitch $pitch um is not a whole number of $layer tracks"
    }
    switch $anchor {
        first  { set index 0 }
        middle { set index [expr {($count - 1) / 2}] }
        last   { set index [expr {$count - 1}] }
        default { error "pins: $edge anchor $anchor is not first, middle or last" }
    }
    if {$edge eq "north"} {
        set direction 1
        set centre [expr {[info exists ::north_pin_centre] ? $::north_pin_centre : $die_width / 2.0}]
        set middle [nearest_track $layer $centre]
    } else {
        set direction -1
        set middle [nearest_track $layer [expr {$die_height / 2.0}]]
    }
    set start [expr {$middle - $direction * $index * $step}]
    set position $start
    foreach name $ports {
        dict set places $name [list $edge $layer $position]
        incr position [expr {$direction * $step}]
    }
    set low [expr {min($start, $position - $direction * $step)}]
    set high [expr {max($start, $position - $direction * $step)}]
    dict set spans $edge [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Spans against the macros
# ----------------------------------------------------------------------------
# The AXI pins stay above the record buffers and their channel, and the side
# pins above the bank stacks and clear of the upper corners.
set north_low $die_width
set north_high 0.0
set bank_top 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $record_master && [string match $record_pattern [$inst getName]]} {
        set north_low [expr {min($north_low, double([$box xMin]) / $dbu)}]
        set north_high [expr {max($north_high, double([$box xMax]) / $dbu)}]
    } elseif {$master eq $bank_master} {
        set bank_top [expr {max($bank_top, double([$box yMax]) / $dbu)}]
    }
}

lassign [dict get $spans north] low high
if {$low < $north_low || $high > $north_high} {
    error [format "pins: north span %.3f to %.3f um leaves the record buffers at %.3f to %.3f um" \
        $low $high $north_low $north_high]
}
foreach edge {east west} {
    lassign [dict get $spans $edge] low high
    if {$low < $bank_top + $macro_halo || $high > $die_height - $core_margin} {
        error [format "pins: %s span %.3f to %.3f um leaves %.3f to %.3f um" \
            $edge $low $high [expr {$bank_top + $macro_halo}] [expr {$die_height - $core_margin}]]
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each pin is given on its track at the die edge, and pulled inside the die.
foreach name $all_ports {
    lassign [dict get $places $name] edge layer position
    set along [expr {double($position) / $dbu}]
    switch $edge {
        north { set location [list $along $die_height] }
        east  { set location [list $die_width $along] }
        west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Pin map for the integration, read back from the pin shapes
set map [open $build_dir/reports/pin_map.txt w]
puts $map [format "%-20s %-6s %-6s %10s %10s" port edge layer x y]
foreach name $all_ports {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    puts $map [format "%-20s %-6s %-6s %10.3f %10.3f" $name [lindex [dict get $places $name] 0] \
        [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $map

foreach {edge layer pitch anchor} $pin_edges {
    lassign [dict get $spans $edge] low high
    puts [format "pins: %-5s %3d pins on %s at %.3f um, %.3f to %.3f um" \
        $edge [llength [dict get $planned $edge]] $layer $pitch $low $high]
}

save_stage 3_pins
report_stage 3_pins
