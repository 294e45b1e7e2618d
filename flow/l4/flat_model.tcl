# ============================================================================
# flat_model.tcl : derivative's timing model from both levels flat
# ============================================================================
# One corner a session, in the timer. Both levels are loaded as the flat
# checks load them, each lane from its netlist and SPEF, with constraints
# that carry no set_driving_cell, which the writer would count into every
# arc. HANDOFF_FILE names the Liberty written.

set flat_check handoff_model
source scripts/l4/flat_load.tcl

set output  $::env(HANDOFF_FILE)
set library [file rootname [file tail $output]]
write_timing_model -library_name $library -cell_name malaita_rc $output.raw

set header [list \
    "malaita_rc, four-lane derivative, functional mode timing model at $process," \
    "from both levels of the final layout timed flat, each lane by its netlist" \
    "and extracted wires. scan_en and test_mode are held at 0 and have no arcs." \
]
set channel [open $output.raw]
set text [read $channel]
close $channel
set channel [open $output w]
puts -nonewline $channel "/*\n * [join $header "\n * "]\n */\n$text"
close $channel
file delete $output.raw
puts "handoff_model: PASS, $output"
exit 0
