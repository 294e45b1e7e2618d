# ============================================================================
# synth.tcl : gatesyn synthesis of malaita_rc at the slow corner
# ============================================================================
# Words: file list, SDC, netlist, report folder, and "units" for a run that
# keeps the units apart and writes only their cell counts. A level other
# than the two-lane block names its top in SYNTH_TOP, and a top that holds
# hardened blocks names them in SYNTH_BLACKBOXES and their slow Liberty in
# SYNTH_BLOCK_LIBS.

lassign $argv file_list sdc_file netlist report_dir style
proc from_env {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set top        [from_env SYNTH_TOP malaita_rc]
set blackboxes [from_env SYNTH_BLACKBOXES {}]
set block_libs [from_env SYNTH_BLOCK_LIBS {}]
file mkdir $report_dir

set_thread_count [from_env SYNTH_THREADS 8]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The sequential LVT file comes first and sets ps and fF. Flops, latches and
# clock gates stay LVT, logic mixes LVT, RVT and SLVT, and the two SRAM macros
# come last because their files are in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach lib $block_libs {
    read_liberty $lib
}

# The platform keeps the fractional-drive cells out of its rows. Scan flops
# come in at layout, and the wide flops with a Q output have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {(//|#).*} $line ""]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list
set blackbox_args {}
foreach box $blackboxes {
    lappend blackbox_args -blackbox $box
}
read_rtl -top $top {*}$blackbox_args {*}$sources

# Registers pair by name with the RTL and store its value, never the
# complement, so that the equivalence and register checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$style eq "units"} {
    set units {axi_reader record_buffer summary_store sequencer propagation_lane update_crossbar accumulator_bank offset_unit ahb_regs}
    set_keep_hierarchy -across [lmap unit $units {expr {$unit in $blackboxes ? [continue] : $unit}}]
}

read_sdc -read_dir /opt/signoff $sdc_file

# A clock gate whose enable is constant would otherwise go
set_dont_touch [get_cells -hierarchical *.icg]

# Both tie cells of every revision bit stay, so that a revision is metal alone
set_dont_touch [get_cells -hierarchical {*.tie_high *.tie_low}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
if {$style eq "units"} {
    synthesize
    report_cell_usage > $report_dir/cells_by_unit.txt
    report_results    > $report_dir/results.txt
    exit 0
}

synthesize -stages $report_dir/stages

report_results                > $report_dir/results.txt
report_cell_usage -flat       > $report_dir/cells.txt
report_checks -path_count 20  > $report_dir/paths.txt
report_estimate               > $report_dir/estimate.txt
report_self_check             > $report_dir/self_check.txt
write_register_record -flat $report_dir/registers.tsv
write_netlist -flat $netlist
