# ============================================================================
# pdn.tcl : four-lane top grid, joined to the lanes' straps
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 3_pins

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on every row, M5 and M6 straps at a pitch that crosses
# every bank macro with several pairs, sparser M7 to leave most of that
# layer to signals, and an M8 and M9 mesh whose M9 straps are the block's
# pins. Each layer's pairs are centred on the core, so that both edges are
# as close to a strap as the middle is.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach {layer strap extent} [list \
    M5 $m5_strap [$core dx] \
    M6 $m6_strap [$core dy] \
    M7 $m7_strap [$core dx] \
    M8 $m8_strap [$core dy] \
    M9 $m9_strap [$core dx]] {
    lassign $strap width spacing pitch
    set pair [expr {2 * $width + $spacing}]
    set offset [expr {fmod(double($extent) / $dbu - $pair, $pitch) / 2.0}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset [format %.3f $offset]
}

# The default via arrays between M6 and M7, and between M8 and M9, break
# the cut spacing of the DRC deck, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macro supply pins are M4 bars across the whole macro. The core's M5 straps
# pass over them, and this grid drops the vias where they cross.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Lanes
# A lane's straps are its supply pins. The core grid stops at the lane's
# halo below M6, and this grid drops vias from the M6 straps onto them.
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE \
    -halo [lrepeat 4 $lane_halo]
add_pdn_connect -grid lanes -layers [list $lane_supply_layer M6]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
report_stage 4_pdn
