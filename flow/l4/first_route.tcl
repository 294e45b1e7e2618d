# ============================================================================
# first_route.tcl : the route stage's first global route and its limits
# ============================================================================
# Routes the tree stage globally as the route stage does and writes the
# report of nets over a limit, with no repair and nothing saved, so that
# the floorplan check can judge a floorplan whose repair would not end.

source [file join [file dirname [info script]] .. common.tcl]

load_stage 8_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
source [file join [file dirname [info script]] route_limits.tcl]
