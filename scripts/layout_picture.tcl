# ============================================================================
# layout_picture.tcl : small PNG of a layout from its DEF
# ============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen:
#   openroad -exit -no_init scripts/layout_picture.tcl
# with LAYOUT_DEF, LAYOUT_PNG and, if wanted, LAYOUT_WIDTH in pixels.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef
set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 800}]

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
# What is drawn
# ----------------------------------------------------------------------------
# The supply mesh, the signal wires and the fill would hide the floorplan, so
# the picture keeps the macros, the pins and the clock tree's wires.
set hidden {Nets/Power Nets/Ground Nets/Signal
            {Instances/Physical/Fill cell} Instances/Physical/Welltap Instances/Physical/Endcap}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

save_image -width $width {*}$options $png_file
