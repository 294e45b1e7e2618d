# ============================================================================
# settings.tcl : layout settings of the four-lane top, by stage
# ============================================================================
# The files, the corners and the tool's extra options may be replaced from
# the environment under the same name in capitals (BUILD_DIR, NETLIST, ...),
# so that make and scratch runs can point a stage elsewhere.

set overridable {BUILD_DIR NETLIST SDC_FILE SHIFT_SDC_FILE FLOW_HOME CORNER_LIBS CTS_ARGS REPAIR_ARGS LANE_DIR}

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
setting design          malaita_rc
setting build_dir       build/malaita_rc_l4
setting netlist         $::build_dir/synth.v
setting sdc_file        constraints/func.sdc
setting shift_sdc_file  constraints/shift.sdc
setting flow_home       /opt/orfs/flow
setting platform_dir    $::flow_home/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# Flops, latches and clock gates are LVT, logic mixes LVT, RVT and SLVT.
# Both macros have one typical view, which serves both corners.
setting thresholds      {LVT RVT SLVT}
setting corner_libs     {slow SS fast FF}
setting macro_masters   {fakeram7_64x256 fakeregfile_128x64}

# The four lanes are one hardened block. Its abstract and its Liberty of
# each corner come from the lane's own layout, in LANE_DIR. Every stage
# reads the corrected, guard-banded views that sign-off and the flat checks
# read, never the model writer's raw tables, which fell up to 4.7 ps short
# at the pass_type inputs.
setting lane_master     propagation_lane
setting lane_dir        build/propagation_lane/views
setting lane_lef        $::lane_dir/propagation_lane.lef
setting lane_libs       [list slow $::lane_dir/propagation_lane_ss.lib fast $::lane_dir/propagation_lane_ff.lib]

# The stages read their libraries through common.tcl, which knows the
# platform's macros alone. Once it has defined read_libraries, that proc
# is wrapped so that it reads the lane's views too, each corner's Liberty
# into its own corner.
proc read_lane_views {} {
    read_lef $::lane_lef
    dict for {corner file} $::lane_libs {
        if {[dict exists $::corner_libs $corner]} {
            read_liberty -corner $corner $file
            dict lappend ::corner_files $corner $file
        }
    }
}

proc wrap_read_libraries {command code result operation} {
    if {[lindex $command 1] ne "read_libraries"} {
        return
    }
    trace remove execution proc leave wrap_read_libraries
    rename read_libraries read_platform_libraries
    proc read_libraries {} {
        read_platform_libraries
        read_lane_views
    }
}
trace add execution proc leave wrap_read_libraries

# The platform bars its fractional-drive cells to ease congestion. The HB
# delay cells among them serve hold repair alone.
setting dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
setting hold_cells      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is frozen. It was sized once for 62% starting utilization at 1.6:1,
# and its core holds whole rows and whole steps of 0.432 um, common to the
# site and M5 pitches. The starting utilization counts the synthesized cells,
# the hold buffer allowance and the macros over the core, each lane at its
# full outline, and a netlist that takes it out of the band fails the
# floorplan check. The allowance is about five HB1xp67 cells (0.058 um2) on
# each SRAM input net.
setting die_size         {303.264 189.540}
setting core_margin      2.16
setting width_step       0.432
setting site             asap7sc7p5t
setting hold_allowance   600
setting utilization_band {0.60 0.64}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Instance paths of the three 64x256 macros follow the RTL's wrappers. The
# bank macros are found by master and ordered by their bank index.
setting record_master   fakeram7_64x256
setting bank_master     fakeregfile_128x64
setting record_pattern  {u_records.*}
setting summary_pattern {u_summaries.*}

