# ============================================================================
# settings_release_1_7.tcl : the top's settings on release 1.7's floorplan
# ============================================================================
# The summary store and the record buffers as release 1.7 placed them, and
# the AXI pins centred on the die, for make l4-floorplan-fail

source flow/l4/settings.tcl

#   macro      x         orient
setting ram_places {
    summary    56.132   MY
    record_0  103.382   MY
    record_1  166.632   R0
}
setting north_pin_centre 151.632
