# ============================================================================
# handoff.tcl : abstract LEF and timing models of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# View (lef or liberty) and its folder
set view        $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Each layer in use is blocked over the whole outline, pins aside. Signals
# and mesh fill M1 to M9, so the top routes around the block and meets its
# supplies at the M9 pins.
if {$view eq "lef"} {
    read_db $build_dir/11_final.odb
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    exit 0
}

if {$view ne "liberty"} {
    error "HANDOFF_VIEW must be lef or liberty, not $view"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# With a second corner loaded the model takes the slow clock-to-output at
# every corner, so the session must hold exactly one.
if {[dict size $corner_libs] != 1} {
    error "a timing model needs one corner in CORNER_LIBS, not {$corner_libs}"
}
set corner [lindex $corner_libs 0]
set process [lindex $corner_libs 1]

# The test controls stay free, as in the flow, so that the model also holds
# the scan and test-mode arcs.
load_stage 11_final
read_spef -corner $corner $build_dir/final.spef

set library_name ${design}_[string tolower $process]
write_timing_model -scene $corner -library_name $library_name -cell_name $design \
    $handoff_dir/$library_name.lib
