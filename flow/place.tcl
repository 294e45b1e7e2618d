# ============================================================================
# place.tcl : global placement
# ============================================================================
# The pins stand where the pin plan put them, so placement follows them.

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# The strip's blockage holds only during global placement. Left in place,
# it would fail the legality check on the taps and end cells under it.
set strip [create_blockage -region $strip_box -max_density $strip_density]
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $strip

# Long nets are buffered and the paths repaired before the timing is read.
# Unbuffered, one net of a weak scan flop gave 275 ps of slew and 157 ps
# of clock-to-output, and the slew repair alone left the crossbar's read
# paths behind chains of its smallest buffers.
estimate_parasitics -placement
repair_design
repair_setup $setup_margin {*}$repair_args

save_stage 6_place
report_stage 6_place
