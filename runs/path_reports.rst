.. ============================================================================
.. path_reports.rst : worst paths of the final layout
.. ============================================================================

==================================
Run record: path reports
==================================

1  Run
======

The final layout is timed with the SPEF that the flow extracted from its
final database, in both modes at once, with the functional scenes ``slow``
and ``fast`` and the shift scenes ``shift_slow`` and ``shift_fast``. The
excerpts below come from the final layout of the release run of commit
9e60109 (run record "Closure and release 1.0"), timed with the constraints
of that commit. After sign-off, ``make records`` made them in the clone of
that run, through its step ``make records-paths``
(scripts/path_excerpts.tcl), which printed the line below.

.. code-block:: text

   path_excerpts: PASS, 19 paths written to build/malaita_rc/records/path_excerpts.rst

The script takes the worst setup path at SS and the worst hold path at FF of
each mode, and the worst setup path at SS of each interface over both modes.
It also takes the hop of scan chain 15 into and out of its lockup latch in
shift mode, with setup at SS and hold at FF, and the setup and hold paths of
``scan_out[15]`` over both modes.

Slack of this timing differs from the sign-off's own extraction, which gave
the same layout +25.2 ps of setup at SS and +9.7 ps of hold at FF, where the
flow's SPEF gives +15.6 ps and +10.2 ps. Ports are budgeted from the mean
clock arrival at the registers (the Malaita-RC specification, section
12.1), so the capture clock of an output path ends at the register clock pin
that the constraints take as that mean.

2  Summary
==========

Table 1 lists the worst path of each kind, with slack in ps.

.. table:: Table 1. Worst paths of the final layout

   ============================== ===== ====== ========= ============ ============================================================
   Paths                          Mode  Corner     Slack Clocks       Start and end
   ============================== ===== ====== ========= ============ ============================================================
   setup, functional mode, SS     func  slow        15.6 clk to clk   ``g_lane[0].u_lane.weight_scaled[2]$_DFF_P_/QN`` to ``g_lane[0].u_lane.upd_value[88]$_DFFE_PP_/D``
   setup, shift mode, SS          shift slow       791.1 none to clk  ``rst_n`` to ``u_reset_sync.stage2$_DFF_PN0_/RESETN``
   hold, functional mode, FF      func  fast        10.2 clk to clk   ``u_sequencer.inter_sum[3]$_DFFE_PP_/QN`` to ``u_sequencer.inter_sum[4]$_DFFE_PP_/SI``
   hold, shift mode, FF           shift fast        10.2 clk to clk   ``u_sequencer.inter_sum[3]$_DFFE_PP_/QN`` to ``u_sequencer.inter_sum[4]$_DFFE_PP_/SI``
   AXI inputs (m_axi_*)           func  slow        97.3 clk to clk   ``m_axi_arready`` to ``u_reader.burst_count[3]$_DFF_P_/D``
   AXI outputs (m_axi_*)          func  slow       122.9 clk to clk   ``u_reset_sync.stage2$_DFF_PN0_/QN`` to ``m_axi_rready``
   stream inputs (fp_*)           func  slow       164.2 clk to clk   ``fp_ofs_ready`` to ``u_offsets.ofs_main_data[17]$_DFFE_PP_/D``
   stream outputs (fp_*)          func  slow        92.6 clk to clk   ``u_reset_sync.stage2$_DFF_PN0_/QN`` to ``fp_ofs_valid``
   AHB inputs (ahb_*, hresetn)    func  slow       564.6 hclk to hclk ``ahb_haddr[2]`` to ``u_regs.ahb_hrdata[10]$_SDFFE_PP0P_/D``
   AHB outputs (ahb_*, irq)       func  slow       852.0 hclk to hclk ``u_regs.ahb_hrdata[12]$_SDFFE_PP0P_/QN`` to ``ahb_hrdata[12]``
   scan inputs (scan_in)          func  slow       183.7 clk to clk   ``scan_in[15]`` to ``u_regs.core_config[127]$_DFFE_PP_/SI``
   scan outputs (scan_out)        func  slow       149.4 clk to clk   ``g_bank[2].u_bank.write_word[4]$_DFF_P_/QN`` to ``scan_out[1]``
   core reset input (rst_n)       func  slow       791.1 none to clk  ``rst_n`` to ``u_reset_sync.stage2$_DFF_PN0_/RESETN``
   chain 15 to latch, setup       shift slow      2243.4 clk to clk   ``u_regs.core_config[133]$_DFFE_PP_/QN`` to ``scan_lockup_15/D``
   chain 15 to latch, hold        shift fast        50.6 clk to clk   ``u_regs.core_config[133]$_DFFE_PP_/QN`` to ``scan_lockup_15/D``
   chain 15 from latch, setup     shift slow      2155.4 clk to hclk  ``scan_lockup_15/Q`` to ``u_regs.ahb_hrdata[8]$_SDFFE_PP0P_/SI``
   chain 15 from latch, hold      shift fast      2594.4 clk to hclk  ``scan_lockup_15/Q`` to ``u_regs.ahb_hrdata[8]$_SDFFE_PP0P_/SI``
   scan_out[15], setup            func  slow      1785.7 hclk to hclk ``u_regs.ahb_hresp$_SDFF_PP0_/QN`` to ``scan_out[15]``
   scan_out[15], hold             func  fast        61.1 hclk to hclk ``u_regs.ahb_hresp$_SDFF_PP0_/QN`` to ``scan_out[15]``
   ============================== ===== ====== ========= ============ ============================================================

