# ============================================================================
# flat_load.tcl : both levels of the four-lane top, flat
# ============================================================================
# Sourced by the flat checks in the timer, one corner and one mode a
# session. The environment names the files (FLAT_*), the corner as
# "name process" (FLAT_CORNER), the mode (FLAT_MODE), the lane instances
# expected (FLAT_LANES) and the core period (CORE_PERIOD). Every lane
# instance of the top's netlist is linked to the lane's own netlist and
# annotated with the lane's SPEF under its path. With FLAT_VIEW=model each
# lane instance is the lane's Liberty cell (FLAT_LANE_LIB) instead, as the
# top's own sign-off times it.

proc flat_fail {message} {
    puts "$::flat_check: FAIL, $message"
    exit 1
}

proc flat_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    flat_fail "$name is not set"
}

proc flat_file {name} {
    set file [flat_env $name]
    if {![file isfile $file] || [file size $file] == 0} {
        flat_fail "$name $file missing or empty"
    }
    return $file
}

# Thousands grouped with commas
proc count {value} {
    regsub -all {\d(?=(\d{3})+$)} $value {&,}
}

# A name as a pattern, with its brackets taken literally
proc literal {name} {
    string map {[ \\[ ] \\]} $name
}

set flat_start   [clock seconds]
set platform_dir [flat_env PLATFORM_DIR [file join [flat_env FLOW_HOME /opt/orfs/flow] platforms asap7]]
set top_netlist  [flat_file FLAT_TOP_NETLIST]
set top_spef     [flat_file FLAT_TOP_SPEF]
set top_module   [flat_env FLAT_TOP malaita_rc]
set lane_module  [flat_env FLAT_LANE_MODULE propagation_lane]
set lane_count   [flat_env FLAT_LANES 4]
set reports      [flat_env FLAT_REPORTS]
set mode         [flat_env FLAT_MODE func]
set view         [flat_env FLAT_VIEW flat]
set sdc          [flat_file [expr {$mode eq "shift" ? "FLAT_SHIFT_SDC" : "FLAT_SDC"}]]
lassign [flat_env FLAT_CORNER] corner process
flat_env CORE_PERIOD
if {$view eq "model"} {
    set lane_lib [flat_file FLAT_LANE_LIB]
} elseif {$lane_count > 0} {
    set lane_netlist [flat_file FLAT_LANE_NETLIST]
    set lane_spef    [flat_file FLAT_LANE_SPEF]
}
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# The sequential LVT file comes first, so that times are in ps and loads in
# fF as the constraints expect. Flat, the lane's own Liberty is not read,
# since its instances are linked to its netlist.
set lib_dir $platform_dir/lib/NLDM
set corner_files [list $lib_dir/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
    if {$vt ne "LVT"} {
        lappend corner_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    lappend corner_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        lappend corner_files $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
}
lappend corner_files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib
if {$view eq "model"} {
    lappend corner_files $lane_lib
}
foreach file $corner_files {
    if {![file isfile $file]} {
        flat_fail "library $file missing"
    }
    read_liberty $file
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fill, tap and decap cells have no timing view and link as black boxes.
if {$view ne "model" && $lane_count > 0} {
    read_verilog $lane_netlist
}
read_verilog $top_netlist
link_design $top_module

set lane_paths {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $lane_module} {
        lappend lane_paths [get_full_name $inst]
    }
}
set lane_paths [lsort -dictionary $lane_paths]
if {[llength $lane_paths] != $lane_count} {
    flat_fail "[llength $lane_paths] instances of $lane_module in $top_netlist, $lane_count expected"
}
foreach path $lane_paths {
    set inside [llength [get_cells -quiet [literal $path]/*]]
    if {$view eq "model" && [llength [get_lib_cells -quiet -of_objects [get_cells [literal $path]]]] != 1} {
        flat_fail "$path is not linked to the lane's Liberty"
    }
    if {$view ne "model" && !$inside} {
        flat_fail "$path holds no cells, so it is not linked to the lane's netlist"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A SPEF cut short reads without error, so every driver with a load must
# be annotated, which is checked once the timing graph is built.
if {[catch {read_spef $top_spef} message]} {
    flat_fail "$top_spef unreadable: $message"
}
foreach path [expr {$view eq "model" ? {} : $lane_paths}] {
    if {[catch {read_spef -path [literal $path] $lane_spef} message]} {
        flat_fail "$lane_spef unreadable under $path: $message"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's committed constraints of the mode, as the sign-off reads them,
# with propagated clocks and nothing freed
set ::clock_tree_built 1

# Flat, the lanes' registers move the mean clock arrival, and with it the
# register from which the top's port budgets count, by 3.2 ps at FF. With
# FLAT_PORT_REFERENCE the model session records the register that the top's
# own timing takes, and the flat session counts the budgets from it.
set reference_file [flat_env FLAT_PORT_REFERENCE none]
if {$reference_file ne "none" && $view ne "model"} {
    if {![file isfile $reference_file]} {
        flat_fail "port reference $reference_file missing"
    }
    set reference [string trim [read [set channel [open $reference_file]]]][close $channel]
    set text [read [set channel [open $sdc]]][close $channel]
    set original {set core [at_mean_arrival clk]}
    if {[regexp -all {set core \[at_mean_arrival clk\]} $text] != 1} {
        flat_fail "$sdc does not set the core budgets' reference exactly once"
    }
    set sdc [file join $reports flat_[file tail [file rootname $sdc]]_$corner.sdc]
    set channel [open $sdc w]
    puts -nonewline $channel [string map [list $original \
        "set core \[list -clock clk -reference_pin \[get_pins {[literal $reference]}\]\]"] $text]
    close $channel
}
read_sdc $sdc
if {$reference_file ne "none"} {
    set chosen [get_full_name [lindex [at_mean_arrival clk] end]]
    if {$view eq "model"} {
        set channel [open $reference_file w]
        puts $channel $chosen
        close $channel
    }
    puts "port reference: [expr {$view eq "model" ? $chosen : $reference}], flat mean at $chosen"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Leaf pins that a driver's wire reaches, across the levels
proc wire_loads {pin} {
    set loads {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                lappend loads [$edge to_pin]
            }
        }
        $edges finish
    }
    return $loads
}

sta::worst_slack_cmd max
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set counted 0
set headers 0
foreach {line number} [regexp -all -inline -line {^Found ([0-9]+) } $report] {
    incr headers
    incr counted $number
}
set listed [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $report] { set name }]
if {!$headers || $counted != [llength $listed]} {
    flat_fail "annotation report unparsed ($counted drivers counted, [llength $listed] listed)"
}

# A driver that loads nothing, such as a spare cell's, has no wire, and a
# cell output that no arc reaches, a tie cell's, never switches. The report
# gives names with their brackets escaped.
proc is_timed {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return 1
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        set found [$edges has_next]
        $edges finish
        if {$found} {
            return 1
        }
    }
    return 0
}

set bare {}
set constant 0
foreach name $listed {
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {![llength $pin]} {
        flat_fail "unannotated driver $name not found"
    }
    if {![llength [wire_loads $pin]]} {
        continue
    }
    if {[is_timed $pin]} {
        lappend bare $name
    } else {
        incr constant
    }
}
if {[llength $bare]} {
    flat_fail "[llength $bare] drivers with loads but no parasitics, first [join [lrange $bare 0 4] {, }]"
}

puts [format "flat: %s %s %s at %s, lane instances %s, %s cells, %d drivers without wire (%d of them constant), loaded in %d s" \
    $view $top_module $mode $corner [expr {[llength $lane_paths] ? [join $lane_paths " "] : "none"}] \
    [count [llength [get_cells -hierarchical *]]] [llength $listed] $constant [expr {[clock seconds] - $flat_start}]]
