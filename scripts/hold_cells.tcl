# ============================================================================
# hold_cells.tcl : census of the hold-delay cells and their loads
# ============================================================================
# Run from the project's root with the layout tool on a stage database, with
# the slow corner's libraries loaded:
#   STAGE=11_final CORNER_LIBS="slow SS" <tool> scripts/hold_cells.tcl
# A hold-delay cell is an HB1xp67 to HB4xp67 of any threshold, or a buffer
# that the hold repair named hold*. Each chain of them is followed from the
# net that feeds it to the pins that it ends at. The accumulate loop of each
# bank is counted from its write_data registers to their own D pins and to
# the bank's write port.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_final"}]
set banks 16

proc fail {message} {
    puts "hold_cells: FAIL, $message"
    exit 1
}

# Thousands grouped with commas
proc count {value} {
    regsub -all {\d(?=(\d{3})+$)} $value {&,}
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
# Routed stages are timed on their own extracted SPEF and earlier ones on
# the placement estimate.
set spefs {10_route route.spef 10_1_eco eco.spef 11_final final.spef}
if {![file isfile $build_dir/$stage.odb]} {
    fail "database $build_dir/$stage.odb missing"
}
load_stage $stage
if {[dict exists $spefs $stage]} {
    set spef $build_dir/[dict get $spefs $stage]
    if {![file isfile $spef] || [file size $spef] == 0} {
        fail "extracted parasitics $spef missing or empty"
    }
    if {[catch {read_spef $spef} message]} {
        fail "$spef unreadable: $message"
    }
} else {
    estimate_parasitics -placement
}
set corner [lindex $corner_libs 0]
set scene [lindex [corner_scenes $corner] 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Hold-delay cells
# ----------------------------------------------------------------------------
set hold_cells {}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^HB[1-4]xp67_ASAP7_75t_} $name] && ![string match hold* [$inst getName]]} {
        continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        fail "[$inst getName] ($name) is not a single-input buffer"
    }
    dict set hold_cells $inst [list [lindex $inputs 0] [lindex $outputs 0]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict lappend masters $name $area
}

puts [format "%-22s %7s %10s" master cells "area um2"]
set total_area 0.0
foreach name [lsort [dict keys $masters]] {
    set areas [dict get $masters $name]
    set area [tcl::mathop::+ {*}$areas]
    set total_area [expr {$total_area + $area}]
    puts [format "%-22s %7d %10.2f" $name [llength $areas] $area]
}
puts [format "%-22s %7d %10.2f" total [dict size $hold_cells] $total_area]

# ----------------------------------------------------------------------------
# Chains and their ends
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

proc end_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -glob -- $cell {
        ICG* {
            return [expr {$pin eq "CLK" ? "register" : "enable"}]
        }
        SDF* {
            return [expr {$pin eq "SI" ? "scan" : $pin eq "D" ? "data" : "register"}]
        }
        DFF* - ASYNC_DFF* {
            return [expr {$pin eq "D" ? "data" : "register"}]
        }
        DHL* - DLL* {
            return register
        }
    }
    set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects [sta::db_to_sta_pin $iterm]]]
    if {![llength $lib_cell]} {
        fail "[$iterm getInst] ($cell) has no timing library cell"
    }
    if {[get_property $lib_cell is_sequential]} {
        fail "register $cell is of no known kind, at [[$iterm getInst] getName]/$pin"
    }
    return gate
}

