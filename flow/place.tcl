# ============================================================================
# place.tcl : global placement with the pins placed again
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement and pins
# ----------------------------------------------------------------------------
# A quick placement that ignores the pins gives place_pins the cells' real
# neighbourhoods, within the same edge spans as before.
global_placement -skip_io -density $place_density
set pins_reused 1
source [file join [file dirname [info script]] pins.tcl]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

save_stage 6_place
report_stage 6_place
