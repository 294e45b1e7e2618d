# ============================================================================
# common.tcl : loading, saving and reporting shared by the stages
# ============================================================================

# Each configuration has its own settings file: the two-lane block's by
# default, another level's through FLOW_SETTINGS.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source [file join [file dirname [info script]] settings.tcl]
}

set stage_start [clock seconds]
file mkdir $build_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc read_libraries {} {
    set lef_dir $::platform_dir/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $::thresholds {
        read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach master $::macro_masters {
        read_lef $lef_dir/$master.lef
    }

    # The sequential LVT file comes first, so that times are in ps and
    # loads in fF as the constraints expect.
    set lib_dir $::platform_dir/lib/NLDM
    define_corners {*}[dict keys $::corner_libs]
    set ::corner_files {}
    dict for {corner process} $::corner_libs {
        set files [list $lib_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib]
        foreach vt $::thresholds {
            if {$vt ne "LVT"} {
                lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
            }
            lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
            lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
            lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
            lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        }
        foreach master $::macro_masters {
            lappend files $lib_dir/$master.lib
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
        dict set ::corner_files $corner $files
    }
}

# Cells that repair and the tree builder may pick
proc apply_dont_use {} {
    set_dont_use $::dont_use
}

# Hold is repaired by delay cells in front of each endpoint pin. The delay
# cells are barred from every other repair, which would take them for weak
# buffers.
source [file join [file dirname [info script]] hold_repair.tcl]

# Setup repair may also pad hold, with buffers on the nets that it sees, and
# such a net can be part of an accumulate loop. Those buffers come out
# again, and hold is repaired at the endpoints, where no loop runs.
proc repair_setup {margin args} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -setup -setup_margin $margin {*}$args
    set padding {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]] && [regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend padding [$inst getName]
        }
    }
    if {[llength $padding]} {
        remove_buffers {*}$padding
    }
    puts "repair_setup: [llength $padding] hold buffers of the setup repair taken out"
}

proc repair_hold {margin setup_margin args} {
    unset_dont_use $::hold_cells
    set left [repair_hold_at_endpoints $margin $setup_margin {*}$args]
    set_dont_use $::hold_cells
    return $left
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Both modes are timed together. The functional mode takes the corners' own
# scenes, and shift gets a scene at each corner with the same libraries.
# The flow frees scan_en and test_mode in both, so that the scan enable gets
# its buffer tree and every path of either setting is repaired.
proc read_constraints {} {
    read_sdc -mode func $::sdc_file
    read_sdc -mode shift $::shift_sdc_file
    set scenes [lmap scene [sta::scenes] { $scene name }]
    dict for {corner files} $::corner_files {
        if {"shift_$corner" ni $scenes} {
            define_scene shift_$corner -mode shift -liberty $files
        }
    }
    foreach mode {shift func} {
        set_mode $mode
        unset_case_analysis [get_ports [list $::scan_enable test_mode]]
    }
}

# Scene names of one corner in every mode
proc corner_scenes {corner} {
    list $corner shift_$corner
}

proc corner_worst_slack {kind corner} {
    tcl::mathfunc::min {*}[lmap scene [corner_scenes $corner] { sta::worst_slack $kind -scene $scene }]
}

proc corner_total_negative_slack {kind corner} {
    tcl::mathop::+ {*}[lmap scene [corner_scenes $corner] { sta::total_negative_slack $kind -scene $scene }]
}

proc set_parasitic_estimates {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

# Routed databases are extracted, earlier ones estimated from the placement.
# The platform has one set of extraction rules, so every scene reads the
# same SPEF.
proc stage_parasitics {spef} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        estimate_parasitics -placement
        return
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc load_stage {previous} {
    read_libraries
    read_db $::build_dir/$previous.odb
    set built [odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built]
    if {$built ne "NULL" && [$built getValue]} {
        set ::clock_tree_built 1
    }
    read_constraints
    set_parasitic_estimates
    apply_dont_use
}

# A stage after the tree marks its database, so that the next one reads the
# constraints with propagated clocks and port budgets from the mean arrival.
proc save_stage {stage} {
    set block [ord::get_db_block]
    if {[info exists ::clock_tree_built] && $::clock_tree_built
        && [odb::dbBoolProperty_find $block clock_tree_built] eq "NULL"} {
        odb::dbBoolProperty_create $block clock_tree_built 1
    }
    write_db $::build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------
# One line a stage in reports/stages.txt, and the stage's own report. Slack
# is setup at the slow corner and hold at both, in ps, over both modes.
proc report_stage {stage args} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set figures [dict create \
        cells       $cells \
        cell_area   [format %.0f $cell_area] \
        utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        wns_slow    [format %.1f [corner_worst_slack -max slow]] \
        tns_slow    [format %.0f [corner_total_negative_slack -max slow]] \
        hold_fast   [format %.1f [corner_worst_slack -min fast]] \
        hold_slow   [format %.1f [corner_worst_slack -min slow]]]
    foreach {name value} $args {
        dict set figures $name $value
    }
    dict set figures minutes [format %.1f [expr {([clock seconds] - $::stage_start) / 60.0}]]

    set line [format "%-12s" $stage]
    dict for {name value} $figures {
        append line [format "  %s %s" $name $value]
    }
    puts $line
    set table [open $::build_dir/reports/stages.txt a]
    puts $table $line
    close $table

    report_checks -path_delay max -scenes [corner_scenes slow] -group_path_count 5 -format full_clock_expanded \
        > $::build_dir/reports/$stage.setup.txt
    report_checks -path_delay min -scenes [corner_scenes fast] -group_path_count 5 -format full_clock_expanded \
        > $::build_dir/reports/$stage.hold.txt
}