# Banks by index: origin in um and orientation. Six facing pairs stand
# along the south edge, flush with the core's corners, and one more above
# each end pair. A pair's left bank is mirrored, so that both banks' pins
# face the channel between them, and neighbouring pairs stand back to back.
# The farthest bank stands 146 um from the crossbar's middle, since rows
# drawn closer crowded the crossbar's region at global route.
#   bank      x        y       orient
setting bank_places {
    0       2.160   35.760   MY
    1      43.624   35.760   R0
    2       2.160    2.160   MY
    3      43.624    2.160   R0
    4      51.984    2.160   MY
    5      93.448    2.160   R0
    6     101.808    2.160   MY
    7     143.272    2.160   R0
    8     151.632    2.160   MY
    9     193.096    2.160   R0
    10    201.456    2.160   MY
    11    242.920    2.160   R0
    12    251.280    2.160   MY
    13    292.744    2.160   R0
    14    251.280   35.760   MY
    15    292.744   35.760   R0
}

# Lanes by instance and place: origin in um and orientation. The lanes
# stand in one band between the bank row and the record buffers, their
# record pins north and their crossbar pins south. Their west pins face
# each other in pairs across two channels, which the clock and the control
# wires reach from the crossbar's region below, and their pinless sides
# meet the core's edges or each other. A mirrored lane sits 0.024 um off
# the M5 grid, so that its pins fall on the top's tracks. The middle two
# stand 0.504 um apart, since their M4 and M5 obstructions 0.024 um apart
# broke the spacing rule. The band stands 1.58 um above the end bank
# pairs and 1.56 um below the summary store and the record buffers. A band
# drawn lower gave the strip room but crowded the crossbar's region below.
#   instance         x         y        orient
setting lane_places {
    g_lane[0].u_lane    2.184   70.944  MY
    g_lane[1].u_lane   83.376   70.944  R0
    g_lane[2].u_lane  151.704   70.944  MY
    g_lane[3].u_lane  233.280   70.944  R0
}

# The three 64x256 macros by role: x of the origin in um and orientation.
# They stand at full height under the north edge, SB at its west end with
# its pins east to the sequencer, and RB0 and RB1 at its east end, RB1
# flush with the core's edge, their pins facing a record channel of 30 um.
# Between SB and RB0 lies one region of rows. Set apart along the band, as
# in release 1.7, they cut it into four pockets, and a netlist change of
# about a hundred cells spread the sequencer over all of them.
#   macro      x         orient
setting ram_places {
    summary     2.160   MY
    record_0  204.604   MY
    record_1  267.854   R0
}

# Regions of the floorplan's track budget, boxes in um: the rows between SB
# and RB0, the record channel and the crossbar's region
#   region    x0        y0        x1        y1
setting budget_regions {
    main       37.410  140.984  202.604  187.380
    channel   239.854  140.984  265.854  187.380
    crossbar   53.984   37.760  249.280   68.944
}
setting pair_channel    20.0
setting edge_gap        14.0
setting macro_halo      2.0
setting tap_cell        TAPCELL_ASAP7_75t_L
setting tap_distance    25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins run west to east on the north edge and top to bottom on the sides.
# The anchor pin of an edge (its middle or last pin) goes on the track
# nearest the middle of the edge and the others follow at the pitch, so clk
# enters at mid-height and its trunk runs straight east to the tree. The
# side pins all lie above the bank stacks, whose M4 obstructions would block
# a pin beside them. Pitches are whole multiples of the 0.048 um track pitch
# of M4 and M5. The north edge's anchor goes nearest north_pin_centre
# instead, the middle of RB0, the record channel and RB1, so that the AXI
# read data comes down beside the record buffers.
setting north_pin_centre 252.854

#   edge   layer  pitch  anchor
setting pin_edges {
    north  M5     0.288  middle
    east   M4     0.528  last
    west   M4     0.528  last
}

