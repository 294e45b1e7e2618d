# ============================================================================
# final.tcl : four-lane top final database, DEF, netlist and timing
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 10_${eco_rounds}_eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Database and DEF are written ahead of extraction, which would drop the
# router's patches from them.
save_stage 11_final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# ----------------------------------------------------------------------------
# Extracted timing at both corners
# ----------------------------------------------------------------------------
stage_parasitics $build_dir/final.spef
report_stage 11_final

# ----------------------------------------------------------------------------
# Static IR drop estimate
# ----------------------------------------------------------------------------
# Fed along the M9 straps, with the timer's default activity at the slow
# corner. Sign-off judges drop with its own resistances and the workload's
# activity.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS
}
