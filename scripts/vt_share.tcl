# ============================================================================
# vt_share.tcl : threshold mix of the cells, SLVT limit
# ============================================================================
# Run from the project's root with the layout tool on a stage database:
#   STAGE=9_route <tool> scripts/vt_share.tcl
# Counts every standard cell but taps, fill and decaps, and fails when SLVT
# cells are more than the specification's 32% of them.

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_final"}]
set limit 32.0

read_libraries
read_db $build_dir/$stage.odb

set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%-6s %8s %8s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts [format "%-6s %8d %7.1f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "vt_share: FAIL, SLVT %.1f%% of %d cells is over %.0f%%" $share $total $limit]
} else {
    puts [format "vt_share: PASS, SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
}
puts "complete, verdicts: 1"
if {$share > $limit} {
    exit 1
}