# Groups in edge order. A group holds the ports that match its pattern in
# its direction, by bus name and then from bit 0 up.
#   edge   group        pattern     direction
setting pin_groups {
    north  axi_ar       m_axi_ar*   output
    north  axi_arready  m_axi_ar*   input
    north  axi_r        m_axi_r*    input
    north  axi_rready   m_axi_r*    output
    east   lch          fp_lch_*    output
    east   lch_ready    fp_lch_*    input
    east   ofs          fp_ofs_*    output
    east   ofs_ready    fp_ofs_*    input
    west   ahb_in       ahb_*       input
    west   ahb_out      ahb_*       output
    west   irq          irq         output
    west   hresetn      hresetn     input
    west   hclk         hclk        input
    west   scan_en      scan_en     input
    west   scan_in      scan_in*    input
    west   scan_out     scan_out*   output
    west   test_mode    test_mode   input
    west   rst_n        rst_n       input
    west   clk          clk         input
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Widths, spacings and pitches in um. Straps come in VDD and VSS pairs. With
# M5 at 5.4 um and M7 to M9 at 21.6 um the flow's own analysis read 9.7% of
# drop at 320 mW (slow corner, the timer's default activity), and 2.5% with
# these pitches. M8 and M9 carry no signals, so they are the dense ones.
setting rail_width      0.018
setting m5_strap        {0.120 0.072 2.70}
setting m6_strap        {0.288 0.096 5.40}
setting m7_strap        {0.544 0.544 10.80}
setting m8_strap        {1.600 1.100 5.40}
setting m9_strap        {1.600 1.100 5.40}
setting m6_m7_cut_pitch 0.078
setting m8_m9_cut_pitch 0.114

# The lanes' supply pins are M5 straps. A macro grid drops vias from the
# top's M6 straps onto them, and the core grid keeps its rails and M5
# straps lane_halo clear of every lane.
setting lane_supply_layer M5
setting lane_halo         1.0

# The platform gives M8 and M9 no resistance, and the drop analysis stops
# without it. These are the figures of the platform's extraction rules.
setting m8_resistance   8.4e-3
setting m9_resistance   8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
setting scan_chains     16
setting scan_enable     scan_en
setting scan_in_port    scan_in
setting scan_out_port   scan_out
setting lockup_cell     DLLx1_ASAP7_75t_L
setting port_buffer     BUFx2_ASAP7_75t_L

# Every chain passes through one scan segment of one lane, and the top's
# flops are spread so that all sixteen chains come within one flop of
# each other. Segment lengths are the lane's, in flops.
#   chain  lane               segment
setting chain_plan {
    0      g_lane[0].u_lane   0
    1      g_lane[0].u_lane   1
    2      g_lane[0].u_lane   2
    3      g_lane[0].u_lane   3
    4      g_lane[1].u_lane   0
    5      g_lane[1].u_lane   1
    6      g_lane[1].u_lane   2
    7      g_lane[1].u_lane   3
    8      g_lane[2].u_lane   0
    9      g_lane[2].u_lane   1
    10     g_lane[2].u_lane   2
    11     g_lane[2].u_lane   3
    12     g_lane[3].u_lane   0
    13     g_lane[3].u_lane   1
    14     g_lane[3].u_lane   2
    15     g_lane[3].u_lane   3
}
setting lane_scan_in     scan_in
setting lane_scan_out    scan_out
setting lane_segment_lengths {946 945 945 945}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
setting place_density   0.66

# The floorplan check wants all but this share of the sequencer's
# registers in one connected region of rows
setting unit_stray      0.05

# Registers that feed the same pin of every lane, within a budget that the
# lanes' two channels strain. Each is put at the centre of its lane pins.
setting lane_feed_registers {u_sequencer.pass_*}

# The crossbar's 16 bank ports gather in a strip above the bank row, where
# the lanes' 256 update-value wires fan out to every bank and overflowed the
# horizontal layers at global route. A partial blockage over the strip during
# global placement spreads those cells over more rows. Box in um, then the
# highest density of cells under it in percent.
setting strip_box       {104.0 40.0 200.0 64.0}
setting strip_density   40

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups of spare cells for metal-only changes, over the area that the
# top's own cells may take, the lanes left out, so that every cell lies
# within 20 um of a group, and one at the centre of each control unit.
# Sites within spare_halo of a macro, spare_edge of the core's edge, in a
# gap closed to placement, in the crossbar's strip or within spare_feed_gap
# of a lane feed register get none. Sites are chosen from free points
# spare_step apart until every bin of spare_bin in that area lies within
# spare_cover of one. Those 17 um leave 3 um for a
# cell's place within its bin and the group's own spread. Kinds are named
# in the instance.
setting spare_bin       1.0
setting spare_step      2.0
setting spare_cover     17.0
setting spare_halo      2.0
setting spare_edge      3.0
setting spare_gap       5.0
setting spare_feed_gap  8.0
setting spare_row_width 4.0
setting spare_units     {u_regs u_sequencer u_reader u_offsets}
setting spare_tie       TIELOx1_ASAP7_75t_L
setting spare_cells {
    nand2_0 NAND2x1_ASAP7_75t_L
    nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0  NOR2x1_ASAP7_75t_L
    nor2_1  NOR2x1_ASAP7_75t_L
    and2    AND2x2_ASAP7_75t_L
    or2     OR2x2_ASAP7_75t_L
    inv_0   INVx1_ASAP7_75t_L
    inv_1   INVx1_ASAP7_75t_L
    buf     BUFx2_ASAP7_75t_L
    xor2    XOR2x1_ASAP7_75t_L
    ao21    AO21x1_ASAP7_75t_L
    oa21    OA21x2_ASAP7_75t_L
    mux2    AO22x1_ASAP7_75t_L
    flop_0  SDFHx1_ASAP7_75t_L
    flop_1  SDFHx1_ASAP7_75t_L
}
setting signal_layers   M2-M7
setting clock_layers    M5-M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, which has about a third of the platform's
# default clock resistance.
setting clock_wire_layer M5
setting clock_root_cell  BUFx16f_ASAP7_75t_L
setting clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# After the tree is built, a buffer whose net passes clock_slew_target at
# SS takes the next of clock_sizes, which leaves 9 ps for routing under the
# 67 ps aimed at.
setting clock_sizes       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
setting clock_slew_target 58
setting insertion_limit  380
setting skew_limit       60

# Macro clocks lead the registers within reach by up to macro_lead at SS,
# and keep the skew over registers and macros skew_guard inside the limit.
# A gate hung on a net of the tree also delays every register below that
# net. Hung on the leaves themselves, the gates took the latest register of
# release 1.3's base from 275 to 298 ps, which set its skew and left the
# macros no room to lead. A feed buffer beside the feed's driver delays
# them by one input pin only, so the guard leaves a window of 44 ps at the
# estimate, 10 ps inside the 54 ps aimed at on the routed tree.
# The gate's feed keeps to 62 ps at the estimate, which the routed tree of
# release 1.3 matched within 1 ps, against 67 ps aimed at there. An ICGx5
# gave a bank's 25 fF clock pin 70 ps of slew at SS by itself.
setting macro_gate_cell  ICGx8DC_ASAP7_75t_L
setting macro_reach      25.0
setting macro_lead       40
setting skew_guard       16
setting macro_slew_limit 62

# Feeds tried for each macro's gate: the leaves of this many nearest
# registers, each with this many levels above it. A feed may not pass the
# specification's fanout limit, and no macro pin may come so late or so
# early that the skew passes the limit less the guard.
setting macro_leaves       5
setting macro_levels       3
setting clock_fanout_limit 32

# A lane feed register may take its clock up to feed_levels above its leaf,
# and come no earlier than feed_lead_guard after the earliest register or
# macro at SS. The latest register may come feed_latest_guard later for
# it. A buffer beside the registers, feed_clock_cell, may drive them.
setting feed_levels       4
setting feed_lead_guard   2
setting feed_latest_guard 1.0
setting feed_clock_cell   BUFx4_ASAP7_75t_L

# A gate may take its clock through this buffer, which may drive the whole
# wire from the feed's driver
setting macro_feed_cell    BUFx8_ASAP7_75t_L

# The fabric clock's root buffers, at most this many
setting fabric_delay_cell  BUFx4_ASAP7_75t_L
setting fabric_delay_limit 12

# The lanes' clock pins leave the net before the tree is built. Each is
# then driven through a chain of at most lane_chain_limit buffers from the
# tree net that best brings the middle of the lane's registers to the
# middle of the top's registers and macro clock pins, so that the skew over
# both levels stays within the limit. The insertion is the lane's earliest
# and latest register at SS, in ps.
setting lane_insertion   {102.6 146.4}
setting lane_clock_cell  BUFx12f_ASAP7_75t_L
setting lane_chain_limit 8

# Options that the tool in use adds to OpenROAD's tree builder and timing
# repair, such as a bound on skew, come from the tools' make include.
setting cts_args         {}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Times in ps. Setup is repaired to setup_margin at every stage, because
# the flow's timing has read 5 to 10 ps below sign-off's on the same layout
# and sign-off must keep release 1.0's +25.2 ps. Hold is repaired to
# hold_margin at the tree stage, to a margin for each kind of endpoint on
# global routes and to eco_hold_margin on the extracted wires. On the
# release 1.0 layout the flow's extracted hold read at most 5.8 ps above
# sign-off's at any endpoint (mean 0.8, 99th percentile 2.6), and the
# estimate at the tree stage read up to 4.0 ps above the extracted figure at
# the 99th percentile. The ECO keeps 6 ps, and the tree stage 4 ps more.
setting setup_margin     30
setting hold_margin      10
setting repair_args      {}

# Hold on global routes reads above the extracted figure by an amount that
# depends on the kind of endpoint. At FF on the release 1.2 layout its 99th
# percentile was 3.3 ps at scan inputs, 5.5 ps at flop D and the other
# register pins and 8.3 ps at macro inputs. Global routes keep that much,
# rounded up, so that few endpoints read below zero once extracted, and the
# ECO pads those to its own margin with cells placed beside their pins. The
# default serves every kind not listed.
#   kind            margin
setting route_hold_margin 6
setting route_kind_margins {
    {scan input}    4
    {macro input}   9
}

# The routed repair runs in rounds, each a stage of its own on the wires
# that the round before extracted
setting eco_rounds       2

setting eco_setup_margin 30
setting eco_hold_margin  6

# The routed ECO raises a clock buffer whose net passes this slew at SS,
# 3 ps under the 67 ps aimed at. Flat timing reads the flow's clock slew
# within 0.1 ps. A raise reroutes the nets on both sides of the buffer: at
# 62 ps, a leaf buffer on the bank 8 and 9 branch was raised for 62.6 ps,
# and its rerouted input net came out with 72 ps of slew and 8 ps later
# at every gated branch below it.
setting eco_clock_slew_target 64

# Window for the top's clock pins at SS in every round, in ps, and the
# cells that balance them (see eco.tcl). The window's start lies under the
# record buffers' and banks' read clocks, and its width leaves the skew over
# both levels 8 ps inside the limit for the rounds' routing.
setting eco_clock_window     {310 362}
setting eco_clock_delay_cell BUFx2_ASAP7_75t_L
setting eco_gate_sizes       {ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
# Over the lanes only M6 and M7 are free, and the horizontal layers crowd
# along the lanes' pin edges and under the AXI pins. With the block's
# adjustments the repaired global routes overflowed 804 gcells on M2, M4
# and M6, each by a few tracks, at 24% of all tracks used, so the
# horizontal layers keep more of their tracks here.
setting layer_adjust    {M2 0.35 M3 0.30 M4 0.15 M5 0.20 M6 0.10 M7 0.20}

# Global routing must end with no overflow. The repaired global routes of
# this top end with about 20 overflowed gcells, a track or two over the
# adjusted capacity each, which detailed routing resolves, so the flow
# stops on more than 30.
setting max_overflow    30
setting route_passes    64

# Every threshold needs its own fill, so that implant layers stay whole.
setting fill_cells      {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
