# ============================================================================
# pdn.tcl : lane power grid from the cell rails to the M5 pins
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
# M1 and M2 rails on every row and M5 straps in pairs, centred on the core.
# The straps are the lane's supply pins, and M6 and above stay free for the
# top's grid and signals.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
lassign $m5_strap width spacing pitch
set pair [expr {2 * $width + $spacing}]
set offset [expr {fmod(double([$core dx]) / $dbu - $pair, $pitch) / 2.0}]
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
    -offset [format %.3f $offset] -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
report_stage 4_pdn
