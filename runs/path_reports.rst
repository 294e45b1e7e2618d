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
excerpts below come from the final layout of the release run of release 1.4
(run record "Release 1.4"), timed at a core period of 800 ps with the
constraints of that run (``CORE_PERIOD=800``), the period at which the
layout is closed for the 1.25 GHz grade (the Malaita-RC specification,
section 13). ``make records`` made them on that layout, through its step
``make records-paths`` (scripts/path_excerpts.tcl), which printed the line
below.

.. code-block:: text

   path_excerpts: PASS, 19 paths written to build/malaita_rc/records/path_excerpts.rst

The script takes the worst setup path at SS and the worst hold path at FF of
each mode, and the worst setup path at SS of each interface over both modes.
It also takes the hop of scan chain 15 into and out of its lockup latch in
shift mode, with setup at SS and hold at FF, and the setup and hold paths of
``scan_out[15]`` over both modes.

Slack of this timing differs from the sign-off's own extraction. Sign-off at
800 ps gave setup +56.1 ps at SS and hold +5.7 ps at FF, where the
flow's SPEF gives +52.0 ps and +6.0 ps. Ports are budgeted from the mean
clock arrival at the registers (the Malaita-RC specification, section 12.1),
so the capture clock of an output path ends at the register clock pin that
the constraints take as that mean, and an input path is launched from the
same arrival.

2  Summary
==========

Table 1 lists the worst path of each kind, with slack in ps.

.. table:: Table 1. Worst paths of the final layout

   ============================== ===== ====== ========= ============ ============================================================
   Paths                          Mode  Corner     Slack Clocks       Start and end
   ============================== ===== ====== ========= ============ ============================================================
   setup, functional mode, SS     func  slow        52.0 clk to clk   ``g_lane[0].u_lane.amount_weight_x[2]$_DFF_P_/QN`` to ``g_lane[0].u_lane.weight_scaled[23]$_DFF_P_/D``
   setup, shift mode, SS          shift slow       118.5 none to clk  ``rst_n`` to ``m_axi_rready``
   hold, functional mode, FF      func  fast         6.0 clk to clk   ``m_axi_rdata[0]`` to ``axi_rdata[0]$_DFF_P_/D``
   hold, shift mode, FF           shift fast         6.0 clk to clk   ``m_axi_rdata[0]`` to ``axi_rdata[0]$_DFF_P_/D``
   AXI inputs (m_axi_*)           func  slow        68.1 clk to clk   ``m_axi_arready`` to ``u_reader.command_left[9]$_DFFE_PP_/D``
   AXI outputs (m_axi_*)          func  slow       101.5 clk to clk   ``u_reset_sync.stage2$_DFF_PN0_/QN`` to ``m_axi_rready``
   stream inputs (fp_*)           func  slow       131.3 clk to clk   ``fp_lch_ready`` to ``u_offsets.lch_skid_valid$_SDFFE_PP0P_/D``
   stream outputs (fp_*)          func  slow       148.7 clk to clk   ``u_reset_sync.stage2$_DFF_PN0_/QN`` to ``fp_lch_valid``
   AHB inputs (ahb_*, hresetn)    func  slow       512.4 hclk to hclk ``ahb_haddr[11]`` to ``u_regs.ahb_hrdata[0]$_SDFFE_PP0P_/D``
   AHB outputs (ahb_*, irq)       func  slow       833.6 hclk to hclk ``u_regs.ahb_hrdata[6]$_SDFFE_PP0P_/QN`` to ``ahb_hrdata[6]``
   scan inputs (scan_in)          func  slow       161.0 clk to clk   ``scan_in[3]`` to ``spare_g06_flop_0/SI``
   scan outputs (scan_out)        func  slow       118.2 clk to clk   ``g_lane[0].u_lane.queue_mem[2][49]$_DFFE_PP_/QN`` to ``scan_out[6]``
   core reset input (rst_n)       func  slow       118.5 none to clk  ``rst_n`` to ``m_axi_rready``
   chain 15 to latch, setup       shift slow      2301.2 clk to clk   ``g_lane[0].u_lane.product_high[10]$_DFF_P_/QN`` to ``scan_lockup_15/D``
   chain 15 to latch, hold        shift fast        39.9 clk to clk   ``g_lane[0].u_lane.product_high[10]$_DFF_P_/QN`` to ``scan_lockup_15/D``
   chain 15 from latch, setup     shift slow      2168.7 clk to hclk  ``scan_lockup_15/Q`` to ``u_regs.stall_cycles[27]$_SDFFE_PP0P_/SI``
   chain 15 from latch, hold      shift fast      2553.1 clk to hclk  ``scan_lockup_15/Q`` to ``u_regs.stall_cycles[27]$_SDFFE_PP0P_/SI``
   scan_out[15], setup            func  slow      1819.4 hclk to hclk ``u_regs.ahb_hresp$_SDFF_PP0_/QN`` to ``scan_out[15]``
   scan_out[15], hold             func  fast        68.3 hclk to hclk ``u_regs.ahb_hresp$_SDFF_PP0_/QN`` to ``scan_out[15]``
   ============================== ===== ====== ========= ============ ============================================================

3  Findings
===========

Every path meets its check. The worst functional setup path runs inside
lane 0, from ``amount_weight_x[2]`` to ``weight_scaled[23]``, with +52.0 ps
at SS.

The worst shift-mode setup path is ``rst_n`` to ``m_axi_rready`` at
+118.5 ps. Every clocked path in shift mode has a 5,000 ps period, and
``rst_n`` is held to one core period of 800 ps in both modes. ``rst_n``
gates the four valid outputs directly as well as through the reset
synchronizer (the specification, section 10.4), so its path to
``m_axi_rready`` is also the worst core reset path in functional mode. The
worst AXI and stream outputs now start at the synchronizer's second stage
instead, with +101.5 ps to ``m_axi_rready`` and +148.7 ps to
``fp_lch_valid``.