# A chain starts at a hold cell that no other hold cell drives. Its cells
# form a tree, so every end is reached once.
set chains 0
set visited {}
set ends {}
set repaired {}
set kind_chains {}
set kind_cells {}
set depths {}
dict for {inst pins} $hold_cells {
    lassign $pins input output
    set feed [$input getNet]
    if {$feed ne "NULL"} {
        set driver [$feed getFirstOutput]
        if {$driver ne "NULL" && [dict exists $hold_cells [$driver getInst]]} {
            continue
        }
    }
    incr chains
    set chain_kinds {}
    set stack [list [list $inst {}]]
    while {[llength $stack]} {
        lassign [lindex $stack end] cell above
        set stack [lrange $stack 0 end-1]
        if {[dict exists $visited $cell]} {
            fail "hold cell [$cell getName] reached twice"
        }
        dict set visited $cell 1
        set above [concat $above [list $cell]]
        set net [[lindex [dict get $hold_cells $cell] 1] getNet]
        set loads {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend loads port
                }
            }
        }
        if {![llength $loads]} {
            fail "hold cell [$cell getName] drives nothing"
        }
        foreach load $loads {
            if {$load eq "port"} {
                set kind port
            } elseif {[dict exists $hold_cells [$load getInst]]} {
                lappend stack [list [$load getInst] $above]
                continue
            } else {
                set kind [end_kind $load]
            }
            dict incr ends $kind
            if {[lsearch -glob [lmap upstream $above { $upstream getName }] hold*] >= 0} {
                dict incr repaired $kind
            }
            dict set chain_kinds $kind 1
            foreach upstream $above {
                dict set kind_cells $kind $upstream 1
            }
            dict lappend depths $kind [llength $above]
        }
    }
    foreach kind [dict keys $chain_kinds] {
        dict incr kind_chains $kind
    }
}
if {[dict size $visited] != [dict size $hold_cells]} {
    fail "[expr {[dict size $hold_cells] - [dict size $visited]}] hold cells lie on no chain from a feeding net"
}

# A chain that fans out to several kinds counts under each, so the chain
# and cell columns add up to more than the totals. Other repairs also use
# HB1xp67 as a buffer, so the ends and cells behind a hold* cell are shown
# apart.
puts ""
puts [format "%-20s %7s %9s %7s %7s %7s %10s" "chain end" ends "via hold*" chains cells hold* "mean depth"]
set summary {}
dict for {kind label} $kinds {
    if {![dict exists $ends $kind]} {
        continue
    }
    set lengths [dict get $depths $kind]
    set cells [dict keys [dict get $kind_cells $kind]]
    set repair [llength [lmap inst $cells { expr {[string match hold* [$inst getName]] ? $inst : [continue]} }]]
    set behind [expr {[dict exists $repaired $kind] ? [dict get $repaired $kind] : 0}]
    puts [format "%-20s %7d %9d %7d %7d %7d %10.2f" $label [dict get $ends $kind] $behind [dict get $kind_chains $kind] \
        [llength $cells] $repair [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]]
    lappend summary "[count [dict get $ends $kind]] $label"
}
set end_total [tcl::mathop::+ {*}[dict values $ends]]
set repair [llength [lmap inst [dict keys $hold_cells] { expr {[string match hold* [$inst getName]] ? $inst : [continue]} }]]
puts [format "%-20s %7d %9d %7d %7d %7d" total $end_total [tcl::mathop::+ 0 {*}[dict values $repaired]] \
    $chains [dict size $hold_cells] $repair]

# ----------------------------------------------------------------------------
# Accumulate loop
# ----------------------------------------------------------------------------
# The loop runs from a bank's write_data registers through logic to their
# own D pins, and the write port takes the same registers to the bank's
# register file. Cones stop at registers, latches, clock gates and macros.
proc stops_cone {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc forward_cone {iterms} {
    set cone {}
    set nets [lmap iterm $iterms { $iterm getNet }]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $cone $inst] || [stops_cone $inst]} {
                continue
            }
            dict set cone $inst 1
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    return $cone
}

proc backward_cone {iterms} {
    set cone {}
    set nets [lmap iterm $iterms { $iterm getNet }]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $cone $inst] || [stops_cone $inst]} {
            continue
        }
        dict set cone $inst 1
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend nets [$pin getNet]
            }
        }
    }
    return $cone
}

proc loop_hold_cells {forward backward} {
    lmap inst [dict keys $forward] {
        expr {[dict exists $backward $inst] && [dict exists $::hold_cells $inst] ? $inst : [continue]}
    }
}

# Hold cells on a path, each with its delay from the driver before it
proc path_hold_cells {path_end} {
    set cells {}
    set driven 0.0
    foreach point [$path_end points] {
        set pin [$point pin]
        set arrival [sta::time_sta_ui [$point arrival]]
        if {![$pin is_driver]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [dict exists $::hold_cells $inst]} {
            lappend cells [list [$inst getName] [expr {$arrival - $driven}]]
        }
        set driven $arrival
    }
    return $cells
}

