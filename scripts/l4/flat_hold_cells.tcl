# ============================================================================
# flat_hold_cells.tcl : hold-delay cells of both levels by cause
# ============================================================================
# Run from the project's root in the timer, at the slow corner in the
# functional mode (see flat_load.tcl). A hold-delay cell is an HB1xp67 to
# HB4xp67 of any threshold, or a buffer that the hold repair named hold*.
# Each chain of them is followed from the net that feeds it to the pins
# that it ends at, across the lane boundary, and counted at the level that
# holds its first cell. It fails where a hold cell lies on a bank's
# accumulate loop, from the bank's write_data registers to their own D
# pins. Those on the way from the same registers to the bank's write port
# are counted apart.

set flat_check hold_cells
source [file join [file dirname [info script]] flat_load.tcl]

set banks [flat_env FLAT_BANKS 16]

proc level_of {name} {
    if {[regexp {^(g_lane\[[0-9]+\]\.u_lane)/} [string map {\\ {}} $name] -> lane]} {
        return $lane
    }
    return top
}

proc short_name {name} {
    lindex [split [string map {\\ {}} $name] /] end
}

proc wire_driver {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                $edges finish
                return [$edge from_pin]
            }
        }
        $edges finish
    }
    return ""
}

# ----------------------------------------------------------------------------
# Hold-delay cells
# ----------------------------------------------------------------------------
set hold_cells {}
set masters {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {![regexp {^HB[1-4]xp67_ASAP7_75t_} $master] && ![string match hold* [short_name $name]]} {
        continue
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        flat_fail "$name ($master) is not a single-input buffer"
    }
    dict set hold_cells $name [list [lindex $inputs 0] [lindex $outputs 0] [level_of $name]]
    dict incr masters [list [level_of $name] $master]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# Kinds are taken from the cell and pin names of the platform. Every SDFH
# and SDFL pin but SI and D, and every latch pin, is another register pin.
set kinds {
    gate     "gate inputs"
    scan     "scan inputs"
    data     "D pins"
    register "other register pins"
    enable   "clock-gate enables"
    macro    "macro pins"
    port     "output ports"
}

proc end_kind {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {[regexp {^fake} $master]} {
        return macro
    }
    switch -glob -- $master {
        ICG* {
            return [expr {$name eq "CLK" ? "register" : "enable"}]
        }
        SDF* {
            return [expr {$name eq "SI" ? "scan" : $name eq "D" ? "data" : "register"}]
        }
        DFF* - ASYNC_DFF* {
            return [expr {$name eq "D" ? "data" : "register"}]
        }
        DHL* - DLL* {
            return register
        }
    }
    if {![llength [get_lib_cells -quiet -of_objects $cell]]} {
        flat_fail "[get_full_name $cell] ($master) has no timing library cell"
    }
    if {[dict exists $::registers [get_full_name $cell]]} {
        flat_fail "register $master is of no known kind, at [get_full_name $pin]"
    }
    return gate
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# A chain starts at a hold cell that no other hold cell drives. Its cells
# form a tree, so every end is reached once. A key of the tables below is
# the level of the chain's first cell and the kind of the end.
set chains 0
set visited {}
set ends {}
set crossing {}
set kind_chains {}
set kind_cells {}
set depths {}
dict for {name entry} $hold_cells {
    lassign $entry input output level
    # A port's pin names no cell of its own, and the timer answers with the
    # cells on its net, so a cell that a port drives starts a chain
    set driver [wire_driver $input]
    if {$driver ne "" && ![llength [get_ports -quiet [get_full_name $driver]]]
        && [dict exists $hold_cells [get_full_name [get_cells -of_objects $driver]]]} {
        continue
    }
    incr chains
    set chain_kinds {}
    set stack [list [list $name {}]]
    while {[llength $stack]} {
        lassign [lindex $stack end] cell above
        set stack [lrange $stack 0 end-1]
        if {[dict exists $visited $cell]} {
            flat_fail "hold cell $cell reached twice"
        }
        dict set visited $cell 1
        lappend above $cell
        set loads [wire_loads [lindex [dict get $hold_cells $cell] 1]]
        if {![llength $loads]} {
            flat_fail "hold cell $cell drives nothing"
        }
        foreach load $loads {
            set load_name [get_full_name $load]
            if {![llength [get_ports -quiet $load_name]]} {
                set load_cell [get_full_name [get_cells -of_objects $load]]
                if {[dict exists $hold_cells $load_cell]} {
                    lappend stack [list $load_cell $above]
                    continue
                }
            }
            set key [list $level [end_kind $load]]
            dict incr ends $key
            if {[level_of $load_name] ne $level} {
                dict incr crossing $key
            }
            dict set chain_kinds $key 1
            foreach upstream $above {
                dict set kind_cells $key $upstream 1
            }
            dict lappend depths $key [llength $above]
        }
    }
    foreach key [dict keys $chain_kinds] {
        dict incr kind_chains $key
    }
}
if {[dict size $visited] != [dict size $hold_cells]} {
    flat_fail "[expr {[dict size $hold_cells] - [dict size $visited]}] hold cells lie on no chain from a feeding net"
}

# ----------------------------------------------------------------------------
# Census by level
# ----------------------------------------------------------------------------
# The lane instances are copies of one layout, so each must show the same
# census, and the lane's row is its first instance's. A chain that fans out
# to several kinds counts under each. Ends across the boundary are those in
# another level than the chain's first cell.
set levels [concat top $lane_paths]
set census {}
foreach level $levels {
    set row {}
    dict for {kind label} $kinds {
        set key [list $level $kind]
        if {[dict exists $ends $key]} {
            lappend row $kind [dict get $ends $key]
        }
    }
    dict set census $level $row
}
foreach lane [lrange $lane_paths 1 end] {
    if {[dict get $census $lane] ne [dict get $census [lindex $lane_paths 0]]} {
        flat_fail "$lane has another hold-cell census than [lindex $lane_paths 0]"
    }
}

puts ""
puts [format "%-18s %-22s %7s" level master cells]
foreach key [lsort [dict keys $masters]] {
    puts [format "%-18s %-22s %7d" {*}$key [dict get $masters $key]]
}

puts ""
puts [format "%-18s %-20s %7s %8s %7s %7s %10s" level "chain end" ends crossing chains cells "mean depth"]
set summary {}
foreach level [lrange $levels 0 1] {
    set level_ends 0
    dict for {kind label} $kinds {
        set key [list $level $kind]
        if {![dict exists $ends $key]} {
            continue
        }
        set lengths [dict get $depths $key]
        set across [expr {[dict exists $crossing $key] ? [dict get $crossing $key] : 0}]
        puts [format "%-18s %-20s %7d %8d %7d %7d %10.2f" $level $label [dict get $ends $key] $across \
            [dict get $kind_chains $key] [dict size [dict get $kind_cells $key]] \
            [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]]
        incr level_ends [dict get $ends $key]
    }
    set level_cells [llength [lmap {name entry} $hold_cells { expr {[lindex $entry 2] eq $level ? 1 : [continue]} }]]
    lappend summary "$level [count $level_cells] cells, [count $level_ends] ends"
}

# ----------------------------------------------------------------------------
# Accumulate loops
# ----------------------------------------------------------------------------
# The loop runs from a bank's write_data registers through logic to their
# own D pins, and the write port takes the same registers to the bank's
# register file. Cones follow the timing graph and stop at registers,
# latches, clock gates and macros.
proc stops_cone {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return 1
    }
    set cell [get_cells -of_objects $pin]
    regexp {^(fake|SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [get_property $cell ref_name]
}

proc cone {pins direction} {
    set cone {}
    set seen {}
    set pending $pins
    while {[llength $pending]} {
        set pin [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach vertex [$pin vertices] {
            set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
            while {[$edges has_next]} {
                set edge [$edges next]
                set next [expr {$direction eq "forward" ? [$edge to_pin] : [$edge from_pin]}]
                set key [get_full_name $next]
                if {[dict exists $seen $key] || [stops_cone $next]} {
                    continue
                }
                dict set seen $key 1
                dict set cone [get_full_name [get_cells -of_objects $next]] 1
                lappend pending $next
            }
            $edges finish
        }
    }
    return $cone
}

puts ""
puts [format "%-4s %5s %7s %6s %6s  %s" bank regs forward loop write "first hold cells on a loop"]
set on_loop {}
set on_write {}
for {set bank 0} {$bank < $banks} {incr bank} {
    set registers [get_cells -quiet [literal "g_bank\[$bank\].u_bank.write_data"]*]
    set macro [get_cells -quiet [literal "g_bank\[$bank\].u_bank.ram.regfile"]]
    if {![llength $registers] || [llength $macro] != 1} {
        flat_fail "bank $bank has no write_data registers or no register file"
    }
    set outputs [get_pins -of_objects $registers -filter "direction == output"]
    set data_pins {}
    foreach pin [get_pins -of_objects $registers -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend data_pins $pin
        }
    }
    set write_pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[regexp {^w(en|addr|data|mask)_in} [get_property $pin lib_pin_name]]} {
            lappend write_pins $pin
        }
    }
    if {[llength $data_pins] != [llength $registers] || ![llength $write_pins]} {
        flat_fail "bank $bank has write_data registers without D or a register file without write pins"
    }
    set forward [cone $outputs forward]
    set loop {}
    set write {}
    dict for {cell unused} [cone $data_pins backward] {
        if {[dict exists $forward $cell] && [dict exists $hold_cells $cell]} {
            lappend loop $cell
        }
    }
    dict for {cell unused} [cone $write_pins backward] {
        if {[dict exists $forward $cell] && [dict exists $hold_cells $cell]} {
            lappend write $cell
        }
    }
    puts [format "%-4d %5d %7d %6d %6d  %s" $bank [llength $registers] [dict size $forward] \
        [llength $loop] [llength $write] [join [lrange $loop 0 3] {, }]]
    foreach cell $loop {
        dict set on_loop $cell 1
    }
    foreach cell $write {
        dict set on_write $cell 1
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts ""
puts "hold_cells: [count [dict size $hold_cells]] cells in [count $chains] chains; [join $summary {; }]\
    [expr {[llength $lane_paths] > 1 ? "(every lane alike)" : ""}]"
set write_note "[count [dict size $on_write]] between the write_data registers and the write ports"
if {[dict size $on_loop]} {
    puts "hold_cells: FAIL, [dict size $on_loop] hold cells on the banks' accumulate loops, $write_note"
} else {
    puts "hold_cells: PASS, no hold cell on any of the $banks banks' accumulate loops, $write_note"
}

# Count over both levels, every lane copy included
set aim [flat_env FLAT_HOLD_CELL_AIM]
set total [dict size $hold_cells]
puts "hold_cells_aim: [expr {$total <= $aim ? "PASS" : "FAIL"}], [count $total] hold-delay cells over both levels,\
    aim [count $aim] or fewer"
puts "complete, verdicts: 2"
if {[dict size $on_loop] || $total > $aim} {
    exit 1
}
