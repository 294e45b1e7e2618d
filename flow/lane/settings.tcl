# ============================================================================
# settings.tcl : layout settings of propagation_lane, by stage
# ============================================================================
# Read by the common stage scripts through FLOW_SETTINGS. Names follow the
# two-lane block's settings, and the files, corners and the tool's extra
# options may be replaced from the environment in the same way.

set overridable {BUILD_DIR NETLIST SDC_FILE SHIFT_SDC_FILE FLOW_HOME CORNER_LIBS CTS_ARGS REPAIR_ARGS}

proc setting {name value} {
    set key [string toupper $name]
    if {$key in $::overridable && [info exists ::env($key)] && $::env($key) ne ""} {
        set value $::env($key)
    }
    set ::$name $value
}

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------
setting design          propagation_lane
setting build_dir       build/propagation_lane
setting netlist         $::build_dir/synth.v
setting sdc_file        constraints/lane.sdc
setting shift_sdc_file  constraints/lane_shift.sdc
setting flow_home       /opt/orfs/flow
setting platform_dir    $::flow_home/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
setting thresholds      {LVT RVT SLVT}
setting corner_libs     {slow SS fast FF}
setting macro_masters   {}

setting dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
setting hold_cells      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is frozen for the top's floorplan. It was sized for 62%
# starting utilization: 2,603 um2 of synthesized cells and a hold allowance
# of 80 um2 over a core of 152 width steps of 0.432 um and 244 rows. The
# allowance is about two HB1xp67 cells (0.058 um2) on each of the 185 input
# bits that land in registers with no minimum delay, and two on one scan hop
# in ten. The die stays under 68 um wide, so that four lanes stand side by
# side in the top with gaps between them.
setting die_size         {67.824 68.040}
setting core_margin      1.08
setting width_step       0.432
setting site             asap7sc7p5t
setting hold_allowance   80
setting utilization_band {0.60 0.64}

setting tap_cell        TAPCELL_ASAP7_75t_L
setting tap_distance    25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The record buffers stand above the lane band and the crossbar below it,
# so records enter on the north edge and the take, return, update and
# offset ports leave on the south edge, west to east. The slow controls,
# clock and scan ports enter on the west edge, top to bottom, with clk on
# the track nearest mid-height. South needs 296 pins on 57 um, so it takes
# four M5 tracks a pin.
#   edge   layer  pitch  anchor
setting pin_edges {
    north  M5     0.288  middle
    south  M5     0.192  middle
    west   M4     0.288  last
}

#   edge   group        pattern       direction
setting pin_groups {
    north  rec_valid    rec_valid     input
    north  rec_data     rec_data*     input
    north  rec_afull    rec_afull     output
    south  take         take_*        output
    south  take_grant   take_grant    input
    south  ret          ret_*         input
    south  upd          upd_*         output
    south  upd_grant    upd_grant*    input
    south  ofs          ofs_*         output
    south  ofs_afull    ofs_afull     input
    south  busy         busy          output
    west   cfg          cfg_*         input
    west   pass         pass_*        input
    west   scan_in      scan_in*      input
    west   scan_out     scan_out*     output
    west   test_enable  test_enable   input
    west   rst_n        rst_n         input
    west   clk          clk           input
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Widths, spacings and pitches in um. M1 and M2 rails, and M5 straps in
# VDD and VSS pairs, which are the lane's supply pins. The top's straps
# above the lane meet them through a macro grid.
setting rail_width      0.018
setting m5_strap        {0.120 0.072 2.70}

# The common parasitic set-up gives M8 and M9 the extraction rules'
# resistance, though the lane has no wires there.
setting m8_resistance   8.4e-3
setting m9_resistance   8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Four segments, each one chain of the top passing through the lane
setting scan_chains     4
setting scan_enable     test_enable
setting scan_in_port    scan_in
setting scan_out_port   scan_out
setting port_buffer     BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
setting place_density   0.66

# The lane has no crossbar strip. The common placement stage still lays
# its partial blockage, so the box is a sliver in the die's corner, outside
# the core, where it limits nothing.
setting strip_box       {0.0 0.0 0.5 0.5}
setting strip_density   100

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A 3 by 3 grid of groups keeps every cell within 16 um of one. Each group
# holds 22 cells, so that the spares are about 1% of the cells.
setting spare_pitch     23.0
setting spare_edge      3.0
setting spare_cover     16.0
setting spare_row_width 4.0
setting spare_tie       TIELOx1_ASAP7_75t_L
setting spare_cells {
    nand2_0 NAND2x1_ASAP7_75t_L
    nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0  NOR2x1_ASAP7_75t_L
    nor2_1  NOR2x1_ASAP7_75t_L
    nand2_2 NAND2x1_ASAP7_75t_L
    nor2_2  NOR2x1_ASAP7_75t_L
    aoi21   AOI21x1_ASAP7_75t_L
    oai21   OAI21x1_ASAP7_75t_L
    and2    AND2x2_ASAP7_75t_L
    or2     OR2x2_ASAP7_75t_L
    inv_0   INVx1_ASAP7_75t_L
    inv_1   INVx1_ASAP7_75t_L
    inv_2   INVx1_ASAP7_75t_L
    buf_0   BUFx2_ASAP7_75t_L
    buf_1   BUFx2_ASAP7_75t_L
    xor2    XOR2x1_ASAP7_75t_L
    ao21    AO21x1_ASAP7_75t_L
    oa21    OA21x2_ASAP7_75t_L
    mux2    AO22x1_ASAP7_75t_L
    flop_0  SDFHx1_ASAP7_75t_L
    flop_1  SDFHx1_ASAP7_75t_L
}

# Signals stay on M2 to M5, so that the top routes over the lane on M6
# and M7.
setting signal_layers   M2-M5
setting clock_layers    M4-M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
setting clock_wire_layer  M5
setting clock_root_cell   BUFx16f_ASAP7_75t_L
setting clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
setting clock_sizes       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
setting clock_slew_target 58
setting insertion_limit   380
setting skew_limit        60
setting cts_args          {}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Times in ps. Setup margins are the two-lane block's. Hold margins are
# 4 ps above its own, because flat timing at the top reads hold inside a
# hardened block 4 to 6 ps worse than the block alone.
setting setup_margin     30
setting hold_margin      14
setting repair_args      {}

setting route_hold_margin 10
setting route_kind_margins {
    {scan input}    8
}

setting eco_setup_margin 30
setting eco_hold_margin  10
setting eco_clock_slew_target 62

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
setting layer_adjust    {M2 0.50 M3 0.30 M4 0.25 M5 0.20}
setting max_overflow    10
setting route_passes    64

setting fill_cells      {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