proc worst_path {from to scene} {
    lindex [find_timing_paths -from $from -to $to -scenes $scene -path_delay max \
                -group_path_count 1 -endpoint_path_count 1] 0
}

set bank_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.write_data} [string map {\\ {}} [$inst getName]] -> bank]
        && [stops_cone $inst]} {
        dict lappend bank_registers $bank $inst
    }
}

puts ""
puts [format "%-4s %5s %6s %6s %6s  %-6s %8s %6s %8s  %s" \
    bank regs loop write both path slack cells "delay" "hold cells on the worst path"]
set on_loop {loop {} write {} both {}}
set worst_loop ""
for {set bank 0} {$bank < $banks} {incr bank} {
    set registers [expr {[dict exists $bank_registers $bank] ? [dict get $bank_registers $bank] : {}}]
    set macro [$block findInst "g_bank\\\[$bank\\\].u_bank.ram.regfile"]
    if {![llength $registers] || $macro eq "NULL"} {
        fail "bank $bank has no write_data registers or no register file"
    }
    set outputs {}
    foreach inst $registers {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                lappend outputs $pin
            }
        }
    }
    set data_pins [lmap inst $registers { $inst findITerm D }]
    set clock_pins [lmap inst $registers { $inst findITerm CLK }]
    set write_pins [lmap pin [$macro getITerms] {
        expr {[regexp {^w(en|addr|data|mask)_in} [[$pin getMTerm] getName]] ? $pin : [continue]}
    }]
    if {"NULL" in $data_pins || "NULL" in $clock_pins || ![llength $write_pins]} {
        fail "bank $bank has write_data registers without D or CLK, or a register file without write pins"
    }

    set forward [forward_cone $outputs]
    set loop [loop_hold_cells $forward [backward_cone $data_pins]]
    set write [loop_hold_cells $forward [backward_cone $write_pins]]
    set both [lsort -unique [concat $loop $write]]
    foreach {name cells} [list loop $loop write $write both $both] {
        foreach inst $cells {
            dict set on_loop $name $inst 1
        }
    }

    set starts [lmap pin $clock_pins { sta::db_to_sta_pin $pin }]
    foreach {label targets} [list loop $data_pins write $write_pins] {
        set path [worst_path $starts [lmap pin $targets { sta::db_to_sta_pin $pin }] $scene]
        if {$path eq ""} {
            fail "bank $bank has no constrained $label path from write_data at $scene"
        }
        set slack [sta::time_sta_ui [$path slack]]
        set cells [path_hold_cells $path]
        set delay [tcl::mathop::+ 0.0 {*}[lmap cell $cells { lindex $cell 1 }]]
        set names [join [lmap cell $cells { format "%s %.0f" {*}$cell }] ", "]
        if {$label eq "loop"} {
            puts [format "%-4d %5d %6d %6d %6d  %-6s %8.1f %6d %8.1f  %s" $bank [llength $registers] \
                [llength $loop] [llength $write] [llength $both] $label $slack [llength $cells] $delay $names]
            if {$worst_loop eq "" || $slack < [lindex $worst_loop 1]} {
                set worst_loop [list $bank $slack [llength $cells] $delay]
            }
        } else {
            puts [format "%-4s %5s %6s %6s %6s  %-6s %8.1f %6d %8.1f  %s" "" "" "" "" "" $label \
                $slack [llength $cells] $delay $names]
        }
    }
}

puts [format "%-4s %5d %6d %6d %6d" all [llength [concat {*}[dict values $bank_registers]]] \
    [dict size [dict get $on_loop loop]] [dict size [dict get $on_loop write]] [dict size [dict get $on_loop both]]]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts ""
puts "hold_cells: [count [dict size $hold_cells]] cells of [format %.1f $total_area] um2 in [count $chains] chains,\
    ending at [join $summary {, }]"
lassign $worst_loop bank slack cells delay
puts [format "hold_cells: %s on the banks' write_data loops, %s with the write ports, worst loop in bank %d\
    at %s (%.1f ps) carries %d of them (%.0f ps)" [count [dict size [dict get $on_loop loop]]] \
    [count [dict size [dict get $on_loop both]]] $bank $scene $slack $cells $delay]