Hold is closest at FF with +6.0 ps, on the same path in both modes, from
the AXI read data input ``m_axi_rdata[0]`` into its input register
``axi_rdata[0]``. The path ends at a register, so no macro view enters its
slack.

The lockup latch of chain 15 now stands beside the flop that launches into
it (``g_lane[0].u_lane.product_high[10]``) and takes that flop's clock leaf,
which the clock-tree stage of the layout does after it has reordered the
scan chains. The hop through the latch meets setup with 2,301.2 and
2,168.7 ps on its two sides, and hold with 39.9 ps into the latch and
2,553.1 ps out of it. ``scan_out[15]``, launched on hclk, meets setup with
1,819.4 ps and hold with 68.3 ps.

4  Excerpts
===========

Each excerpt keeps the launch and capture clocks whole and shortens a data
path of more than eight lines to its first and last three. The worst path
of each mode and check and the four paths of the latch hop show the clock
tree expanded, and the other paths show the clock network as one line. The
paths from ``rst_n`` have no clock and are held by their maximum delay.

4.1  Worst setup path, functional mode, SS
------------------------------------------

The worst setup path of the block runs inside lane 0, from
``amount_weight_x[2]`` through 22 cells into ``weight_scaled[23]``, and
meets SS with 52.0 ps. It is launched through the lane's amount clock gate
and captured through its weight clock gate, and no hold buffer lies on it.

