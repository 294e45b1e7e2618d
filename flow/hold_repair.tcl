# ============================================================================
# hold_repair.tcl : hold delay cells in front of endpoint pins
# ============================================================================

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------
# Every table that the repair shares between its procedures is an element of
# the global array hold_pin, because a stage may source this file inside a
# procedure. Besides the defaults it holds the endpoint pins found so far
# (objects) and the delay cells' library cells and areas (lib_cells, areas).
#   option          default
set ::hold_pin(defaults) {
    -hold_scenes    {}
    -setup_scenes   {}
    -cells          {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
    -longest_chain  3
    -rounds         4
    -aim            0.0
    -kind_margins   {}
    -group          1
    -group_reach    10.0
    -parasitics     auto
    -report         {}
    -strict         0
}

# ----------------------------------------------------------------------------
# Timing at the endpoints
# ----------------------------------------------------------------------------
# Worst slack of each endpoint in each scene, in ps, as {name {scene slack}}.
# Path ends carry no scene, so every scene is searched on its own.
proc hold_pin_slacks {delay scenes args} {
    set slacks {}
    foreach scene $scenes {
        set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
        foreach path_end $ends {
            set name [get_full_name [$path_end pin]]
            set slack [sta::time_sta_ui [$path_end slack]]
            if {![dict exists $slacks $name $scene] || $slack < [dict get $slacks $name $scene]} {
                dict set slacks $name $scene $slack
            }
            dict set ::hold_pin(objects) $name [$path_end pin]
        }
    }
    return $slacks
}

proc hold_pin_get {dictionary default args} {
    if {[dict exists $dictionary {*}$args]} {
        return [dict get $dictionary {*}$args]
    }
    return $default
}

proc hold_pin_worst {slacks name scenes} {
    set worst 1e30
    foreach scene $scenes {
        if {[dict exists $slacks $name $scene]} {
            set worst [expr {min($worst, [dict get $slacks $name $scene])}]
        }
    }
    return $worst
}

# Margin of an endpoint, its kind's where one is given, and the slack that
# its chain aims at
proc hold_pin_margin {settings name} {
    set margins [dict get $settings kind_margins]
    if {![dict size $margins]} {
        return [dict get $settings margin]
    }
    hold_pin_get $margins [dict get $settings margin] [hold_pin_kind $name]
}

proc hold_pin_aim {settings name} {
    expr {[hold_pin_margin $settings $name] + [dict get $settings aim]}
}

proc hold_pin_kind {name} {
    set pin [dict get $::hold_pin(objects) $name]
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set terminal [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "macro input"
    }
    if {[string match ICG* $cell]} {
        return "clock gate enable"
    }
    if {[regexp {^D[HL]L} $cell]} {
        return "latch D"
    }
    switch -- $terminal {
        D       { return "flop D" }
        SI      { return "scan input" }
        SE      { return "scan enable" }
        default { return "other input" }
    }
}

# Place of a pin in um
proc hold_pin_place {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [dict get $::hold_pin(objects) $name]
    if {[get_property $pin is_port]} {
        set box [[$block findBTerm $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc hold_pin_net {name} {
    get_full_name [get_nets -of_objects [dict get $::hold_pin(objects) $name]]
}

# ----------------------------------------------------------------------------
# Netlist changes
# ----------------------------------------------------------------------------
# Cells of a chain in order from the loads back to the net, so the first one
# drives the loads. Returns the new instance names.
proc hold_pin_insert {chain loads location} {
    set names {}
    foreach cell $chain {
        set inst [insert_buffer -buffer_cell [dict get $::hold_pin(lib_cells) $cell] -load_pins $loads \
                      -location $location -buffer_name hold_pin_ -net_name hold_pin_net_]
        lappend names [get_full_name $inst]
        set loads [get_pins -of_objects $inst -filter "direction == input"]
    }
    return $names
}

# A delay cell comes out and its loads go back on its input net
proc hold_pin_remove {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The delay cell that drives this endpoint pin and nothing else, if any
proc hold_pin_own_driver {name} {
    set net [get_nets -of_objects [dict get $::hold_pin(objects) $name]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    set inst [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {![string match hold_pin_* $inst] || [llength $loads] + [llength $ports] != 1} {
        return ""
    }

    # A later repair may have sized it into a plain buffer
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    if {![dict exists $::hold_pin(lib_cells) [$master getName]]} {
        return ""
    }
    return $inst
}

proc hold_pin_update {parasitics} {
    switch -- $parasitics {
        placement      { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
    }
}

# ----------------------------------------------------------------------------
# Delay of each cell
# ----------------------------------------------------------------------------
# Each cell is put in front of a few endpoints in turn and taken out again.
# The gain in hold slack and the loss in setup slack, averaged per scene,
# price every chain of cells afterwards.
proc hold_pin_calibrate {samples cells hold_scenes setup_scenes parasitics} {
    set table {}
    foreach name $samples {
        set pin [dict get $::hold_pin(objects) $name]
        set hold [hold_pin_slacks min $hold_scenes -to $pin]
        set setup [hold_pin_slacks max $setup_scenes -to $pin]
        foreach cell $cells {
            set added [hold_pin_insert [list $cell] $pin [hold_pin_place $name]]
            hold_pin_update $parasitics
            set hold_after [hold_pin_slacks min $hold_scenes -to $pin]
            set setup_after [hold_pin_slacks max $setup_scenes -to $pin]
            foreach scene $hold_scenes {
                if {[dict exists $hold $name $scene] && [dict exists $hold_after $name $scene]} {
                    set gain [expr {[dict get $hold_after $name $scene] - [dict get $hold $name $scene]}]
                    dict set table $cell gain $scene [concat [hold_pin_get $table {} $cell gain $scene] $gain]
                }
            }
            foreach scene $setup_scenes {
                if {[dict exists $setup $name $scene] && [dict exists $setup_after $name $scene]} {
                    set cost [expr {[dict get $setup $name $scene] - [dict get $setup_after $name $scene]}]
                    dict set table $cell cost $scene [concat [hold_pin_get $table {} $cell cost $scene] $cost]
                }
            }
            hold_pin_remove [lindex $added 0]
        }
    }
    hold_pin_update $parasitics

    set delays {}
    foreach cell $cells {
        foreach {part scenes} [list gain $hold_scenes cost $setup_scenes] {
            foreach scene $scenes {
                set values [hold_pin_get $table {} $cell $part $scene]
                if {![llength $values]} {
                    set values [concat {*}[dict values [hold_pin_get $table {} $cell $part]]]
                }
                if {![llength $values]} {
                    error "repair_hold_at_endpoints: no sample endpoint prices $cell in [join $scenes /]"
                }
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                dict set delays $cell $part $scene [expr {max($mean, 0.1)}]
            }
        }
    }
    return $delays
}

# Every chain up to the longest length, without the ones that another chain
# of no more area beats in every scene, cheapest first
proc hold_pin_options {delays cells longest hold_scenes setup_scenes} {
    set chains [lmap cell $cells { list $cell }]
    set level $chains
    for {set length 2} {$length <= $longest} {incr length} {
        set next {}
        foreach chain $level {
            foreach cell [lrange $cells [lsearch -exact $cells [lindex $chain end]] end] {
                lappend next [concat $chain [list $cell]]
            }
        }
        lappend chains {*}$next
        set level $next
    }

    set options {}
    foreach chain $chains {
        set area 0.0
        set gain {}
        set cost {}
        foreach cell $chain {
            set area [expr {$area + [dict get $::hold_pin(areas) $cell]}]
            foreach scene $hold_scenes {
                dict set gain $scene [expr {[hold_pin_get $gain 0.0 $scene] + [dict get $delays $cell gain $scene]}]
            }
            foreach scene $setup_scenes {
                dict set cost $scene [expr {[hold_pin_get $cost 0.0 $scene] + [dict get $delays $cell cost $scene]}]
            }
        }
        lappend options [list $area $gain $cost [lsort -decreasing $chain]]
    }
    set options [lsort -real -index 0 $options]

    set kept {}
    foreach option $options {
        lassign $option area gain cost
        set beaten 0
        foreach other $kept {
            lassign $other other_area other_gain other_cost
            set better 1
            foreach scene $hold_scenes {
                if {[dict get $other_gain $scene] < [dict get $gain $scene]} {
                    set better 0
                }
            }
            foreach scene $setup_scenes {
                if {[dict get $other_cost $scene] > [dict get $cost $scene]} {
                    set better 0
                }
            }
            if {$better} {
                set beaten 1
                break
            }
        }
        if {!$beaten} {
            lappend kept $option
        }
    }
    return $kept
}

# Prices of every kind of endpoint averaged, for kinds not sampled
proc hold_pin_mean {tables} {
    set mean {}
    dict for {cell parts} [lindex $tables 0] {
        dict for {part scenes} $parts {
            dict for {scene value} $scenes {
                set values [lmap table $tables { dict get $table $cell $part $scene }]
                dict set mean $cell $part $scene [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            }
        }
    }
    return $mean
}

proc hold_pin_table {prices kind} {
    expr {[dict exists $prices $kind] ? $kind : "any"}
}

# Smallest single cell that, in place of the present one, covers the rest of
# the deficit within the budget
proc hold_pin_swap {delays cells present need budget} {
    if {![dict exists $delays $present]} {
        return ""
    }
    set best ""
    foreach cell $cells {
        set fits 1
        dict for {scene deficit} $need {
            if {[dict get $delays $cell gain $scene] - [dict get $delays $present gain $scene] < $deficit} {
                set fits 0
            }
        }
        dict for {scene limit} $budget {
            if {[dict get $delays $cell cost $scene] - [dict get $delays $present cost $scene] > $limit} {
                set fits 0
            }
        }
        if {$fits && ($best eq "" || [dict get $::hold_pin(areas) $cell] < [dict get $::hold_pin(areas) $best])} {
            set best $cell
        }
    }
    return $best
}

# Cheapest option that covers every deficit within every budget (covers).
# Without one, the option of most gain if setup allows it, so that the next
# round can lengthen the chain (partial). Otherwise no option fits any
# budget (no_fit) or none fits the deficit (over_budget).
proc hold_pin_choose {options need budget} {
    set largest {}
    set largest_gain -1e30
    set any_fits 0
    foreach option $options {
        lassign $option area gain cost chain
        set fits 1
        dict for {scene limit} $budget {
            if {[dict get $cost $scene] > $limit} {
                set fits 0
            }
        }
        set covers 1
        dict for {scene deficit} $need {
            if {[dict get $gain $scene] < $deficit} {
                set covers 0
            }
        }
        if {$fits && $covers} {
            return [list covers $chain]
        }
        set total [tcl::mathop::+ {*}[dict values $gain]]
        if {$total > $largest_gain} {
            set largest [list $fits $chain]
            set largest_gain $total
        }
        set any_fits [expr {$any_fits || $fits}]
    }
    if {[lindex $largest 0]} {
        return [list partial [lindex $largest 1]]
    }
    return [list [expr {$any_fits ? "over_budget" : "no_fit"}] {}]
}


# ----------------------------------------------------------------------------
# Settings of a repair
# ----------------------------------------------------------------------------
# Options checked and resolved into the settings that every step reads
proc hold_repair_settings {margin setup_margin arguments} {
    set options $::hold_pin(defaults)
    if {[llength $arguments] % 2} {
        error "repair_hold_at_endpoints: options come in pairs: $arguments"
    }
    foreach {key value} $arguments {
        if {![dict exists $options $key]} {
            error "repair_hold_at_endpoints: unknown option $key"
        }
        dict set options $key $value
    }
    foreach value [list $margin $setup_margin [dict get $options -aim] [dict get $options -group_reach]] {
        if {![string is double -strict $value]} {
            error "repair_hold_at_endpoints: $value is not a time in ps"
        }
    }
    set kind_margins [dict get $options -kind_margins]
    if {[llength $kind_margins] % 2} {
        error "repair_hold_at_endpoints: -kind_margins takes pairs of kind and margin"
    }
    set kinds {"output port" "macro input" "clock gate enable" "latch D" "flop D" "scan input" "scan enable" "other input"}
    foreach {kind value} $kind_margins {
        if {$kind ni $kinds} {
            error "repair_hold_at_endpoints: no endpoint kind $kind (kinds are [join $kinds {, }])"
        }
        if {![string is double -strict $value]} {
            error "repair_hold_at_endpoints: $value is not a time in ps"
        }
    }
    foreach key {-longest_chain -rounds} {
        if {![string is integer -strict [dict get $options $key]] || [dict get $options $key] < 1} {
            error "repair_hold_at_endpoints: $key takes a whole number of at least 1"
        }
    }

    # Scenes
    set hold_scenes [dict get $options -hold_scenes]
    if {![llength $hold_scenes]} {
        set hold_scenes [corner_scenes fast]
    }
    set setup_scenes [dict get $options -setup_scenes]
    if {![llength $setup_scenes]} {
        set setup_scenes [corner_scenes slow]
    }
    set known [lmap scene [sta::scenes] { $scene name }]
    foreach scene [concat $hold_scenes $setup_scenes] {
        if {$scene ni $known} {
            error "repair_hold_at_endpoints: no scene $scene (scenes are $known)"
        }
    }

    # Parasitics follow the database unless the caller names them
    set parasitics [dict get $options -parasitics]
    if {$parasitics eq "auto"} {
        set parasitics placement
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getWire] ne "NULL"} {
                set parasitics keep
                break
            }
        }
    }
    if {$parasitics ni {placement global_routing keep}} {
        error "repair_hold_at_endpoints: -parasitics takes auto, placement, global_routing or keep"
    }

    dict create \
        margin        $margin \
        kind_margins  $kind_margins \
        widest        [tcl::mathfunc::max $margin {*}[dict values $kind_margins]] \
        setup_margin  $setup_margin \
        aim           [dict get $options -aim] \
        hold_scenes   $hold_scenes \
        setup_scenes  $setup_scenes \
        parasitics    $parasitics \
        cells         [hold_repair_cells [dict get $options -cells]] \
        longest_chain [dict get $options -longest_chain] \
        rounds        [dict get $options -rounds] \
        group         [dict get $options -group] \
        group_reach   [dict get $options -group_reach] \
        report        [dict get $options -report] \
        strict        [dict get $options -strict]
}

# Delay cells of the thresholds loaded, less those barred
proc hold_repair_cells {bases} {
    set ::hold_pin(lib_cells) {}
    set ::hold_pin(areas) {}
    set db [ord::get_db]
    foreach base $bases {
        foreach lib_cell [get_lib_cells -quiet */${base}_*] {
            set cell [get_name $lib_cell]
            if {[dict exists $::hold_pin(lib_cells) $cell] || [get_property $lib_cell dont_use]} {
                continue
            }
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                continue
            }
            dict set ::hold_pin(lib_cells) $cell $lib_cell
            dict set ::hold_pin(areas) $cell [expr {double([$master getWidth]) * [$master getHeight] \
                / [[$db getTech] getDbUnitsPerMicron] ** 2}]
        }
    }
    set cells [lsort [dict keys $::hold_pin(lib_cells)]]
    if {![llength $cells]} {
        error "repair_hold_at_endpoints: no usable cell among $bases"
    }
    return $cells
}

# Worst slacks of the repair's scenes, and the delay cells in the block
proc hold_repair_figures {settings} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set area 0.0
    set masters {}
    foreach inst [$block getInsts] {
        if {[string match hold_pin_* [$inst getName]]} {
            incr count
            set master [$inst getMaster]
            dict incr masters [$master getName]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    dict create \
        cells   $count \
        area    $area \
        masters $masters \
        hold    [tcl::mathfunc::min {*}[lmap scene [dict get $settings hold_scenes] {
                     sta::worst_slack -min -scene $scene }]] \
        setup   [tcl::mathfunc::min {*}[lmap scene [dict get $settings setup_scenes] {
                     sta::worst_slack -max -scene $scene }]]
}

# ----------------------------------------------------------------------------
# Steps of a round
# ----------------------------------------------------------------------------
# Each round collects the endpoints short of the margin, chooses a chain or
# a swap for each, inserts them and verifies the result. The endpoints left
# and those padded so far travel from step to step in a state dict.

# Endpoints short of the margin and not yet left, with the deficit and the
# setup budget of each per scene
proc hold_repair_collect {settings left} {
    set hold_scenes [dict get $settings hold_scenes]
    set setup_scenes [dict get $settings setup_scenes]

    set hold [hold_pin_slacks min $hold_scenes -slack_max [dict get $settings widest]]
    set short {}
    dict for {name scene_slacks} $hold {
        if {[hold_pin_worst $hold $name $hold_scenes] < [hold_pin_margin $settings $name] && ![dict exists $left $name]} {
            lappend short $name
        }
    }
    if {![llength $short]} {
        return [dict create short {} need {} budget {}]
    }
    set setup [hold_pin_slacks max $setup_scenes \
                   -to [lmap name $short { dict get $::hold_pin(objects) $name }]]

    # Deficit and budget
    set setup_margin [dict get $settings setup_margin]
    set need {}
    set budget {}
    foreach name $short {
        set margin [hold_pin_margin $settings $name]
        set aim [hold_pin_aim $settings $name]
        foreach scene $hold_scenes {
            if {[dict exists $hold $name $scene] && [dict get $hold $name $scene] < $margin} {
                dict set need $name $scene [expr {$aim - [dict get $hold $name $scene]}]
            }
        }
        foreach scene $setup_scenes {
            if {[dict exists $setup $name $scene]} {
                dict set budget $name $scene [expr {[dict get $setup $name $scene] - $setup_margin}]
            }
        }
        if {![dict exists $budget $name]} {
            dict set budget $name {}
        }
    }
    dict create short $short need $need budget $budget
}

# Cells priced once for each kind of endpoint, whose pin loads differ, and
# the chains worth trying for each kind
proc hold_repair_price {settings collected} {
    set cells [dict get $settings cells]
    set hold_scenes [dict get $settings hold_scenes]
    set setup_scenes [dict get $settings setup_scenes]

    set samples {}
    foreach name [dict get $collected short] {
        set kind [hold_pin_kind $name]
        if {$kind ne "output port" && [llength [hold_pin_get $samples {} $kind]] < 2
            && [dict size [dict get $collected budget $name]] == [llength $setup_scenes]} {
            dict lappend samples $kind $name
        }
    }
    if {![dict size $samples]} {
        error "repair_hold_at_endpoints: no endpoint to price the delay cells on"
    }

    set prices {}
    dict for {kind names} $samples {
        dict set prices $kind [hold_pin_calibrate $names $cells $hold_scenes $setup_scenes \
                                   [dict get $settings parasitics]]
    }
    dict set prices any [hold_pin_mean [dict values $prices]]
    set choices {}
    dict for {kind delays} $prices {
        dict set choices $kind [hold_pin_options $delays $cells [dict get $settings longest_chain] \
                                    $hold_scenes $setup_scenes]
    }

    # Price table
    puts [format "hold_pin: %d delay cells priced on %d endpoints, gain at %s / cost at %s in ps" \
        [llength $cells] [llength [concat {*}[dict values $samples]]] \
        [lindex $hold_scenes 0] [lindex $setup_scenes 0]]
    puts [format "hold_pin:   %-22s %s" "" [join [lmap kind [dict keys $prices] { format "%-18s" $kind }] ""]]
    foreach cell $cells {
        set row [lmap kind [dict keys $prices] {
            format "%-18s" [format "%.1f / %.1f" \
                [dict get $prices $kind $cell gain [lindex $hold_scenes 0]] \
                [dict get $prices $kind $cell cost [lindex $setup_scenes 0]]]
        }]
        puts [format "hold_pin:   %-22s %s" $cell [join $row ""]]
    }
    dict create prices $prices choices $choices
}

# A chain for each group and each single endpoint, or a slower cell in place
# of one of ours. Nothing changes yet. The endpoints that no chain fits come
# back under left, with the reason.
proc hold_repair_choose {settings collected priced} {
    set block [ord::get_db_block]
    set need [dict get $collected need]
    set budget [dict get $collected budget]
    set prices [dict get $priced prices]
    set choices [dict get $priced choices]

    set groups {}
    if {[dict get $settings group]} {
        set groups [hold_repair_groups $settings $collected $priced]
    }

    # Single endpoints
    set grouped {}
    foreach group $groups {
        foreach name [lindex $group 0] {
            dict set grouped $name 1
        }
    }
    set plans $groups
    set swaps {}
    set left {}
    foreach name [dict get $collected short] {
        if {[dict exists $grouped $name]} {
            continue
        }
        set table [hold_pin_table $prices [hold_pin_kind $name]]

        # A cell of ours that already drives the pin alone is swapped for a
        # slower one where that covers the rest
        set own [hold_pin_own_driver $name]
        if {$own ne ""} {
            set swap [hold_pin_swap [dict get $prices $table] [dict get $settings cells] \
                          [[[$block findInst $own] getMaster] getName] [dict get $need $name] [dict get $budget $name]]
            if {$swap ne ""} {
                lappend swaps [list $name $own $swap]
                continue
            }
        }

        lassign [hold_pin_choose [dict get $choices $table] [dict get $need $name] [dict get $budget $name]] status chain
        switch -- $status {
            no_fit {
                dict set left $name "setup: no delay cell fits the budget"
                continue
            }
            over_budget {
                dict set left $name "setup: the deficit exceeds the budget"
                continue
            }
        }
        lappend plans [list [list $name] $chain [hold_pin_place $name]]
    }
    dict create plans $plans swaps $swaps left $left
}

# Endpoints on one net and close together share one chain at their centre,
# where a chain covers the worst deficit within the tightest budget. Macro
# inputs each get their own chain. Two of their 5 fF pins behind one delay
# cell break the slew limit at SS, and the design repair that follows would
# size the cell into a buffer and take back most of its delay.
proc hold_repair_groups {settings collected priced} {
    set need [dict get $collected need]
    set budget [dict get $collected budget]
    set prices [dict get $priced prices]
    set choices [dict get $priced choices]
    set reach [dict get $settings group_reach]

    set by_net {}
    foreach name [dict get $collected short] {
        if {[hold_pin_kind $name] ne "macro input"} {
            dict lappend by_net [hold_pin_net $name] $name
        }
    }
    set groups {}
    dict for {net names} $by_net {
        if {[llength $names] < 2} {
            continue
        }
        set places [lmap name $names { hold_pin_place $name }]
        set xs [lmap place $places { lindex $place 0 }]
        set ys [lmap place $places { lindex $place 1 }]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $reach} {
            continue
        }
        set group_need {}
        set group_budget {}
        foreach name $names {
            dict for {scene deficit} [dict get $need $name] {
                dict set group_need $scene [expr {max([hold_pin_get $group_need -1e30 $scene], $deficit)}]
            }
            dict for {scene limit} [dict get $budget $name] {
                dict set group_budget $scene [expr {min([hold_pin_get $group_budget 1e30 $scene], $limit)}]
            }
        }
        set group_kinds [lsort -unique [lmap name $names { hold_pin_kind $name }]]
        set table [expr {[llength $group_kinds] == 1 ? [hold_pin_table $prices $group_kinds] : "any"}]
        lassign [hold_pin_choose [dict get $choices $table] $group_need $group_budget] status chain
        if {$status ne "covers"} {
            continue
        }
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                         [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        lappend groups [list $names $chain $centre]
    }
    return $groups
}

# The chosen chains go in front of their pins and the swapped cells change
# master, then the placement is legalized. The state comes back with the
# cells added and the area they took in this round.
proc hold_repair_insert {settings chosen state} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set left [dict get $state left]
    set padded [dict get $state padded]
    dict for {name reason} [dict get $chosen left] {
        dict set left $name $reason
    }

    # Chains
    set added 0
    set area 0.0
    foreach plan [dict get $chosen plans] {
        lassign $plan names chain place
        set loads [lmap name $names { dict get $::hold_pin(objects) $name }]
        if {[catch {hold_pin_insert $chain $loads $place} message]} {
            foreach name $names {
                dict set left $name "not changed: [lindex [split $message \n] 0]"
            }
            continue
        }
        incr added [llength $chain]
        foreach cell $chain {
            set area [expr {$area + [dict get $::hold_pin(areas) $cell]}]
        }
        foreach name $names {
            dict set padded $name 1
        }
    }

    # Swaps
    foreach swap [dict get $chosen swaps] {
        lassign $swap name own cell
        set inst [$block findInst $own]
        set area [expr {$area + [dict get $::hold_pin(areas) $cell] - [dict get $::hold_pin(areas) [[$inst getMaster] getName]]}]
        $inst swapMaster [$db findMaster $cell]
    }
    if {[dict get $settings parasitics] ne "keep"} {
        detailed_placement
    }
    dict replace $state left $left padded $padded added $added area $area
}

# The round is timed again. Setup is kept in hand: a padded endpoint that
# now misses it loses the cell in front of its pin and is left. The state
# comes back with the cells taken out.
proc hold_repair_verify {settings state} {
    set parasitics [dict get $settings parasitics]
    set setup_scenes [dict get $settings setup_scenes]
    set setup_margin [dict get $settings setup_margin]
    set left [dict get $state left]
    set padded [dict get $state padded]
    hold_pin_update $parasitics

    set trimmed 0
    set check [dict keys $padded]
    if {[llength $check]} {
        set setup_after [hold_pin_slacks max $setup_scenes \
                             -to [lmap name $check { dict get $::hold_pin(objects) $name }]]
        foreach name $check {
            if {[hold_pin_worst $setup_after $name $setup_scenes] < $setup_margin} {
                set own [hold_pin_own_driver $name]
                if {$own ne ""} {
                    hold_pin_remove $own
                    incr trimmed
                }
                dict set left $name "setup: padding took the setup margin"
                dict unset padded $name
            }
        }
        if {$trimmed} {
            hold_pin_update $parasitics
        }
    }
    dict replace $state left $left padded $padded trimmed $trimmed
}

# ----------------------------------------------------------------------------
# Outcome
# ----------------------------------------------------------------------------
# Endpoints still short after the last round are left with a reason, and
# those that a later change cleared are dropped from the left ones
proc hold_repair_outcome {settings left stuck} {
    set hold_scenes [dict get $settings hold_scenes]

    set hold [hold_pin_slacks min $hold_scenes -slack_max [dict get $settings widest]]
    foreach name [dict keys $hold] {
        if {[hold_pin_worst $hold $name $hold_scenes] < [hold_pin_margin $settings $name] && ![dict exists $left $name]} {
            dict set left $name [expr {$stuck ? "short, no change left to make" : "short after [dict get $settings rounds] rounds"}]
        }
    }
    foreach name [dict keys $left] {
        if {![dict exists $hold $name] || [hold_pin_worst $hold $name $hold_scenes] >= [hold_pin_margin $settings $name]} {
            dict unset left $name
        }
    }
    dict create hold $hold left $left
}

# Endpoints by kind, the delay cells in the block, the endpoints left and
# the slacks before and after, in the log and in the -report file
proc hold_repair_report {settings before outcome padded short_at_start start} {
    set hold_scenes [dict get $settings hold_scenes]
    set setup_scenes [dict get $settings setup_scenes]
    set hold [dict get $outcome hold]
    set left [dict get $outcome left]

    # Endpoints by kind
    set kinds {}
    set counts {}
    foreach name $short_at_start {
        set kind [hold_pin_kind $name]
        if {[dict exists $left $name]} {
            dict incr counts [list $kind left]
        } elseif {[dict exists $padded $name]} {
            dict incr counts [list $kind repaired]
        } else {
            dict incr counts [list $kind cleared]
        }
        dict set kinds $kind 1
    }
    set after [hold_repair_figures $settings]
    puts [format "hold_pin: %-18s %8s %8s %8s" kind repaired cleared left]
    foreach kind [lsort [dict keys $kinds]] {
        puts [format "hold_pin: %-18s %8d %8d %8d" $kind [hold_pin_get $counts 0 [list $kind repaired]] \
            [hold_pin_get $counts 0 [list $kind cleared]] [hold_pin_get $counts 0 [list $kind left]]]
    }

    # Delay cells
    set masters [dict get $after masters]
    puts [format "hold_pin: %d cells added, %d hold_pin cells in all (%.2f um2): %s" \
        [expr {[dict get $after cells] - [dict get $before cells]}] [dict get $after cells] [dict get $after area] \
        [join [lmap master [lsort [dict keys $masters]] { format "%s %d" $master [dict get $masters $master] }] ", "]]

    # Endpoints left
    set reasons {}
    dict for {name reason} $left {
        dict incr reasons $reason
    }
    dict for {reason count} $reasons {
        puts [format "hold_pin: %d endpoints left, %s" $count $reason]
    }
    set listed 0
    foreach name [lsort -command [list hold_pin_by_slack $hold $hold_scenes] [dict keys $left]] {
        if {[incr listed] > 20} {
            puts "hold_pin:   ... [expr {[dict size $left] - 20}] more"
            break
        }
        puts [format "hold_pin:   %-60s %-18s hold %7.1f ps  %s" $name [hold_pin_kind $name] \
            [hold_pin_worst $hold $name $hold_scenes] [dict get $left $name]]
    }
    set report [dict get $settings report]
    if {$report ne ""} {
        set channel [open $report w]
        dict for {name reason} $left {
            puts $channel [format "%s\t%s\t%.1f\t%s" $name [hold_pin_kind $name] \
                [hold_pin_worst $hold $name $hold_scenes] $reason]
        }
        close $channel
    }

    # Slacks
    set margins [format %.1f [dict get $settings margin]]
    dict for {kind margin} [dict get $settings kind_margins] {
        append margins [format " (%s %.1f)" $kind $margin]
    }
    puts [format "hold_pin: hold at %s %.1f -> %.1f ps, setup at %s %.1f -> %.1f ps, margins %s and %.1f ps, %.1f s" \
        [join $hold_scenes /] [dict get $before hold] [dict get $after hold] \
        [join $setup_scenes /] [dict get $before setup] [dict get $after setup] \
        $margins [dict get $settings setup_margin] [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Rounds of collect, choose, insert and verify until no endpoint is short,
# no change is left to make or the rounds run out. Returns the number of
# endpoints left short.
proc repair_hold_at_endpoints {margin setup_margin args} {
    set start [clock milliseconds]
    set settings [hold_repair_settings $margin $setup_margin $args]
    set before [hold_repair_figures $settings]

    set ::hold_pin(objects) {}
    set state [dict create left {} padded {}]
    set short_at_start {}
    set priced {}
    set stuck 0
    for {set round 1} {$round <= [dict get $settings rounds]} {incr round} {
        set collected [hold_repair_collect $settings [dict get $state left]]
        set short [dict get $collected short]
        if {$round == 1} {
            set short_at_start $short
        }
        if {![llength $short]} {
            break
        }
        if {![dict size $priced]} {
            set priced [hold_repair_price $settings $collected]
        }
        set chosen [hold_repair_choose $settings $collected $priced]
        set state [hold_repair_insert $settings $chosen $state]
        set state [hold_repair_verify $settings $state]

        set swapped [llength [dict get $chosen swaps]]
        puts [format "hold_pin: round %d, %d endpoints short, %d cells in %d places, %d swapped (%+.2f um2), %d taken out, %d left so far" \
            $round [llength $short] [dict get $state added] [llength [dict get $chosen plans]] $swapped \
            [dict get $state area] [dict get $state trimmed] [dict size [dict get $state left]]]
        if {![dict get $state added] && !$swapped} {
            set stuck 1
            break
        }
    }

    set outcome [hold_repair_outcome $settings [dict get $state left] $stuck]
    hold_repair_report $settings $before $outcome [dict get $state padded] $short_at_start $start
    set left [dict size [dict get $outcome left]]
    if {$left && [dict get $settings strict]} {
        error "repair_hold_at_endpoints: $left endpoints still under their hold margins"
    }
    return $left
}

# ----------------------------------------------------------------------------
# Orderings
# ----------------------------------------------------------------------------
proc hold_pin_by_slack {slacks scenes first second} {
    set a [hold_pin_worst $slacks $first $scenes]
    set b [hold_pin_worst $slacks $second $scenes]
    expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}
}
