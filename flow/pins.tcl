# ============================================================================
# pins.tcl : port placement by interface and edge
# ============================================================================
# Sourced again by place.tcl once cells have positions, with the design
# already loaded.

if {![info exists pins_reused]} {
    source [file join [file dirname [info script]] common.tcl]
    load_stage 2_macros
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Edge spans from the macros
# ----------------------------------------------------------------------------
# The AXI pins sit above the record buffers and their channel. Side pins keep
# above the bank stacks in the lower corners, whose M4 obstructions would
# block a pin beside them.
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
set side_low [expr {$bank_top + $macro_halo}]
set side_high [expr {$die_height - $core_margin}]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set north [get_ports $north_pins]
set east [get_ports $east_pins]
set west [get_ports $west_pins]
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $north_low $north_high]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $side_low $side_high]

# The core clock enters at the height of the die's centre, so that its trunk
# runs straight east to the middle of the tree.
set centre [expr {$die_height / 2.0}]
if {$centre < $side_low + 1.0} {
    set centre [expr {$side_low + 1.0}]
}
set_io_pin_constraint -pin_names [get_ports clk] -region [format "left:%.3f-%.3f" [expr {$centre - 0.5}] [expr {$centre + 0.5}]]
set_io_pin_constraint -pin_names [get_ports [lsearch -all -inline -not $west_pins clk]] \
    -region [format "left:%.3f-%.3f" $side_low $side_high]

place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north -corner_avoidance $core_margin

if {![info exists pins_reused]} {
    save_stage 3_pins
    report_stage 3_pins
}
