# ============================================================================
# taps.tcl : tap and end cells of the lane
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 1_floorplan

tapcell \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -distance       $tap_distance

save_stage 2_taps
report_stage 2_taps
