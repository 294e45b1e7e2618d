# ============================================================================
# settings.tcl : layout settings of malaita_rc, by stage
# ============================================================================
# The files, the corners and the tool's extra options may be replaced from
# the environment under the same name in capitals (BUILD_DIR, NETLIST, ...),
# so that make and scratch runs can point a stage elsewhere.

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
setting design          malaita_rc
setting build_dir       build/malaita_rc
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
# the hold buffer allowance and the macros over the core, and a netlist that
# takes it out of the band fails the floorplan check. The allowance is about
# five HB1xp67 cells (0.058 um2) on each macro input net.
setting die_size         {233.712 146.070}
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

setting record_channel  30.0
setting summary_gap     14.0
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
# of M4 and M5.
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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
setting place_density   0.66

# The crossbar's 16 bank ports gather in a strip above the bank row, where
# the lanes' 256 update-value wires fan out to every bank and overflowed the
# horizontal layers at global route. A partial blockage over the strip during
# global placement spreads those cells over more rows. Box in um, then the
# highest density of cells under it in percent. The box starts at x = 70 um,
# because with its west edge at 78 um the cells pushed out of it gathered at
# that edge and overflowed it.
setting strip_box       {70.0 35.0 150.0 62.0}
setting strip_density   40

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups of spare cells for metal-only changes, on a grid whose pitch keeps
# every cell within 20 um of a group, with more around the control units.
# Sites within spare_halo of a macro, spare_edge of the core's edge or in
# the crossbar's strip get none. A cell left more than spare_cover from
# every site gets a site of its own, which leaves 4 um for the group's own
# spread and for cells that later stages add. Kinds are named in the
# instance.
setting spare_pitch     23.0
setting spare_halo      2.0
setting spare_edge      3.0
setting spare_gap       5.0
setting spare_cover     16.0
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

# A gate may take its clock through this buffer, which may drive the whole
# wire from the feed's driver
setting macro_feed_cell    BUFx8_ASAP7_75t_L

# The fabric clock's root buffers, at most this many
setting fabric_delay_cell  BUFx4_ASAP7_75t_L
setting fabric_delay_limit 12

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

setting eco_setup_margin 30
setting eco_hold_margin  6

# The routed ECO raises a clock buffer whose net passes this slew at SS,
# 5 ps under the 67 ps aimed at
setting eco_clock_slew_target 62

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
setting layer_adjust    {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}

# Global routing must end with no overflow. The layouts since the strip
# blockage end the repair on global routes with 0 to 18 overflowed gcells,
# scattered, each one track over the adjusted capacity with free tracks
# left. The target stays open, and the flow stops on more than 10.
setting max_overflow    10
setting route_passes    64

# Every threshold needs its own fill, so that implant layers stay whole.
setting fill_cells      {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
