# ============================================================================
# common.tcl : loading, saving and reporting shared by the stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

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
    dict for {corner process} $::corner_libs {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib
        foreach vt $::thresholds {
            if {$vt ne "LVT"} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        }
        foreach master $::macro_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

# Cells that repair and the tree builder may pick
proc apply_dont_use {} {
    set_dont_use $::dont_use
    unset_dont_use $::free_cells
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en and test_mode at 0. The flow frees
# them again so that shift paths into the scan inputs get hold repair too,
# and the test-mode bypass of the reset synchronizer stays timed.
proc read_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports [list $::scan_enable test_mode]]
}

proc set_parasitic_estimates {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

# Routed databases are extracted, earlier ones estimated from the placement.
# The platform has one set of extraction rules, so every corner reads the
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
    foreach corner [dict keys $::corner_libs] {
        read_spef -corner $corner $spef
    }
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
# is setup at the slow corner and hold at the fast one, in ps.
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
        wns_slow    [format %.1f [sta::worst_slack -max -corner slow]] \
        tns_slow    [format %.0f [sta::total_negative_slack -max -corner slow]] \
        hold_fast   [format %.1f [sta::worst_slack -min -corner fast]]]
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

    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        > $::build_dir/reports/$stage.setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
        > $::build_dir/reports/$stage.hold.txt
}