3  Findings
===========

Every path meets its check. In shift mode the worst hold path is the same
scan hop inside the sequencer as in functional mode, with +10.2 ps at FF.
The shift constraints keep hold on every path between the two test clocks,
which run in phase (section 12.3 of the specification), and none of these
paths comes closer, so the fabric-reset path that missed hold by 54.2 ps in
shift on the previous release layout (commit 09c7c97) now meets it. The
hop of chain 15 through its lockup latch meets setup with 2,243.4 and
2,155.4 ps on its two sides and hold into the latch with 50.6 ps, and
``scan_out[15]``, launched on hclk, holds with 61.1 ps.

4  Excerpts
===========

Each excerpt keeps the launch and capture clocks whole and shortens a data
path of more than eight lines to its first and last three. The four worst
paths and the four paths of the latch hop show the clock tree expanded, and
the port paths show the clock network as one line.

4.1  Worst setup path, functional mode, SS
------------------------------------------

The worst setup path of the block runs inside lane 0, from
``weight_scaled[2]`` through 22 cells into ``upd_value[88]``, and meets SS
with 15.6 ps.

.. code-block:: text

   Startpoint: g_lane[0].u_lane.weight_scaled[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane.upd_value[88]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      4.06    4.06 ^ clk (in)
     24.31   28.37 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     45.84   74.21 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     38.52  112.74 ^ clkbuf_2_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
     34.14  146.88 ^ clkbuf_leaf_5_clk/Y (BUFx12f_ASAP7_75t_L)
     33.11  179.98 ^ clkbuf_leaf_23_clk/Y (BUFx12f_ASAP7_75t_L)
     20.57  200.56 ^ g_lane[0].u_lane.u_weight_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     43.71  244.26 ^ clkbuf_leaf_4__018268_/Y (BUFx12f_ASAP7_75t_L)
      1.02  245.28 ^ g_lane[0].u_lane.weight_scaled[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    116.97  362.25 v g_lane[0].u_lane.weight_scaled[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     58.02  420.27 v rebuffer2995/Y (BUFx2_ASAP7_75t_L)
                    (19 lines of the data path left out)
     63.35 1049.76 v _128057_/Y (OA332x1_ASAP7_75t_R)
     12.04 1061.80 ^ _128058_/Y (INVx1_ASAP7_75t_L)
      0.04 1061.84 ^ g_lane[0].u_lane.upd_value[88]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
           1061.84   data arrival time

    900.00  900.00   clock clk (rise edge)
      0.00  900.00   clock source latency
      2.76  902.76 ^ clk (in)
     21.41  924.17 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     39.96  964.13 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     36.21 1000.34 ^ clkbuf_2_3__f_clk/Y (BUFx12f_ASAP7_75t_L)
     29.70 1030.04 ^ clkbuf_3_5__f_clk/Y (BUFx12f_ASAP7_75t_L)
     32.62 1062.65 ^ clkbuf_leaf_28_clk/Y (BUFx12f_ASAP7_75t_L)
     55.65 1118.30 ^ clkbuf_leaf_185_clk/Y (BUFx4_ASAP7_75t_L)
      1.96 1120.26 ^ g_lane[0].u_lane.upd_value[88]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
    -27.00 1093.26   clock uncertainty
     10.09 1103.34   clock reconvergence pessimism
    -25.93 1077.42   library setup time
           1077.42   data required time
   ---------------------------------------------------------
           1077.42   data required time
           -1061.84   data arrival time
   ---------------------------------------------------------
             15.58   slack (MET)

4.2  Worst setup path, shift mode, SS
-------------------------------------

In shift mode every clocked path has a 5 ns period, so the worst setup
check is the 900 ps bound on ``rst_n`` to the reset synchronizer, the same
path as in section 4.13, with 791.1 ps left.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_reset_sync.stage2$_DFF_PN0_
             (recovery check against rising-edge clock clk)
   Path Group: asynchronous
   Path Type: max
   Mode: shift
   Corner: shift_slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00 ^ input external delay
      8.09    8.09 ^ rst_n (in)
     35.12   43.21 ^ load_slew13989/Y (BUFx3_ASAP7_75t_R)
     32.43   75.65 ^ load_slew19177/Y (BUFx3_ASAP7_75t_R)
     43.49  119.13 ^ rebuffer79/Y (BUFx3_ASAP7_75t_R)
      4.05  123.19 ^ u_reset_sync.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)
            123.19   data arrival time

    900.00  900.00   max_delay
     14.32  914.32   library recovery time
            914.32   data required time
   ---------------------------------------------------------
            914.32   data required time
           -123.19   data arrival time
   ---------------------------------------------------------
            791.13   slack (MET)

4.3  Worst hold path, functional mode, FF
-----------------------------------------

The worst functional hold path is a scan hop inside the sequencer, from
``inter_sum[3]`` to the scan input of ``inter_sum[4]`` with no cell between
the flops, and it holds at FF with 10.2 ps.

.. code-block:: text

   Startpoint: u_sequencer.inter_sum[3]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_sequencer.inter_sum[4]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Mode: func
   Corner: fast

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      1.63    1.63 ^ clk (in)
     12.08   13.70 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     26.69   40.40 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     23.26   63.66 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     19.77   83.43 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     18.43  101.85 ^ clkbuf_4_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     26.42  128.27 ^ clkbuf_leaf_57_clk/Y (BUFx4_ASAP7_75t_L)
      0.36  128.63 ^ u_sequencer.inter_sum[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
     26.26  154.89 v u_sequencer.inter_sum[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
      0.15  155.04 v u_sequencer.inter_sum[4]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
            155.04   data arrival time

      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      2.27    2.27 ^ clk (in)
     13.66   15.94 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     30.57   46.51 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     26.89   73.40 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     22.84   96.24 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     21.56  117.80 ^ clkbuf_4_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     31.21  149.01 ^ clkbuf_leaf_57_clk/Y (BUFx4_ASAP7_75t_L)
      0.70  149.71 ^ u_sequencer.inter_sum[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
      8.00  157.71   clock uncertainty
    -20.74  136.96   clock reconvergence pessimism
      7.87  144.84   library hold time
            144.84   data required time
   ---------------------------------------------------------
            144.84   data required time
           -155.04   data arrival time
   ---------------------------------------------------------
             10.21   slack (MET)

4.4  Worst hold path, shift mode, FF
------------------------------------

In shift mode the worst hold path is the same scan hop as in functional
mode, with the same 10.2 ps at FF, so no path between the two test clocks
comes closer.

.. code-block:: text

   Startpoint: u_sequencer.inter_sum[3]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_sequencer.inter_sum[4]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Mode: shift
   Corner: shift_fast

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      1.63    1.63 ^ clk (in)
     12.08   13.70 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     26.69   40.40 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     23.26   63.66 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     19.77   83.43 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     18.43  101.85 ^ clkbuf_4_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     26.42  128.27 ^ clkbuf_leaf_57_clk/Y (BUFx4_ASAP7_75t_L)
      0.36  128.63 ^ u_sequencer.inter_sum[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
     26.26  154.89 v u_sequencer.inter_sum[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
      0.15  155.04 v u_sequencer.inter_sum[4]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
            155.04   data arrival time

      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      2.27    2.27 ^ clk (in)
     13.66   15.94 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     30.57   46.51 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     26.89   73.40 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     22.84   96.24 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     21.56  117.80 ^ clkbuf_4_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     31.21  149.01 ^ clkbuf_leaf_57_clk/Y (BUFx4_ASAP7_75t_L)
      0.70  149.71 ^ u_sequencer.inter_sum[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
      8.00  157.71   clock uncertainty
    -20.74  136.96   clock reconvergence pessimism
      7.87  144.84   library hold time
            144.84   data required time
   ---------------------------------------------------------
            144.84   data required time
           -155.04   data arrival time
   ---------------------------------------------------------
             10.21   slack (MET)

4.5  AXI inputs
---------------

The worst AXI input is ``m_axi_arready`` into the read burst counter of the
AXI reader through 8 cells, which meets its 405 ps outside budget with
97.3 ps.

.. code-block:: text

   Startpoint: m_axi_arready (input port clocked by clk)
   Endpoint: u_reader.burst_count[3]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    250.57  250.57   clock network delay (propagated)
    405.00  655.57 v input external delay
      6.87  662.44 v m_axi_arready (in)
     28.46  690.90 v input13438/Y (BUFx2_ASAP7_75t_SL)
     56.88  747.78 v _075581_/Y (OA331x2_ASAP7_75t_SL)
                    (4 lines of the data path left out)
     55.98  944.03 v _091759_/SN (FAx1_ASAP7_75t_SL)
     12.41  956.44 ^ _102745_/Y (NOR2x1_ASAP7_75t_SL)
      0.03  956.47 ^ u_reader.burst_count[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            956.47   data arrival time

    900.00  900.00   clock clk (rise edge)
    210.42 1110.42   clock network delay (propagated)
    -27.00 1083.42   clock uncertainty
      0.00 1083.42   clock reconvergence pessimism
           1083.42 ^ u_reader.burst_count[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -29.65 1053.76   library setup time
           1053.76   data required time
   ---------------------------------------------------------
           1053.76   data required time
           -956.47   data arrival time
   ---------------------------------------------------------
             97.29   slack (MET)

4.6  AXI outputs
----------------

The worst AXI output is ``m_axi_rready``, which is gated with the
synchronized core reset, so its path starts at the reset synchronizer's
second stage and crosses 7 cells, with 122.9 ps.

.. code-block:: text

   Startpoint: u_reset_sync.stage2$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: m_axi_rready (output port clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    250.32  250.32   clock network delay (propagated)
      0.00  250.32 ^ u_reset_sync.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
     59.87  310.19 v u_reset_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
     18.42  328.61 ^ _101804_/Y (NAND2x1_ASAP7_75t_L)
                    (4 lines of the data path left out)
     54.26  515.20 ^ rebuffer10032/Y (BUFx2_ASAP7_75t_L)
     49.70  564.89 ^ output13846/Y (BUFx2_ASAP7_75t_L)
      1.56  566.45 ^ m_axi_rready (out)
            566.45   data arrival time

    900.00  900.00   clock clk (rise edge)
    211.32 1111.32   clock network delay (propagated)
    -27.00 1084.32   clock uncertainty
     10.09 1094.40   clock reconvergence pessimism
           1094.40 ^ g_bank[1].u_bank.add_value[10]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
   -405.00  689.40   output external delay
            689.40   data required time
   ---------------------------------------------------------
            689.40   data required time
           -566.45   data arrival time
   ---------------------------------------------------------
            122.95   slack (MET)

4.7  Final-pass stream inputs
-----------------------------

The worst stream input is ``fp_ofs_ready`` into the offset unit's output
data register ``ofs_main_data[17]`` through 9 cells, with 164.2 ps against
its 315 ps outside budget.

.. code-block:: text

   Startpoint: fp_ofs_ready (input port clocked by clk)
   Endpoint: u_offsets.ofs_main_data[17]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    250.57  250.57   clock network delay (propagated)
    315.00  565.57 v input external delay
      1.09  566.66 v fp_ofs_ready (in)
     34.56  601.22 v input13436/Y (BUFx2_ASAP7_75t_R)
     38.23  639.46 v _081049_/Y (OR2x2_ASAP7_75t_R)
                    (5 lines of the data path left out)
     38.44  843.96 v rebuffer4715/Y (INVx1_ASAP7_75t_R)
     54.81  898.76 v _116023_/Y (AO32x1_ASAP7_75t_R)
      0.03  898.80 v u_offsets.ofs_main_data[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
            898.80   data arrival time

    900.00  900.00   clock clk (rise edge)
    208.46 1108.46   clock network delay (propagated)
    -27.00 1081.46   clock uncertainty
      0.00 1081.46   clock reconvergence pessimism
           1081.46 ^ u_offsets.ofs_main_data[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -18.48 1062.98   library setup time
           1062.98   data required time
   ---------------------------------------------------------
           1062.98   data required time
           -898.80   data arrival time
   ---------------------------------------------------------
            164.18   slack (MET)

4.8  Final-pass stream outputs
------------------------------

The worst stream output is ``fp_ofs_valid``, which is also gated with the
synchronized core reset (the Malaita-RC interface, section 1), so its path
starts at the reset synchronizer and crosses 9 cells, with 92.6 ps.

.. code-block:: text

   Startpoint: u_reset_sync.stage2$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: fp_ofs_valid (output port clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    250.32  250.32   clock network delay (propagated)
      0.00  250.32 ^ u_reset_sync.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
     59.87  310.19 v u_reset_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
     18.42  328.61 ^ _101804_/Y (NAND2x1_ASAP7_75t_L)
                    (6 lines of the data path left out)
     31.24  636.04 ^ _107049_/Y (AND2x2_ASAP7_75t_L)
     50.13  686.17 ^ output13812/Y (HB1xp67_ASAP7_75t_SL)
      0.64  686.81 ^ fp_ofs_valid (out)
            686.81   data arrival time

    900.00  900.00   clock clk (rise edge)
    211.32 1111.32   clock network delay (propagated)
    -27.00 1084.32   clock uncertainty
     10.09 1094.40   clock reconvergence pessimism
           1094.40 ^ g_bank[1].u_bank.add_value[10]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
   -315.00  779.40   output external delay
            779.40   data required time
   ---------------------------------------------------------
            779.40   data required time
           -686.81   data arrival time
   ---------------------------------------------------------
             92.60   slack (MET)

4.9  AHB inputs
---------------

The worst AHB input is ``ahb_haddr[2]`` into the read data register
``ahb_hrdata[10]`` of the register port through 14 cells, with 564.6 ps of
slack in the 2,500 ps fabric period.

.. code-block:: text

   Startpoint: ahb_haddr[2] (input port clocked by hclk)
   Endpoint: u_regs.ahb_hrdata[10]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock hclk (rise edge)
    111.03  111.03   clock network delay (propagated)
   1250.00 1361.03 ^ input external delay
      2.18 1363.20 ^ ahb_haddr[2] (in)
     25.73 1388.93 ^ input13415/Y (BUFx6f_ASAP7_75t_R)
     14.63 1403.57 v _083416_/Y (INVx5_ASAP7_75t_R)
                    (10 lines of the data path left out)
     63.94 1878.62 v _102568_/Y (AO221x1_ASAP7_75t_R)
     57.33 1935.95 v _112501_/Y (AO32x1_ASAP7_75t_R)
      0.06 1936.00 v u_regs.ahb_hrdata[10]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
           1936.00   data arrival time

   2500.00 2500.00   clock hclk (rise edge)
     95.86 2595.86   clock network delay (propagated)
    -75.00 2520.86   clock uncertainty
      0.00 2520.86   clock reconvergence pessimism
           2520.86 ^ u_regs.ahb_hrdata[10]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    -20.29 2500.57   library setup time
           2500.57   data required time
   ---------------------------------------------------------
           2500.57   data required time
           -1936.00   data arrival time
   ---------------------------------------------------------
            564.57   slack (MET)

4.10  AHB outputs
-----------------

The worst AHB output is ``ahb_hrdata[12]``, driven from its own register
through three cells, with 852.0 ps.

.. code-block:: text

   Startpoint: u_regs.ahb_hrdata[12]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: ahb_hrdata[12] (output port clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock hclk (rise edge)
    112.64  112.64   clock network delay (propagated)
      0.00  112.64 ^ u_regs.ahb_hrdata[12]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_R)
    131.92  244.56 v u_regs.ahb_hrdata[12]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_R)
     56.88  301.44 ^ _078405_/Y (INVx2_ASAP7_75t_R)
     67.22  368.66 ^ rebuffer12036/Y (HB1xp67_ASAP7_75t_R)
     56.70  425.36 ^ output13724/Y (BUFx2_ASAP7_75t_R)
      0.69  426.06 ^ ahb_hrdata[12] (out)
            426.06   data arrival time

   2500.00 2500.00   clock hclk (rise edge)
     94.80 2594.80   clock network delay (propagated)
    -75.00 2519.80   clock uncertainty
      8.29 2528.08   clock reconvergence pessimism
           2528.08 ^ u_regs.config_shadow[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -1250.00 1278.08   output external delay
           1278.08   data required time
   ---------------------------------------------------------
           1278.08   data required time
           -426.06   data arrival time
   ---------------------------------------------------------
            852.02   slack (MET)

4.11  Scan inputs
-----------------

The worst scan input is ``scan_in[15]`` into the scan input of the register
port's ``core_config[127]``, timed in functional mode at the 450 ps budget
through three buffers, one of them a hold buffer, with 183.7 ps.

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by clk)
   Endpoint: u_regs.core_config[127]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    250.57  250.57   clock network delay (propagated)
    450.00  700.57 ^ input external delay
      1.36  701.92 ^ scan_in[15] (in)
     43.70  745.62 ^ input13710/Y (BUFx3_ASAP7_75t_R)
     68.48  814.11 ^ load_slew13886/Y (BUFx3_ASAP7_75t_R)
     58.34  872.45 ^ hold21009/Y (HB1xp67_ASAP7_75t_R)
      0.08  872.53 ^ u_regs.core_config[127]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
            872.53   data arrival time

    900.00  900.00   clock clk (rise edge)
    208.75 1108.75   clock network delay (propagated)
    -27.00 1081.75   clock uncertainty
      0.00 1081.75   clock reconvergence pessimism
           1081.75 ^ u_regs.core_config[127]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -25.54 1056.21   library setup time
           1056.21   data required time
   ---------------------------------------------------------
           1056.21   data required time
           -872.53   data arrival time
   ---------------------------------------------------------
            183.68   slack (MET)

4.12  Scan outputs
------------------

The worst scan output is ``scan_out[1]``, from bank 2's ``write_word[4]``
through four cells, with 149.4 ps.

.. code-block:: text

   Startpoint: g_bank[2].u_bank.write_word[4]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[1] (output port clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    246.86  246.86   clock network delay (propagated)
      0.00  246.86 ^ g_bank[2].u_bank.write_word[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     91.20  338.05 ^ g_bank[2].u_bank.write_word[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     42.84  380.90 ^ load_slew13948/Y (HB1xp67_ASAP7_75t_L)
     34.69  415.58 v rebuffer14901/Y (INVx2_ASAP7_75t_R)
     32.74  448.32 ^ rebuffer14902/Y (INVx1_ASAP7_75t_SL)
     55.81  504.13 ^ output13854/Y (HB1xp67_ASAP7_75t_SL)
      0.64  504.77 ^ scan_out[1] (out)
            504.77   data arrival time

    900.00  900.00   clock clk (rise edge)
    211.32 1111.32   clock network delay (propagated)
    -27.00 1084.32   clock uncertainty
     19.86 1104.18   clock reconvergence pessimism
           1104.18 ^ g_bank[1].u_bank.add_value[10]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
   -450.00  654.18   output external delay
            654.18   data required time
   ---------------------------------------------------------
            654.18   data required time
           -504.77   data arrival time
   ---------------------------------------------------------
            149.40   slack (MET)

4.13  Core reset input
----------------------

The core reset ``rst_n`` reaches the asynchronous clear of the reset
synchronizer's second stage in 123.2 ps of its 900 ps bound, with 791.1 ps
left.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_reset_sync.stage2$_DFF_PN0_
             (recovery check against rising-edge clock clk)
   Path Group: asynchronous
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00 ^ input external delay
      8.09    8.09 ^ rst_n (in)
     35.12   43.21 ^ load_slew13989/Y (BUFx3_ASAP7_75t_R)
     32.43   75.65 ^ load_slew19177/Y (BUFx3_ASAP7_75t_R)
     43.49  119.13 ^ rebuffer79/Y (BUFx3_ASAP7_75t_R)
      4.05  123.19 ^ u_reset_sync.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)
            123.19   data arrival time

    900.00  900.00   max_delay
     14.32  914.32   library recovery time
            914.32   data required time
   ---------------------------------------------------------
            914.32   data required time
           -123.19   data arrival time
   ---------------------------------------------------------
            791.13   slack (MET)

4.14  Chain 15 into its lockup latch, setup
-------------------------------------------

The last core flop of chain 15, ``u_regs.core_config[133]``, drives the
lockup latch ``scan_lockup_15`` directly, and the latch, open while clk is
low, captures at the falling edge at 2,500 ps, so setup at SS has 2,243.4 ps
and borrows no time.

.. code-block:: text

   Startpoint: u_regs.core_config[133]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_lockup_15 (negative level-sensitive latch clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: shift
   Corner: shift_slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      4.06    4.06 ^ clk (in)
     24.31   28.37 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     45.84   74.21 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     38.52  112.74 ^ clkbuf_2_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
     33.40  146.14 ^ clkbuf_3_3_0_clk/Y (BUFx12f_ASAP7_75t_L)
     39.70  185.84 ^ clkbuf_4_3__f_clk/Y (BUFx12f_ASAP7_75t_L)
     69.16  255.01 ^ clkbuf_leaf_103_clk/Y (BUFx4_ASAP7_75t_L)
      1.64  256.65 ^ u_regs.core_config[133]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
    137.84  394.49 v u_regs.core_config[133]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
      2.93  397.42 v scan_lockup_15/D (DLLx2_ASAP7_75t_R)
            397.42   data arrival time

   2500.00 2500.00   clock clk (fall edge)
      0.00 2500.00   clock source latency
      2.54 2502.54 v clk (in)
     23.87 2526.40 v clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     41.86 2568.27 v clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     36.56 2604.83 v clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     32.00 2636.83 v clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     31.33 2668.16 v clkbuf_4_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     40.92 2709.08 v clkbuf_leaf_64_clk/Y (BUFx4_ASAP7_75t_L)
      0.04 2709.12 v scan_lockup_15/CLK (DLLx2_ASAP7_75t_R)
    -75.00 2634.12   clock uncertainty
      6.75 2640.87   clock reconvergence pessimism
      0.00 2640.87   time borrowed from endpoint
           2640.87   data required time
   ---------------------------------------------------------
           2640.87   data required time
           -397.42   data arrival time
   ---------------------------------------------------------
           2243.45   slack (MET)

   Time Borrowing Information
   --------------------------------------------
   clk nominal pulse width              2500.00
   clock latency difference               -8.12
   library setup time                    -31.12
   --------------------------------------------
   CRPR difference                         3.33
   max time borrow                      2464.10
   actual time borrow                      0.00
   --------------------------------------------

4.15  Chain 15 into its lockup latch, hold
------------------------------------------

At FF the same hop into the latch holds with 50.6 ps, against the rising
edge that closes the latch.

.. code-block:: text

   Startpoint: u_regs.core_config[133]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_lockup_15 (negative level-sensitive latch clocked by clk)
   Path Group: clk
   Path Type: min
   Mode: shift
   Corner: shift_fast

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      1.63    1.63 ^ clk (in)
     12.08   13.70 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     26.69   40.40 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     20.76   61.16 ^ clkbuf_2_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
     19.37   80.53 ^ clkbuf_3_3_0_clk/Y (BUFx12f_ASAP7_75t_L)
     18.70   99.23 ^ clkbuf_4_3__f_clk/Y (BUFx12f_ASAP7_75t_L)
     36.03  135.26 ^ clkbuf_leaf_103_clk/Y (BUFx4_ASAP7_75t_L)
      1.37  136.63 ^ u_regs.core_config[133]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
     54.25  190.89 v u_regs.core_config[133]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
      2.61  193.50 v scan_lockup_15/D (DLLx2_ASAP7_75t_R)
            193.50   data arrival time

      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      2.27    2.27 ^ clk (in)
     13.66   15.94 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     30.57   46.51 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     26.89   73.40 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     22.84   96.24 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     21.56  117.80 ^ clkbuf_4_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     28.74  146.54 ^ clkbuf_leaf_64_clk/Y (BUFx4_ASAP7_75t_L)
      0.06  146.60 ^ scan_lockup_15/CLK (DLLx2_ASAP7_75t_R)
      8.00  154.60   clock uncertainty
     -6.11  148.49   clock reconvergence pessimism
     -5.57  142.92   library hold time
            142.92   data required time
   ---------------------------------------------------------
            142.92   data required time
           -193.50   data arrival time
   ---------------------------------------------------------
             50.57   slack (MET)

4.16  Chain 15 out of its lockup latch, setup
---------------------------------------------

The latch launches at the falling edge of clk into the scan input of the
first fabric flop, ``u_regs.ahb_hrdata[8]``, which captures on the next
rising edge of hclk at 5,000 ps, with 2,155.4 ps at SS.

.. code-block:: text

   Startpoint: scan_lockup_15 (negative level-sensitive latch clocked by clk)
   Endpoint: u_regs.ahb_hrdata[8]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: shift
   Corner: shift_slow

     Delay    Time   Description
   ---------------------------------------------------------
   2500.00 2500.00   clock clk (fall edge)
      0.00 2500.00   clock source latency
      3.78 2503.78 v clk (in)
     26.89 2530.68 v clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     47.97 2578.64 v clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     42.63 2621.27 v clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     37.44 2658.71 v clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     37.06 2695.77 v clkbuf_4_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     47.29 2743.06 v clkbuf_leaf_64_clk/Y (BUFx4_ASAP7_75t_L)
      0.05 2743.11 v scan_lockup_15/CLK (DLLx2_ASAP7_75t_R)
     93.68 2836.80 v scan_lockup_15/Q (DLLx2_ASAP7_75t_R)
      3.11 2839.91 v u_regs.ahb_hrdata[8]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
           2839.91   data arrival time

   5000.00 5000.00   clock hclk (rise edge)
      0.00 5000.00   clock source latency
     12.05 5012.05 ^ hclk (in)
     39.55 5051.59 ^ clkbuf_0_hclk/Y (BUFx16f_ASAP7_75t_L)
     42.49 5094.08 ^ clkbuf_leaf_2_hclk/Y (BUFx8_ASAP7_75t_L)
      0.94 5095.02 ^ u_regs.ahb_hrdata[8]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    -75.00 5020.02   clock uncertainty
      0.00 5020.02   clock reconvergence pessimism
    -24.68 4995.35   library setup time
           4995.35   data required time
   ---------------------------------------------------------
           4995.35   data required time
           -2839.91   data arrival time
   ---------------------------------------------------------
           2155.43   slack (MET)

4.17  Chain 15 out of its lockup latch, hold
--------------------------------------------

At FF the hop out of the latch holds with 2,594.4 ps, because the latch
changes half a shift cycle after the hclk edge against which hold is
checked.

.. code-block:: text

   Startpoint: scan_lockup_15 (negative level-sensitive latch clocked by clk)
   Endpoint: u_regs.ahb_hrdata[8]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: min
   Mode: shift
   Corner: shift_fast

     Delay    Time   Description
   ---------------------------------------------------------
   2500.00 2500.00   clock clk (fall edge)
      0.00 2500.00   clock source latency
      1.58 2501.58 v clk (in)
     12.46 2514.04 v clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     28.28 2542.32 v clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
     24.57 2566.89 v clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     20.58 2587.47 v clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     18.70 2606.17 v clkbuf_4_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     26.12 2632.29 v clkbuf_leaf_64_clk/Y (BUFx4_ASAP7_75t_L)
      0.05 2632.33 v scan_lockup_15/CLK (DLLx2_ASAP7_75t_R)
     37.65 2669.98 v scan_lockup_15/Q (DLLx2_ASAP7_75t_R)
      2.75 2672.73 v u_regs.ahb_hrdata[8]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
           2672.73   data arrival time

      0.00    0.00   clock hclk (rise edge)
      0.00    0.00   clock source latency
      5.99    5.99 ^ hclk (in)
     26.26   32.24 ^ clkbuf_0_hclk/Y (BUFx16f_ASAP7_75t_L)
     30.88   63.12 ^ clkbuf_leaf_2_hclk/Y (BUFx8_ASAP7_75t_L)
      1.49   64.61 ^ u_regs.ahb_hrdata[8]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      8.00   72.61   clock uncertainty
      0.00   72.61   clock reconvergence pessimism
      5.73   78.34   library hold time
             78.34   data required time
   ---------------------------------------------------------
             78.34   data required time
           -2672.73   data arrival time
   ---------------------------------------------------------
           2594.39   slack (MET)

4.18  scan_out[15], setup
-------------------------

``scan_out[15]`` is launched on hclk by ``u_regs.ahb_hresp``, the last flop
of chain 15, through one buffer, and meets its 450 ps budget against hclk
at SS with 1,785.7 ps.

.. code-block:: text

   Startpoint: u_regs.ahb_hresp$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: scan_out[15] (output port clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock hclk (rise edge)
    110.79  110.79   clock network delay (propagated)
      0.00  110.79 ^ u_regs.ahb_hresp$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
    118.23  229.02 v u_regs.ahb_hresp$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)
     62.73  291.75 v output13853/Y (BUFx2_ASAP7_75t_R)
      0.68  292.43 v scan_out[15] (out)
            292.43   data arrival time

   2500.00 2500.00   clock hclk (rise edge)
     94.80 2594.80   clock network delay (propagated)
    -75.00 2519.80   clock uncertainty
      8.29 2528.08   clock reconvergence pessimism
           2528.08 ^ u_regs.config_shadow[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -450.00 2078.08   output external delay
           2078.08   data required time
   ---------------------------------------------------------
           2078.08   data required time
           -292.43   data arrival time
   ---------------------------------------------------------
           1785.65   slack (MET)

4.19  scan_out[15], hold
------------------------

At FF the same output holds with 61.1 ps, with no output delay on the
hold side.

.. code-block:: text

   Startpoint: u_regs.ahb_hresp$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: scan_out[15] (output port clocked by hclk)
   Path Group: hclk
   Path Type: min
   Mode: func
   Corner: fast

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock hclk (rise edge)
     55.94   55.94   clock network delay (propagated)
      0.00   55.94 ^ u_regs.ahb_hresp$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
     46.21  102.15 ^ u_regs.ahb_hresp$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)
     25.17  127.32 ^ output13853/Y (BUFx2_ASAP7_75t_R)
      0.61  127.93 ^ scan_out[15] (out)
            127.93   data arrival time

      0.00    0.00   clock hclk (rise edge)
     63.10   63.10   clock network delay (propagated)
      8.00   71.10   clock uncertainty
     -4.26   66.84   clock reconvergence pessimism
             66.84 ^ u_regs.config_shadow[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.00   66.84   output external delay
             66.84   data required time
   ---------------------------------------------------------
             66.84   data required time
           -127.93   data arrival time
   ---------------------------------------------------------
             61.09   slack (MET)

5  Placement by unit
====================

Figure 1 shows where the units were placed, to help in reading the paths
above. It was drawn by ``make records`` (its step ``make records-picture``,
scripts/unit_picture.tcl) from the final DEF of the release run of commit
9e60109. The copy here is identical to that file, and
``make runs/placement_units.png`` refreshes it. Flat
synthesis keeps the RTL hierarchy only in the names of registers, clock
gates and macros, so these alone are coloured, and the logic cells between
them are not drawn. Table 2 gives the cells and macros that the script
coloured for each unit.

.. figure:: placement_units.png
   :width: 100%

   Figure 1. Registers and macros by unit: propagation lanes cyan, update
   crossbar yellow, accumulator banks red, offset unit magenta, sequencer
   green, AXI reader dark magenta, record buffers blue, register port dark
   green. The summary store's macro keeps the plain macro fill.

.. table:: Table 2. Instances coloured by unit

   ==================== ===== ======
   Unit                 Cells Macros
   ==================== ===== ======
   propagation lanes    7,472      0
   update crossbar        839      0
   accumulator banks    5,184     16
   offset unit            669      0
   sequencer              673      0
   AXI reader             424      0
   record buffers         307      2
   register port          615      0
   ==================== ===== ======

The lanes fill the middle of the core, below and between the three 64x256
macros on the north edge, and the banks' registers sit in the southern band
between their 16 macros. The crossbar lies between the lanes and the banks.
The offset unit sits in the north-east corner, and the AXI reader along the
north edge between the macros.

6  Not checked
==============

Only the single worst path of each kind is shown. Hold at SS and setup at
FF are left out, as is the typical corner. Paths that start or end at a
macro rest on the macros' typical-only views and are estimates (section
12.2 of the specification). ``scan_en`` and ``test_mode`` are held by case
analysis in both modes, so no path starts at them.
