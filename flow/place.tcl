# ============================================================================
# place.tcl : global placement
# ============================================================================
# The pins stand where the pin plan put them, so placement follows them.
# Design-rule repair comes with the scan chains in the next stage.

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# The strip's blockage holds only during global placement. Left in place,
# it would fail the legality check on the taps and end cells under it.
set strip [create_blockage -region $strip_box -max_density $strip_density]
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $strip

save_stage 6_place
report_stage 6_place
