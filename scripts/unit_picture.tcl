# ============================================================================
# unit_picture.tcl : placement picture with cells coloured by unit
# ============================================================================
# Run in openroad's GUI with QT_QPA_PLATFORM=offscreen:
#   openroad -gui -exit -no_init scripts/unit_picture.tcl
# with LAYOUT_DEF, LAYOUT_PNG and, if wanted, LAYOUT_WIDTH in pixels.
# Highlights need the GUI, which the offscreen platform runs without a
# display. The GUI exits with 0 even after an error, so only the PASS line
# at the end tells that the picture was made.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef
set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 900}]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach library {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${library}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeregfile_128x64.lef
if {[info exists ::env(LAYOUT_LEFS)]} {
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
}
read_def $def_file

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Flat synthesis keeps the RTL hierarchy only in the names of registers,
# clock gates and macros, so only these carry a unit's colour. The GUI has
# eight highlight groups with fixed colours, which the legend repeats.
set group_colors {green yellow cyan magenta red #008000 #800080 blue}
set units {
    "propagation lanes"  {g_lane*}        2
    "update crossbar"    {u_crossbar.*}   1
    "accumulator banks"  {g_bank*}        4
    "offset unit"        {u_offsets.*}    3
    "sequencer"          {u_sequencer.*}  0
    "AXI reader"         {u_reader.*}     6
    "record buffers"     {u_records.*}    7
    "register port"      {u_regs.*}       5
}

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach {unit pattern group} $units {
        if {[string match $pattern $name]} {
            gui::highlight_inst $name $group
            dict incr counts $unit
            if {[[$inst getMaster] isBlock]} {
                dict incr counts "$unit macros"
            }
            break
        }
    }
}

set missing 0
foreach {unit pattern group} $units {
    set cells [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
    set macros [expr {[dict exists $counts "$unit macros"] ? [dict get $counts "$unit macros"] : 0}]
    puts [format "%-20s %-16s group %d  %6d cells  %2d macros" $unit $pattern $group $cells $macros]
    if {!$cells} {
        incr missing
    }
}
if {$missing} {
    puts "unit_picture: FAIL, $missing units match no instance"
    exit 1
}

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
# The picture is widened to the right of the die, where one label a unit is
# written in the unit's colour.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set legend_x [expr {$die_width + 4.0}]
set legend_step [expr {$die_height / 12.0}]

set row 0
foreach {unit pattern group} $units {
    set y [expr {$die_height - ($row + 1.5) * $legend_step}]
    gui::add_label $legend_x $y $unit "left center" [lindex $group_colors $group] 14
    incr row
}
foreach line {"not coloured: logic cells," "summary store, reset"} {
    set y [expr {$die_height - ($row + 2) * $legend_step}]
    gui::add_label $legend_x $y $line "left center" white 11
    incr row
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock
            {Instances/Physical/Fill cell} Instances/Physical/Welltap Instances/Physical/Endcap}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

set area [list 0 0 [expr {$die_width * 1.3}] $die_height]
save_image -width $width -area $area {*}$options $png_file
puts "unit_picture: PASS, [expr {[llength $units] / 3}] units coloured in $png_file"