.. code-block:: text

   Startpoint: g_lane[0].u_lane.amount_weight_x[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane.weight_scaled[23]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      4.09    4.09 ^ clk (in)
     24.41   28.51 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     45.34   73.84 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     37.26  111.10 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     38.37  149.48 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_L)
     30.20  179.68 ^ g_lane[0].u_lane.u_amount_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     36.16  215.84 ^ clkbuf_1_0__f__018387_/Y (BUFx12f_ASAP7_75t_L)
     37.06  252.91 ^ clkbuf_leaf_1__018387_/Y (BUFx8_ASAP7_75t_L)
      3.18  256.08 ^ g_lane[0].u_lane.amount_weight_x[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     50.19  306.28 ^ g_lane[0].u_lane.amount_weight_x[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     12.90  319.17 v _079593_/Y (INVx1_ASAP7_75t_SL)
                    (19 lines of the data path left out)
     34.80  886.02 v _126782_/Y (AO32x1_ASAP7_75t_L)
     38.92  924.94 ^ _126786_/Y (XOR2x2_ASAP7_75t_L)
      0.02  924.96 ^ g_lane[0].u_lane.weight_scaled[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
            924.96   data arrival time

    800.00  800.00   clock clk (rise edge)
      0.00  800.00   clock source latency
      2.79  802.79 ^ clk (in)
     21.50  824.28 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     39.43  863.71 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     31.47  895.18 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     28.49  923.66 ^ clkbuf_leaf_3_clk/Y (BUFx12f_ASAP7_75t_L)
     28.04  951.71 ^ g_lane[0].u_lane.u_weight_gate.icg/GCLK (ICGx8DC_ASAP7_75t_L)
     29.58  981.29 ^ clkbuf_1_0__f__018383_/Y (BUFx12f_ASAP7_75t_L)
     30.56 1011.85 ^ clkbuf_leaf_0__018383_/Y (BUFx8_ASAP7_75t_L)
      0.74 1012.59 ^ g_lane[0].u_lane.weight_scaled[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    -27.00  985.59   clock uncertainty
     10.14  995.73   clock reconvergence pessimism
    -18.82  976.91   library setup time
            976.91   data required time
   ---------------------------------------------------------
            976.91   data required time
           -924.96   data arrival time
   ---------------------------------------------------------
             51.95   slack (MET)

4.2  Worst setup path, shift mode, SS
-------------------------------------

In shift mode every clocked path has a 5 ns period, so the worst setup
check is the 800 ps bound on ``rst_n``, here to ``m_axi_rready`` through 7
cells. After the 405 ps output budget, 118.5 ps are left. It is the same
path as in section 4.13.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: m_axi_rready (output port clocked by clk)
   Path Group: path delay
   Path Type: max
   Mode: shift
   Corner: shift_slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00 ^ input external delay
      9.49    9.49 ^ rst_n (in)
     30.06   39.54 ^ load_slew25832/Y (BUFx2_ASAP7_75t_SL)
     52.14   91.68 ^ load_slew30428/Y (BUFx3_ASAP7_75t_R)
                    (3 lines of the data path left out)
     35.79  235.66 ^ rebuffer22027/Y (BUFx2_ASAP7_75t_SL)
     39.54  275.20 ^ output25768/Y (BUFx2_ASAP7_75t_SL)
      1.31  276.52 ^ m_axi_rready (out)
            276.52   data arrival time

    800.00  800.00   max_delay
   -405.00  395.00   output external delay
            395.00   data required time
   ---------------------------------------------------------
            395.00   data required time
           -276.52   data arrival time
   ---------------------------------------------------------
            118.48   slack (MET)

4.3  Worst hold path, functional mode, FF
-----------------------------------------

The worst functional hold path runs from ``m_axi_rdata[0]`` through its
input buffer and one hold buffer (``hold_pin_29260``) into the input
register ``axi_rdata[0]``, and holds at FF with 6.0 ps. Its launch is the
mean arrival of clk, taken at ``g_bank[11].u_bank.add_value[15]`` at
132.1 ps, and the register's own clock arrives at 154.0 ps.

.. code-block:: text

   Startpoint: m_axi_rdata[0] (input port clocked by clk)
   Endpoint: axi_rdata[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Mode: func
   Corner: fast

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      1.64    1.64 ^ clk (in)
     12.12   13.76 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     26.54   40.30 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     19.36   59.66 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     17.44   77.10 ^ clkbuf_3_6__f_clk/Y (BUFx12f_ASAP7_75t_L)
     20.35   97.46 ^ clkbuf_leaf_15_clk/Y (BUFx12f_ASAP7_75t_L)
     17.05  114.51 ^ g_bank[11].u_bank.back_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     16.67  131.18 ^ clkbuf_leaf_2__018310_/Y (BUFx12f_ASAP7_75t_L)
      0.88  132.06 ^ g_bank[11].u_bank.add_value[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.00  132.06 v input external delay
      2.95  135.01 v m_axi_rdata[0] (in)
     19.48  154.49 v input25361/Y (BUFx3_ASAP7_75t_R)
     20.86  175.34 v hold_pin_29260/Y (HB1xp67_ASAP7_75t_R)
      0.04  175.38 v axi_rdata[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            175.38   data arrival time

      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      2.29    2.29 ^ clk (in)
     13.72   16.00 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     30.44   46.44 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     23.36   69.79 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     17.59   87.39 ^ clkbuf_3_0_0_clk/Y (BUFx12f_ASAP7_75t_L)
     15.87  103.26 ^ clkbuf_4_0_0_clk/Y (BUFx8_ASAP7_75t_L)
     16.09  119.35 ^ clkbuf_5_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     33.93  153.28 ^ clkbuf_leaf_67_clk/Y (BUFx4_ASAP7_75t_L)
      0.76  154.04 ^ axi_rdata[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.00  162.04   clock uncertainty
      0.00  162.04   clock reconvergence pessimism
      7.33  169.38   library hold time
            169.38   data required time
   ---------------------------------------------------------
            169.38   data required time
           -175.38   data arrival time
   ---------------------------------------------------------
              6.01   slack (MET)

4.4  Worst hold path, shift mode, FF
------------------------------------

In shift mode the worst hold path is the same path into ``axi_rdata[0]``,
with the same 6.0 ps at FF, so no path of the shift mode comes closer.

.. code-block:: text

   Startpoint: m_axi_rdata[0] (input port clocked by clk)
   Endpoint: axi_rdata[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Mode: shift
   Corner: shift_fast

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      1.64    1.64 ^ clk (in)
     12.12   13.76 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     26.54   40.30 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     19.36   59.66 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     17.44   77.10 ^ clkbuf_3_6__f_clk/Y (BUFx12f_ASAP7_75t_L)
     20.35   97.46 ^ clkbuf_leaf_15_clk/Y (BUFx12f_ASAP7_75t_L)
     17.05  114.51 ^ g_bank[11].u_bank.back_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     16.67  131.18 ^ clkbuf_leaf_2__018310_/Y (BUFx12f_ASAP7_75t_L)
      0.88  132.06 ^ g_bank[11].u_bank.add_value[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.00  132.06 v input external delay
      2.95  135.01 v m_axi_rdata[0] (in)
     19.48  154.49 v input25361/Y (BUFx3_ASAP7_75t_R)
     20.86  175.34 v hold_pin_29260/Y (HB1xp67_ASAP7_75t_R)
      0.04  175.38 v axi_rdata[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            175.38   data arrival time

      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      2.29    2.29 ^ clk (in)
     13.72   16.00 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     30.44   46.44 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     23.36   69.79 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     17.59   87.39 ^ clkbuf_3_0_0_clk/Y (BUFx12f_ASAP7_75t_L)
     15.87  103.26 ^ clkbuf_4_0_0_clk/Y (BUFx8_ASAP7_75t_L)
     16.09  119.35 ^ clkbuf_5_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     33.93  153.28 ^ clkbuf_leaf_67_clk/Y (BUFx4_ASAP7_75t_L)
      0.76  154.04 ^ axi_rdata[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.00  162.04   clock uncertainty
      0.00  162.04   clock reconvergence pessimism
      7.33  169.38   library hold time
            169.38   data required time
   ---------------------------------------------------------
            169.38   data required time
           -175.38   data arrival time
   ---------------------------------------------------------
              6.01   slack (MET)

4.5  AXI inputs
---------------

The worst AXI input is ``m_axi_arready`` into the AXI reader's
``command_left[9]`` register through 8 cells. It meets its 405 ps outside
budget with 68.1 ps.

.. code-block:: text

   Startpoint: m_axi_arready (input port clocked by clk)
   Endpoint: u_reader.command_left[9]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    254.19  254.19   clock network delay (propagated)
    405.00  659.19 ^ input external delay
      6.20  665.39 ^ m_axi_arready (in)
     18.11  683.50 ^ input25360/Y (BUFx6f_ASAP7_75t_SL)
      5.89  689.39 v _082630_/Y (INVx4_ASAP7_75t_SL)
                    (4 lines of the data path left out)
     51.76  863.42 ^ _123574_/Y (AO33x2_ASAP7_75t_L)
     41.23  904.65 ^ _126699_/Y (AO332x1_ASAP7_75t_L)
      0.04  904.69 ^ u_reader.command_left[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
            904.69   data arrival time

    800.00  800.00   clock clk (rise edge)
    226.21 1026.21   clock network delay (propagated)
    -27.00  999.21   clock uncertainty
      0.00  999.21   clock reconvergence pessimism
            999.21 ^ u_reader.command_left[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -26.39  972.82   library setup time
            972.82   data required time
   ---------------------------------------------------------
            972.82   data required time
           -904.69   data arrival time
   ---------------------------------------------------------
             68.12   slack (MET)

4.6  AXI outputs
----------------

The worst AXI output is ``m_axi_rready``, from the second stage of the
reset synchronizer (``u_reset_sync.stage2``) through 5 cells, with 101.5 ps
against its 405 ps outside budget. The output is also gated with ``rst_n``
directly, and that path (sections 4.2 and 4.13) keeps 118.5 ps.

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
    253.15  253.15   clock network delay (propagated)
      0.00  253.15 ^ u_reset_sync.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
     59.11  312.26 v u_reset_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
     37.78  350.03 v rebuffer23650/Y (BUFx3_ASAP7_75t_SL)
     27.79  377.82 ^ rebuffer17553/Y (INVx1_ASAP7_75t_SL)
     33.43  411.25 ^ _083353_/Y (OA21x2_ASAP7_75t_L)
     35.79  447.04 ^ rebuffer22027/Y (BUFx2_ASAP7_75t_SL)
     39.54  486.59 ^ output25768/Y (BUFx2_ASAP7_75t_SL)
      1.31  487.90 ^ m_axi_rready (out)
            487.90   data arrival time

    800.00  800.00   clock clk (rise edge)
    211.27 1011.27   clock network delay (propagated)
    -27.00  984.27   clock uncertainty
     10.14  994.40   clock reconvergence pessimism
            994.40 ^ g_bank[11].u_bank.add_value[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -405.00  589.40   output external delay
            589.40   data required time
   ---------------------------------------------------------
            589.40   data required time
           -487.90   data arrival time
   ---------------------------------------------------------
            101.50   slack (MET)

4.7  Final-pass stream inputs
-----------------------------

The worst stream input is ``fp_lch_ready`` into the offset unit's
``lch_skid_valid`` register through 9 cells, with 131.3 ps against its
315 ps outside budget.

.. code-block:: text

   Startpoint: fp_lch_ready (input port clocked by clk)
   Endpoint: u_offsets.lch_skid_valid$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    254.19  254.19   clock network delay (propagated)
    315.00  569.19 v input external delay
      1.29  570.48 v fp_lch_ready (in)
     18.70  589.17 v input25357/Y (BUFx2_ASAP7_75t_SL)
     23.89  613.06 v _082225_/Y (OR2x2_ASAP7_75t_SL)
                    (5 lines of the data path left out)
     13.80  793.22 ^ _105626_/Y (INVx1_ASAP7_75t_L)
     30.03  823.25 ^ _114684_/Y (OA211x2_ASAP7_75t_L)
      0.06  823.31 ^ u_offsets.lch_skid_valid$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R)
            823.31   data arrival time

    800.00  800.00   clock clk (rise edge)
    212.00 1012.00   clock network delay (propagated)
    -27.00  985.00   clock uncertainty
      0.00  985.00   clock reconvergence pessimism
            985.00 ^ u_offsets.lch_skid_valid$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_R)
    -30.41  954.59   library setup time
            954.59   data required time
   ---------------------------------------------------------
            954.59   data required time
           -823.31   data arrival time
   ---------------------------------------------------------
            131.28   slack (MET)

4.8  Final-pass stream outputs
------------------------------

The worst stream output is ``fp_lch_valid``. Like ``m_axi_rready`` in
section 4.6, its worst path starts at the reset synchronizer's second stage,
and it crosses 5 cells with 148.7 ps against the 315 ps output budget.

.. code-block:: text

   Startpoint: u_reset_sync.stage2$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: fp_lch_valid (output port clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    253.15  253.15   clock network delay (propagated)
      0.00  253.15 ^ u_reset_sync.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
     60.54  313.69 ^ u_reset_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
     38.98  352.67 ^ rebuffer23650/Y (BUFx3_ASAP7_75t_SL)
     34.40  387.07 v _083336_/Y (INVx2_ASAP7_75t_SL)
     63.02  450.09 v _096625_/Y (OA211x2_ASAP7_75t_L)
     40.81  490.91 v rebuffer22602/Y (BUFx2_ASAP7_75t_L)
     39.20  530.11 v output25709/Y (BUFx2_ASAP7_75t_L)
      0.64  530.75 v fp_lch_valid (out)
            530.75   data arrival time

    800.00  800.00   clock clk (rise edge)
    211.27 1011.27   clock network delay (propagated)
    -27.00  984.27   clock uncertainty
     10.14  994.40   clock reconvergence pessimism
            994.40 ^ g_bank[11].u_bank.add_value[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -315.00  679.40   output external delay
            679.40   data required time
   ---------------------------------------------------------
            679.40   data required time
           -530.75   data arrival time
   ---------------------------------------------------------
            148.66   slack (MET)

4.9  AHB inputs
---------------

The worst AHB input is ``ahb_haddr[11]`` into the read data register
``ahb_hrdata[0]`` of the register port through 12 cells, with 512.4 ps of
slack in the 2,500 ps fabric period.

.. code-block:: text

   Startpoint: ahb_haddr[11] (input port clocked by hclk)
   Endpoint: u_regs.ahb_hrdata[0]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock hclk (rise edge)
    245.75  245.75   clock network delay (propagated)
   1250.00 1495.75 v input external delay
      1.06 1496.81 v ahb_haddr[11] (in)
     42.91 1539.72 v input25329/Y (BUFx2_ASAP7_75t_R)
     92.01 1631.73 v _088694_/Y (OR5x1_ASAP7_75t_R)
                    (8 lines of the data path left out)
     42.80 2080.93 v _117609_/Y (AND5x1_ASAP7_75t_R)
     13.86 2094.79 ^ _117610_/Y (INVx1_ASAP7_75t_R)
      0.05 2094.85 ^ u_regs.ahb_hrdata[0]$_SDFFE_PP0P_/D (SDFHx3_ASAP7_75t_R)
           2094.85   data arrival time

   2500.00 2500.00   clock hclk (rise edge)
    214.20 2714.20   clock network delay (propagated)
    -75.00 2639.20   clock uncertainty
      0.00 2639.20   clock reconvergence pessimism
           2639.20 ^ u_regs.ahb_hrdata[0]$_SDFFE_PP0P_/CLK (SDFHx3_ASAP7_75t_R)
    -31.96 2607.23   library setup time
           2607.23   data required time
   ---------------------------------------------------------
           2607.23   data required time
           -2094.85   data arrival time
   ---------------------------------------------------------
            512.38   slack (MET)

4.10  AHB outputs
-----------------

The worst AHB output is ``ahb_hrdata[6]``, driven from its own register
through five cells, with 833.6 ps.

.. code-block:: text

   Startpoint: u_regs.ahb_hrdata[6]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: ahb_hrdata[6] (output port clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock hclk (rise edge)
    247.76  247.76   clock network delay (propagated)
      0.00  247.76 ^ u_regs.ahb_hrdata[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    111.10  358.86 v u_regs.ahb_hrdata[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     49.99  408.85 ^ _089861_/Y (INVx2_ASAP7_75t_R)
     36.38  445.23 v rebuffer20031/Y (INVx1_ASAP7_75t_R)
     36.18  481.41 ^ rebuffer20032/Y (INVx3_ASAP7_75t_R)
     50.49  531.90 ^ rebuffer8004/Y (BUFx2_ASAP7_75t_R)
     44.25  576.15 ^ output25671/Y (BUFx2_ASAP7_75t_R)
      0.68  576.83 ^ ahb_hrdata[6] (out)
            576.83   data arrival time

   2500.00 2500.00   clock hclk (rise edge)
    214.82 2714.82   clock network delay (propagated)
    -75.00 2639.82   clock uncertainty
     20.60 2660.41   clock reconvergence pessimism
           2660.41 ^ spare_g59_flop_0/CLK (SDFHx1_ASAP7_75t_L)
   -1250.00 1410.41   output external delay
           1410.41   data required time
   ---------------------------------------------------------
           1410.41   data required time
           -576.83   data arrival time
   ---------------------------------------------------------
            833.59   slack (MET)

4.11  Scan inputs
-----------------

The worst scan input is ``scan_in[3]`` into the scan input of the spare
flop ``spare_g06_flop_0``, which heads chain 3. It is timed in functional
mode at the 400 ps scan budget, through a buffer and two inverters, with
161.0 ps.

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: spare_g06_flop_0 (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    254.19  254.19   clock network delay (propagated)
    400.00  654.19 ^ input external delay
      1.15  655.33 ^ scan_in[3] (in)
     47.79  703.13 ^ input25635/Y (BUFx2_ASAP7_75t_R)
     45.65  748.77 v rebuffer25858/Y (INVx1_ASAP7_75t_R)
     43.48  792.25 ^ rebuffer25859/Y (INVx1_ASAP7_75t_R)
      0.76  793.00 ^ spare_g06_flop_0/SI (SDFHx1_ASAP7_75t_R)
            793.00   data arrival time

    800.00  800.00   clock clk (rise edge)
    215.42 1015.42   clock network delay (propagated)
    -27.00  988.42   clock uncertainty
      0.00  988.42   clock reconvergence pessimism
            988.42 ^ spare_g06_flop_0/CLK (SDFHx1_ASAP7_75t_R)
    -34.37  954.05   library setup time
            954.05   data required time
   ---------------------------------------------------------
            954.05   data required time
           -793.00   data arrival time
   ---------------------------------------------------------
            161.04   slack (MET)

4.12  Scan outputs
------------------

The worst scan output is ``scan_out[6]``, from lane 0's
``queue_mem[2][49]`` through two buffers, with 118.2 ps.

.. code-block:: text

   Startpoint: g_lane[0].u_lane.queue_mem[2][49]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[6] (output port clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    253.78  253.78   clock network delay (propagated)
      0.00  253.78 ^ g_lane[0].u_lane.queue_mem[2][49]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    108.04  361.82 v g_lane[0].u_lane.queue_mem[2][49]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     58.51  420.33 v load_slew25841/Y (BUFx2_ASAP7_75t_R)
     55.32  475.65 v output25781/Y (BUFx2_ASAP7_75t_R)
      0.55  476.20 v scan_out[6] (out)
            476.20   data arrival time

    800.00  800.00   clock clk (rise edge)
    211.27 1011.27   clock network delay (propagated)
    -27.00  984.27   clock uncertainty
     10.14  994.40   clock reconvergence pessimism
            994.40 ^ g_bank[11].u_bank.add_value[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -400.00  594.40   output external delay
            594.40   data required time
   ---------------------------------------------------------
            594.40   data required time
           -476.20   data arrival time
   ---------------------------------------------------------
            118.21   slack (MET)

4.13  Core reset input
----------------------

The worst path of the core reset ``rst_n`` ends at the output
``m_axi_rready``. It is the path of section 4.2, timed in functional mode,
and arrives at 276.5 ps, which leaves 118.5 ps of the 800 ps bound after
the 405 ps output budget.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: m_axi_rready (output port clocked by clk)
   Path Group: path delay
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00 ^ input external delay
      9.49    9.49 ^ rst_n (in)
     30.06   39.54 ^ load_slew25832/Y (BUFx2_ASAP7_75t_SL)
     52.14   91.68 ^ load_slew30428/Y (BUFx3_ASAP7_75t_R)
                    (3 lines of the data path left out)
     35.79  235.66 ^ rebuffer22027/Y (BUFx2_ASAP7_75t_SL)
     39.54  275.20 ^ output25768/Y (BUFx2_ASAP7_75t_SL)
      1.31  276.52 ^ m_axi_rready (out)
            276.52   data arrival time

    800.00  800.00   max_delay
   -405.00  395.00   output external delay
            395.00   data required time
   ---------------------------------------------------------
            395.00   data required time
           -276.52   data arrival time
   ---------------------------------------------------------
            118.48   slack (MET)

4.14  Chain 15 into its lockup latch, setup
-------------------------------------------

The last core flop of chain 15, ``g_lane[0].u_lane.product_high[10]``,
drives the lockup latch ``scan_lockup_15`` through one buffer. Flop and
latch hang on the same leaf (``clkbuf_leaf_5__018391_``) behind lane 0's
product clock gate. The latch, open while clk is low, captures at the
falling edge at 2,500 ps, so setup at SS has 2,301.2 ps and borrows no
time.

.. code-block:: text

   Startpoint: g_lane[0].u_lane.product_high[10]$_DFF_P_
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
      4.09    4.09 ^ clk (in)
     24.41   28.51 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     45.34   73.84 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     36.87  110.71 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     33.02  143.73 ^ g_lane[0].u_lane.u_product_gate.icg/GCLK (ICGx3_ASAP7_75t_L)
     28.83  172.56 ^ clkbuf_0__018391_/Y (BUFx16f_ASAP7_75t_L)
     52.37  224.93 ^ clkbuf_2_1__f__018391_/Y (BUFx8_ASAP7_75t_L)
     27.08  252.01 ^ clkbuf_leaf_5__018391_/Y (BUFx12f_ASAP7_75t_L)
      1.62  253.63 ^ g_lane[0].u_lane.product_high[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     75.41  329.04 v g_lane[0].u_lane.product_high[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     43.60  372.64 v load_slew25844/Y (BUFx2_ASAP7_75t_R)
      0.24  372.88 v scan_lockup_15/D (DLLx2_ASAP7_75t_R)
            372.88   data arrival time

   2500.00 2500.00   clock clk (fall edge)
      0.00 2500.00   clock source latency
      2.57 2502.57 v clk (in)
     23.94 2526.50 v clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     41.39 2567.89 v clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     31.84 2599.73 v clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     27.96 2627.70 v g_lane[0].u_lane.u_product_gate.icg/GCLK (ICGx3_ASAP7_75t_L)
     25.87 2653.57 v clkbuf_0__018391_/Y (BUFx16f_ASAP7_75t_L)
     48.22 2701.78 v clkbuf_2_1__f__018391_/Y (BUFx8_ASAP7_75t_L)
     23.89 2725.68 v clkbuf_leaf_5__018391_/Y (BUFx12f_ASAP7_75t_L)
      1.15 2726.83 v scan_lockup_15/CLK (DLLx2_ASAP7_75t_R)
    -75.00 2651.83   clock uncertainty
     22.27 2674.10   clock reconvergence pessimism
      0.00 2674.10   time borrowed from endpoint
           2674.10   data required time
   ---------------------------------------------------------
           2674.10   data required time
           -372.88   data arrival time
   ---------------------------------------------------------
           2301.22   slack (MET)

   Time Borrowing Information
   --------------------------------------------
   clk nominal pulse width              2500.00
   clock latency difference              -10.24
   library setup time                    -13.66
   --------------------------------------------
   CRPR difference                        14.32
   max time borrow                      2490.42
   actual time borrow                      0.00
   --------------------------------------------

4.15  Chain 15 into its lockup latch, hold
------------------------------------------

At FF the same hop into the latch holds with 39.9 ps, against the rising
edge that closes the latch.

.. code-block:: text

   Startpoint: g_lane[0].u_lane.product_high[10]$_DFF_P_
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
      1.64    1.64 ^ clk (in)
     12.12   13.76 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     26.54   40.30 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     18.98   59.29 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     17.42   76.70 ^ g_lane[0].u_lane.u_product_gate.icg/GCLK (ICGx3_ASAP7_75t_L)
     13.39   90.09 ^ clkbuf_0__018391_/Y (BUFx16f_ASAP7_75t_L)
     30.97  121.07 ^ clkbuf_2_1__f__018391_/Y (BUFx8_ASAP7_75t_L)
     13.56  134.63 ^ clkbuf_leaf_5__018391_/Y (BUFx12f_ASAP7_75t_L)
      1.36  135.99 ^ g_lane[0].u_lane.product_high[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     33.18  169.16 v g_lane[0].u_lane.product_high[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     18.01  187.18 v load_slew25844/Y (BUFx2_ASAP7_75t_R)
      0.21  187.39 v scan_lockup_15/D (DLLx2_ASAP7_75t_R)
            187.39   data arrival time

      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      2.29    2.29 ^ clk (in)
     13.72   16.00 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     30.44   46.44 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     21.83   68.27 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     21.00   89.27 ^ g_lane[0].u_lane.u_product_gate.icg/GCLK (ICGx3_ASAP7_75t_L)
     15.18  104.45 ^ clkbuf_0__018391_/Y (BUFx16f_ASAP7_75t_L)
     35.69  140.14 ^ clkbuf_2_1__f__018391_/Y (BUFx8_ASAP7_75t_L)
     15.93  156.06 ^ clkbuf_leaf_5__018391_/Y (BUFx12f_ASAP7_75t_L)
      1.79  157.85 ^ scan_lockup_15/CLK (DLLx2_ASAP7_75t_R)
      8.00  165.85   clock uncertainty
    -21.44  144.41   clock reconvergence pessimism
      3.08  147.49   library hold time
            147.49   data required time
   ---------------------------------------------------------
            147.49   data required time
           -187.39   data arrival time
   ---------------------------------------------------------
             39.90   slack (MET)

4.16  Chain 15 out of its lockup latch, setup
---------------------------------------------

The latch launches at the falling edge of clk through two inverters into
the scan input of the first fabric flop, ``u_regs.stall_cycles[27]``, which
captures on the next rising edge of hclk at 5,000 ps, with 2,168.7 ps at
SS.

.. code-block:: text

   Startpoint: scan_lockup_15 (negative level-sensitive latch clocked by clk)
   Endpoint: u_regs.stall_cycles[27]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: shift
   Corner: shift_slow

     Delay    Time   Description
   ---------------------------------------------------------
   2500.00 2500.00   clock clk (fall edge)
      0.00 2500.00   clock source latency
      3.81 2503.81 v clk (in)
     26.98 2530.79 v clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     47.53 2578.32 v clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     37.19 2615.51 v clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     33.93 2649.44 v g_lane[0].u_lane.u_product_gate.icg/GCLK (ICGx3_ASAP7_75t_L)
     29.43 2678.88 v clkbuf_0__018391_/Y (BUFx16f_ASAP7_75t_L)
     55.81 2734.69 v clkbuf_2_1__f__018391_/Y (BUFx8_ASAP7_75t_L)
     28.44 2763.12 v clkbuf_leaf_5__018391_/Y (BUFx12f_ASAP7_75t_L)
      1.62 2764.74 v scan_lockup_15/CLK (DLLx2_ASAP7_75t_R)
     87.89 2852.63 v scan_lockup_15/Q (DLLx2_ASAP7_75t_R)
     43.80 2896.42 ^ rebuffer26583/Y (INVx1_ASAP7_75t_R)
     36.49 2932.92 v rebuffer26584/Y (INVx4_ASAP7_75t_R)
      8.57 2941.49 v u_regs.stall_cycles[27]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
           2941.49   data arrival time

   5000.00 5000.00   clock hclk (rise edge)
      0.00 5000.00   clock source latency
      1.36 5001.36 ^ hclk (in)
     23.33 5024.69 ^ hclk_delay_3/Y (BUFx4_ASAP7_75t_L)
     23.12 5047.81 ^ hclk_delay_2/Y (BUFx4_ASAP7_75t_L)
     22.92 5070.73 ^ hclk_delay_1/Y (BUFx4_ASAP7_75t_L)
     24.96 5095.69 ^ hclk_delay_0/Y (BUFx4_ASAP7_75t_L)
     21.49 5117.19 ^ clkbuf_0_hclk/Y (BUFx16f_ASAP7_75t_L)
     35.08 5152.27 ^ clkbuf_1_0_0_hclk/Y (BUFx16f_ASAP7_75t_L)
     32.36 5184.62 ^ clkbuf_2_1__f_hclk/Y (BUFx12f_ASAP7_75t_L)
     28.07 5212.69 ^ clkbuf_leaf_7_hclk/Y (BUFx12f_ASAP7_75t_L)
      1.36 5214.06 ^ u_regs.stall_cycles[27]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    -75.00 5139.06   clock uncertainty
      0.00 5139.06   clock reconvergence pessimism
    -28.84 5110.21   library setup time
           5110.21   data required time
   ---------------------------------------------------------
           5110.21   data required time
           -2941.49   data arrival time
   ---------------------------------------------------------
           2168.72   slack (MET)

4.17  Chain 15 out of its lockup latch, hold
--------------------------------------------

At FF the hop out of the latch holds with 2,553.1 ps, because the latch
changes half a shift cycle after the hclk edge against which hold is
checked.

.. code-block:: text

   Startpoint: scan_lockup_15 (negative level-sensitive latch clocked by clk)
   Endpoint: u_regs.stall_cycles[27]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: min
   Mode: shift
   Corner: shift_fast

     Delay    Time   Description
   ---------------------------------------------------------
   2500.00 2500.00   clock clk (fall edge)
      0.00 2500.00   clock source latency
      1.59 2501.59 v clk (in)
     12.50 2514.09 v clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     28.07 2542.16 v clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     19.60 2561.76 v clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     18.09 2579.85 v g_lane[0].u_lane.u_product_gate.icg/GCLK (ICGx3_ASAP7_75t_L)
     13.38 2593.24 v clkbuf_0__018391_/Y (BUFx16f_ASAP7_75t_L)
     32.55 2625.78 v clkbuf_2_1__f__018391_/Y (BUFx8_ASAP7_75t_L)
     13.93 2639.72 v clkbuf_leaf_5__018391_/Y (BUFx12f_ASAP7_75t_L)
      1.35 2641.07 v scan_lockup_15/CLK (DLLx2_ASAP7_75t_R)
     35.91 2676.97 v scan_lockup_15/Q (DLLx2_ASAP7_75t_R)
     16.73 2693.70 ^ rebuffer26583/Y (INVx1_ASAP7_75t_R)
     12.01 2705.71 v rebuffer26584/Y (INVx4_ASAP7_75t_R)
      7.22 2712.93 v u_regs.stall_cycles[27]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
           2712.93   data arrival time

      0.00    0.00   clock hclk (rise edge)
      0.00    0.00   clock source latency
      0.89    0.89 ^ hclk (in)
     15.15   16.05 ^ hclk_delay_3/Y (BUFx4_ASAP7_75t_L)
     15.03   31.07 ^ hclk_delay_2/Y (BUFx4_ASAP7_75t_L)
     14.91   45.99 ^ hclk_delay_1/Y (BUFx4_ASAP7_75t_L)
     16.60   62.59 ^ hclk_delay_0/Y (BUFx4_ASAP7_75t_L)
     13.73   76.32 ^ clkbuf_0_hclk/Y (BUFx16f_ASAP7_75t_L)
     26.25  102.57 ^ clkbuf_1_0_0_hclk/Y (BUFx16f_ASAP7_75t_L)
     22.51  125.08 ^ clkbuf_2_1__f_hclk/Y (BUFx12f_ASAP7_75t_L)
     20.94  146.03 ^ clkbuf_leaf_7_hclk/Y (BUFx12f_ASAP7_75t_L)
      2.10  148.13 ^ u_regs.stall_cycles[27]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      8.00  156.13   clock uncertainty
      0.00  156.13   clock reconvergence pessimism
      3.72  159.85   library hold time
            159.85   data required time
   ---------------------------------------------------------
            159.85   data required time
           -2712.93   data arrival time
   ---------------------------------------------------------
           2553.09   slack (MET)

4.18  scan_out[15], setup
-------------------------

``scan_out[15]`` is launched on hclk by ``u_regs.ahb_hresp``, the last flop
of chain 15, through two inverters and the output buffer, and meets its
400 ps budget against hclk at SS with 1,819.4 ps.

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
    245.34  245.34   clock network delay (propagated)
      0.00  245.34 ^ u_regs.ahb_hresp$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     55.82  301.16 v u_regs.ahb_hresp$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     38.07  339.23 ^ rebuffer21403/Y (INVx1_ASAP7_75t_R)
     44.50  383.73 v rebuffer26400/Y (INVx1_ASAP7_75t_R)
     56.65  440.38 v output25775/Y (BUFx2_ASAP7_75t_R)
      0.68  441.05 v scan_out[15] (out)
            441.05   data arrival time

   2500.00 2500.00   clock hclk (rise edge)
    214.82 2714.82   clock network delay (propagated)
    -75.00 2639.82   clock uncertainty
     20.60 2660.41   clock reconvergence pessimism
           2660.41 ^ spare_g59_flop_0/CLK (SDFHx1_ASAP7_75t_L)
   -400.00 2260.41   output external delay
           2260.41   data required time
   ---------------------------------------------------------
           2260.41   data required time
           -441.05   data arrival time
   ---------------------------------------------------------
           1819.36   slack (MET)

4.19  scan_out[15], hold
------------------------

At FF the same output holds with 68.3 ps, with no output delay on the hold
side.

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
    131.04  131.04   clock network delay (propagated)
      0.00  131.04 ^ u_regs.ahb_hresp$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     25.17  156.21 v u_regs.ahb_hresp$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     13.69  169.91 ^ rebuffer21403/Y (INVx1_ASAP7_75t_R)
     16.94  186.84 v rebuffer26400/Y (INVx1_ASAP7_75t_R)
     23.48  210.33 v output25775/Y (BUFx2_ASAP7_75t_R)
      0.61  210.94 v scan_out[15] (out)
            210.94   data arrival time

      0.00    0.00   clock hclk (rise edge)
    146.52  146.52   clock network delay (propagated)
      8.00  154.52   clock uncertainty
    -11.92  142.59   clock reconvergence pessimism
            142.59 ^ spare_g59_flop_0/CLK (SDFHx1_ASAP7_75t_L)
      0.00  142.59   output external delay
            142.59   data required time
   ---------------------------------------------------------
            142.59   data required time
           -210.94   data arrival time
   ---------------------------------------------------------
             68.35   slack (MET)

5  Placement by unit
====================

Figure 1 shows where the units were placed, to help in reading the paths
above. It was drawn by ``make records`` (its step ``make records-picture``,
scripts/unit_picture.tcl) from the final DEF of the release run of release
1.4 (run record "Release 1.4"). The copy here is identical to that file,
and ``make runs/placement_units.png`` refreshes it. Flat synthesis keeps the
RTL hierarchy only in the names of registers, clock gates and macros, so
these alone are coloured, and the logic cells between them are not drawn.
Table 2 gives the cells and macros that the script coloured for each unit.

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
   propagation lanes    7,548      0
   update crossbar        839      0
   accumulator banks    5,245     16
   offset unit            669      0
   sequencer              674      0
   AXI reader             424      0
   record buffers         310      2
   register port          652      0
   ==================== ===== ======

The lanes fill the middle of the core, below and between the three 64x256
macros on the north edge, and reach down between the outer bank macros on
both sides. The banks' registers sit in the southern band between their 16
macros, and the crossbar lies between the lanes and the banks, in a ring
around logic that is not drawn. The AXI reader holds the north edge in the
two gaps between the macros, with the sequencer below it in both gaps. The
register port fills the lower part of the western gap and spreads below the
summary store's macro and its neighbour, and more sequencer registers stand
against the west edge beside the summary store's macro. The record buffers
sit in and below the eastern gap, and the offset unit in the north-east
corner, against the north edge east of the third macro.

6  Not checked
==============

Only the single worst path of each kind is shown. Hold at SS and setup at
FF are left out, as is the typical corner. Paths that start or end at a
macro rest on the macros' typical-only views and are estimates (section
12.2 of the specification). ``test_mode`` is held by case analysis in both
modes and ``scan_en`` in functional mode, so no path starts at them there.
In shift mode ``scan_en`` is left free (section 12.3 of the
specification), and its paths are covered only by the two shift-mode rows
of table 1, neither of which starts at it. The layout was not timed at the
900 ps period of the 1.11 GHz grade for this record.
