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
c1be99d (run record "Release 1.2"), timed at a core period of 800 ps
with the constraints of that commit (``CORE_PERIOD=800``), the period at
which the layout is closed for the 1.25 GHz grade (the Malaita-RC
specification, section 13). After sign-off, ``make records`` made them in
the clone of that run, through its step ``make records-paths``
(scripts/path_excerpts.tcl), which printed the line below.

.. code-block:: text

   path_excerpts: PASS, 19 paths written to build/malaita_rc/records/path_excerpts.rst

The script takes the worst setup path at SS and the worst hold path at FF of
each mode, and the worst setup path at SS of each interface over both modes.
It also takes the hop of scan chain 15 into and out of its lockup latch in
shift mode, with setup at SS and hold at FF, and the setup and hold paths of
``scan_out[15]`` over both modes.

Slack of this timing differs from the sign-off's own extraction, which gave
the same layout +45.5 ps of setup at SS and +5.1 ps of hold at FF at
800 ps, where the flow's SPEF gives +43.2 ps and +7.1 ps. Ports are
budgeted from the mean clock arrival at the registers (the Malaita-RC
specification, section 12.1), so the capture clock of an output path ends
at the register clock pin that the constraints take as that mean.

2  Summary
==========

Table 1 lists the worst path of each kind, with slack in ps.

.. table:: Table 1. Worst paths of the final layout

   ============================== ===== ====== ========= ============ ============================================================
   Paths                          Mode  Corner     Slack Clocks       Start and end
   ============================== ===== ====== ========= ============ ============================================================
   setup, functional mode, SS     func  slow        43.2 clk to clk   ``g_lane[0].u_lane.weight_y[1]$_DFF_P_/QN`` to ``g_lane[0].u_lane.upd_value[14]$_DFFE_PP_/D``
   setup, shift mode, SS          shift slow        85.4 none to clk  ``rst_n`` to ``m_axi_rready``
   hold, functional mode, FF      func  fast         7.1 clk to clk   ``g_bank[7].u_bank.write_data[18]$_DFF_P_/QN`` to ``g_bank[7].u_bank.ram.regfile/wdata_in[50]``
   hold, shift mode, FF           shift fast         7.1 clk to clk   ``g_bank[7].u_bank.write_data[18]$_DFF_P_/QN`` to ``g_bank[7].u_bank.ram.regfile/wdata_in[50]``
   AXI inputs (m_axi_*)           func  slow        48.3 clk to clk   ``m_axi_arready`` to ``u_reader.m_axi_arvalid$_DFFE_PP_/D``
   AXI outputs (m_axi_*)          func  slow        85.4 none to clk  ``rst_n`` to ``m_axi_rready``
   stream inputs (fp_*)           func  slow       148.3 clk to clk   ``fp_lch_ready`` to ``u_offsets.lch_main_valid$_DFFE_PP_/D``
   stream outputs (fp_*)          func  slow       133.4 none to clk  ``rst_n`` to ``fp_ofs_valid``
   AHB inputs (ahb_*, hresetn)    func  slow       456.5 hclk to hclk ``ahb_haddr[4]`` to ``u_regs.ahb_hrdata[16]$_SDFFE_PP0P_/D``
   AHB outputs (ahb_*, irq)       func  slow       930.3 hclk to hclk ``u_regs.ahb_hrdata[2]$_SDFFE_PP0P_/QN`` to ``ahb_hrdata[2]``
   scan inputs (scan_in)          func  slow       140.8 clk to clk   ``scan_in[9]`` to ``g_lane[1].u_lane.amount_weight_x[5]$_DFF_P_/SI``
   scan outputs (scan_out)        func  slow       135.8 clk to clk   ``g_lane[1].u_lane.product_frac_x[0]$_DFF_P_/QN`` to ``scan_out[11]``
   core reset input (rst_n)       func  slow        85.4 none to clk  ``rst_n`` to ``m_axi_rready``
   chain 15 to latch, setup       shift slow      2236.8 clk to clk   ``u_reader.burst_summary[5]$_DFFE_PP_/QN`` to ``scan_lockup_15/D``
   chain 15 to latch, hold        shift fast        50.3 clk to clk   ``u_reader.burst_summary[5]$_DFFE_PP_/QN`` to ``scan_lockup_15/D``
   chain 15 from latch, setup     shift slow      2200.7 clk to hclk  ``scan_lockup_15/Q`` to ``u_regs.stall_cycles[28]$_SDFFE_PP0P_/SI``
   chain 15 from latch, hold      shift fast      2548.1 clk to hclk  ``scan_lockup_15/Q`` to ``u_regs.stall_cycles[28]$_SDFFE_PP0P_/SI``
   scan_out[15], setup            func  slow      1860.4 hclk to hclk ``u_regs.ahb_hrdata[0]$_SDFFE_PP0P_/QN`` to ``scan_out[15]``
   scan_out[15], hold             func  fast        54.7 hclk to hclk ``u_regs.ahb_hrdata[0]$_SDFFE_PP0P_/QN`` to ``scan_out[15]``
   ============================== ===== ====== ========= ============ ============================================================

3  Findings
===========

Every path meets its check. The worst functional setup path now runs inside
lane 0, from ``weight_y[1]`` to ``upd_value[14]``, with +43.2 ps at SS.

The worst shift-mode setup path is now ``rst_n`` to ``m_axi_rready`` at
+85.4 ps. Every clocked path in shift mode has a 5,000 ps period, and
``rst_n`` is held to one core period of 800 ps in both modes. ``rst_n`` now
gates the four valid outputs directly as well as through the reset
synchronizer (the specification, section 10.4), so its path to
``m_axi_rready`` is also the worst AXI output and the worst core reset path
in functional mode, and its path to ``fp_ofs_valid`` is the worst stream
output.

Hold is closest at FF with +7.1 ps, on the same path in both modes, from
bank 7's ``write_data[18]`` into the write data of the bank's macro. That
path ends at a macro and rests on its typical-only view, so its slack is an
estimate (section 12.2 of the specification).

The hop of chain 15 through its lockup latch meets setup with 2,236.8 and
2,200.7 ps on its two sides, and hold with 50.3 ps into the latch and
2,548.1 ps out of it. ``scan_out[15]``, launched on hclk, meets setup with
1,860.4 ps and hold with 54.7 ps.

4  Excerpts
===========

Each excerpt keeps the launch and capture clocks whole and shortens a data
path of more than eight lines to its first and last three. The worst paths
between registers and the four paths of the latch hop show the clock tree
expanded, and the port paths show the clock network as one line. The paths
from ``rst_n`` have no clock and are held by their maximum delay.

4.1  Worst setup path, functional mode, SS
------------------------------------------

The worst setup path of the block runs inside lane 0, from ``weight_y[1]``
through 22 cells into ``upd_value[14]``, and meets SS with 43.2 ps. Its last
cell is a hold buffer (``hold_pin_32157``).

.. code-block:: text

   Startpoint: g_lane[0].u_lane.weight_y[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane.upd_value[14]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      4.55    4.55 ^ clk (in)
     24.92   29.47 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     48.00   77.47 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     44.89  122.35 ^ clkbuf_2_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     42.49  164.84 ^ clkbuf_leaf_11_clk/Y (BUFx12f_ASAP7_75t_L)
     35.99  200.83 ^ clkbuf_leaf_59_clk/Y (BUFx12f_ASAP7_75t_L)
     24.27  225.10 ^ g_lane[0].u_lane.u_weight_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     35.79  260.89 ^ clkbuf_leaf_2__018376_/Y (BUFx12f_ASAP7_75t_L)
      2.09  262.98 ^ g_lane[0].u_lane.weight_y[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     48.40  311.38 v g_lane[0].u_lane.weight_y[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     33.15  344.53 v remap26322/Y (AO21x2_ASAP7_75t_SL)
                    (19 lines of the data path left out)
     12.01  920.29 ^ _130446_/Y (INVx1_ASAP7_75t_L)
     23.43  943.72 ^ hold_pin_32157/Y (HB1xp67_ASAP7_75t_L)
      0.04  943.75 ^ g_lane[0].u_lane.upd_value[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
            943.75   data arrival time

    800.00  800.00   clock clk (rise edge)
      0.00  800.00   clock source latency
      3.22  803.22 ^ clk (in)
     21.90  825.12 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     41.99  867.11 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     39.53  906.64 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
     43.21  949.84 ^ clkbuf_3_5__f_clk/Y (BUFx12f_ASAP7_75t_L)
     44.61  994.45 ^ clkbuf_5_29__f_clk/Y (BUFx8_ASAP7_75t_L)
     36.91 1031.35 ^ clkbuf_leaf_152_clk/Y (BUFx8_ASAP7_75t_L)
      1.20 1032.55 ^ g_lane[0].u_lane.upd_value[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -27.00 1005.55   clock uncertainty
     10.36 1015.91   clock reconvergence pessimism
    -28.99  986.92   library setup time
            986.92   data required time
   ---------------------------------------------------------
            986.92   data required time
           -943.75   data arrival time
   ---------------------------------------------------------
             43.17   slack (MET)

4.2  Worst setup path, shift mode, SS
-------------------------------------

In shift mode every clocked path has a 5 ns period, so the worst setup
check is the 800 ps bound on ``rst_n``, here to ``m_axi_rready`` through 9
cells. After the 405 ps output budget, 85.4 ps are left. It is the same
path as in sections 4.6 and 4.13.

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
      1.18    1.18 ^ rst_n (in)
     28.14   29.32 ^ rebuffer89/Y (BUFx2_ASAP7_75t_L)
     37.33   66.65 ^ load_slew29709/Y (BUFx3_ASAP7_75t_R)
                    (5 lines of the data path left out)
     37.81  272.34 ^ _093330_/Y (OA21x2_ASAP7_75t_SL)
     36.05  308.40 ^ output24681/Y (BUFx2_ASAP7_75t_SL)
      1.23  309.63 ^ m_axi_rready (out)
            309.63   data arrival time

    800.00  800.00   max_delay
   -405.00  395.00   output external delay
            395.00   data required time
   ---------------------------------------------------------
            395.00   data required time
           -309.63   data arrival time
   ---------------------------------------------------------
             85.37   slack (MET)

4.3  Worst hold path, functional mode, FF
-----------------------------------------

The worst functional hold path runs from bank 7's ``write_data[18]``
through an inverter and two hold buffers (``hold_pin_28307`` and
``hold_pin_30383``) into ``wdata_in[50]`` of the bank's macro, which is
clocked through the macro's write gate. It holds at FF with 7.1 ps against
the macro's 50 ps hold time.

.. code-block:: text

   Startpoint: g_bank[7].u_bank.write_data[18]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[7].u_bank.ram.regfile
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Mode: func
   Corner: fast

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      1.83    1.83 ^ clk (in)
     12.38   14.21 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     27.83   42.03 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     26.50   68.54 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     18.27   86.81 ^ clkbuf_3_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
     16.00  102.81 ^ clkbuf_leaf_29_clk/Y (BUFx12f_ASAP7_75t_L)
     10.09  112.90 ^ g_bank[7].u_bank.back_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     20.18  133.08 ^ clkbuf_leaf_0__018299_/Y (BUFx8_ASAP7_75t_L)
      0.65  133.73 ^ g_bank[7].u_bank.write_data[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     40.46  174.19 ^ g_bank[7].u_bank.write_data[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      7.40  181.59 v _076088_/Y (INVx2_ASAP7_75t_SL)
     10.96  192.55 v hold_pin_28307/Y (BUFx2_ASAP7_75t_SL)
     20.18  212.73 v hold_pin_30383/Y (BUFx2_ASAP7_75t_L)
      1.34  214.07 v g_bank[7].u_bank.ram.regfile/wdata_in[50] (fakeregfile_128x64)
            214.07   data arrival time

      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      2.48    2.48 ^ clk (in)
     14.05   16.53 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     31.83   48.36 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     27.55   75.91 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     33.32  109.23 ^ clkbuf_leaf_4_clk/Y (BUFx12f_ASAP7_75t_L)
     43.73  152.96 ^ g_bank[7].u_bank.ram.write_gate.icg/GCLK (ICGx5_ASAP7_75t_L)
      2.37  155.33 ^ g_bank[7].u_bank.ram.regfile/wclk (fakeregfile_128x64)
      8.00  163.33   clock uncertainty
     -6.33  157.00   clock reconvergence pessimism
     50.00  207.00   library hold time
            207.00   data required time
   ---------------------------------------------------------
            207.00   data required time
           -214.07   data arrival time
   ---------------------------------------------------------
              7.06   slack (MET)

4.4  Worst hold path, shift mode, FF
------------------------------------

In shift mode the worst hold path is the same path into bank 7's macro,
with the same 7.1 ps at FF, so no path between the two test clocks comes
closer.

.. code-block:: text

   Startpoint: g_bank[7].u_bank.write_data[18]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[7].u_bank.ram.regfile
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Mode: shift
   Corner: shift_fast

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      1.83    1.83 ^ clk (in)
     12.38   14.21 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     27.83   42.03 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     26.50   68.54 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
     18.27   86.81 ^ clkbuf_3_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
     16.00  102.81 ^ clkbuf_leaf_29_clk/Y (BUFx12f_ASAP7_75t_L)
     10.09  112.90 ^ g_bank[7].u_bank.back_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     20.18  133.08 ^ clkbuf_leaf_0__018299_/Y (BUFx8_ASAP7_75t_L)
      0.65  133.73 ^ g_bank[7].u_bank.write_data[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     40.46  174.19 ^ g_bank[7].u_bank.write_data[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      7.40  181.59 v _076088_/Y (INVx2_ASAP7_75t_SL)
     10.96  192.55 v hold_pin_28307/Y (BUFx2_ASAP7_75t_SL)
     20.18  212.73 v hold_pin_30383/Y (BUFx2_ASAP7_75t_L)
      1.34  214.07 v g_bank[7].u_bank.ram.regfile/wdata_in[50] (fakeregfile_128x64)
            214.07   data arrival time

      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      2.48    2.48 ^ clk (in)
     14.05   16.53 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     31.83   48.36 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     27.55   75.91 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     33.32  109.23 ^ clkbuf_leaf_4_clk/Y (BUFx12f_ASAP7_75t_L)
     43.73  152.96 ^ g_bank[7].u_bank.ram.write_gate.icg/GCLK (ICGx5_ASAP7_75t_L)
      2.37  155.33 ^ g_bank[7].u_bank.ram.regfile/wclk (fakeregfile_128x64)
      8.00  163.33   clock uncertainty
     -6.33  157.00   clock reconvergence pessimism
     50.00  207.00   library hold time
            207.00   data required time
   ---------------------------------------------------------
            207.00   data required time
           -214.07   data arrival time
   ---------------------------------------------------------
              7.06   slack (MET)

4.5  AXI inputs
---------------

The worst AXI input is ``m_axi_arready`` into the AXI reader's
``m_axi_arvalid`` register through 8 cells, the last of them a hold buffer.
It meets its 405 ps outside budget with 48.3 ps.

.. code-block:: text

   Startpoint: m_axi_arready (input port clocked by clk)
   Endpoint: u_reader.m_axi_arvalid$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    261.02  261.02   clock network delay (propagated)
    405.00  666.02 v input external delay
      4.89  670.91 v m_axi_arready (in)
     23.10  694.01 v input24273/Y (BUFx2_ASAP7_75t_SL)
     26.44  720.45 v remap26395/Y (OA21x2_ASAP7_75t_SL)
                    (4 lines of the data path left out)
     25.08  865.00 ^ _113688_/Y (OAI21x1_ASAP7_75t_R)
     52.26  917.27 ^ hold_pin_29171/Y (HB4xp67_ASAP7_75t_SL)
      0.04  917.31 ^ u_reader.m_axi_arvalid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
            917.31   data arrival time

    800.00  800.00   clock clk (rise edge)
    223.71 1023.71   clock network delay (propagated)
    -27.00  996.71   clock uncertainty
      0.00  996.71   clock reconvergence pessimism
            996.71 ^ u_reader.m_axi_arvalid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -31.12  965.59   library setup time
            965.59   data required time
   ---------------------------------------------------------
            965.59   data required time
           -917.31   data arrival time
   ---------------------------------------------------------
             48.28   slack (MET)

4.6  AXI outputs
----------------

The worst AXI output is ``m_axi_rready``. It is gated with ``rst_n``
directly, so its worst path starts at ``rst_n`` and is the path of section
4.2, timed in functional mode, with 85.4 ps.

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
      1.18    1.18 ^ rst_n (in)
     28.14   29.32 ^ rebuffer89/Y (BUFx2_ASAP7_75t_L)
     37.33   66.65 ^ load_slew29709/Y (BUFx3_ASAP7_75t_R)
                    (5 lines of the data path left out)
     37.81  272.34 ^ _093330_/Y (OA21x2_ASAP7_75t_SL)
     36.05  308.40 ^ output24681/Y (BUFx2_ASAP7_75t_SL)
      1.23  309.63 ^ m_axi_rready (out)
            309.63   data arrival time

    800.00  800.00   max_delay
   -405.00  395.00   output external delay
            395.00   data required time
   ---------------------------------------------------------
            395.00   data required time
           -309.63   data arrival time
   ---------------------------------------------------------
             85.37   slack (MET)

4.7  Final-pass stream inputs
-----------------------------

The worst stream input is ``fp_lch_ready`` into the offset unit's
``lch_main_valid`` register through 7 cells, one of them a hold buffer,
with 148.3 ps against its 315 ps outside budget.

.. code-block:: text

   Startpoint: fp_lch_ready (input port clocked by clk)
   Endpoint: u_offsets.lch_main_valid$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    261.02  261.02   clock network delay (propagated)
    315.00  576.02 v input external delay
      1.15  577.17 v fp_lch_ready (in)
     23.35  600.52 v input24270/Y (BUFx2_ASAP7_75t_L)
     36.27  636.80 v _081940_/Y (OR2x2_ASAP7_75t_R)
                    (3 lines of the data path left out)
     55.00  771.79 v _104554_/Y (AO32x1_ASAP7_75t_R)
     57.71  829.50 v hold_pin_29114/Y (HB3xp67_ASAP7_75t_L)
      0.05  829.55 v u_offsets.lch_main_valid$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
            829.55   data arrival time

    800.00  800.00   clock clk (rise edge)
    222.33 1022.33   clock network delay (propagated)
    -27.00  995.33   clock uncertainty
      0.00  995.33   clock reconvergence pessimism
            995.33 ^ u_offsets.lch_main_valid$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
    -17.52  977.81   library setup time
            977.81   data required time
   ---------------------------------------------------------
            977.81   data required time
           -829.55   data arrival time
   ---------------------------------------------------------
            148.27   slack (MET)

4.8  Final-pass stream outputs
------------------------------

The worst stream output is ``fp_ofs_valid``, which is also gated with
``rst_n`` directly, so its path starts at ``rst_n`` and crosses 9 cells. It
has 133.4 ps within the 800 ps bound after the 315 ps output budget.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: fp_ofs_valid (output port clocked by clk)
   Path Group: path delay
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00 v input external delay
      1.10    1.10 v rst_n (in)
     29.76   30.85 v rebuffer89/Y (BUFx2_ASAP7_75t_L)
     38.09   68.94 v load_slew29709/Y (BUFx3_ASAP7_75t_R)
                    (5 lines of the data path left out)
     68.01  308.45 v _102374_/Y (OA211x2_ASAP7_75t_L)
     42.50  350.95 v output24647/Y (BUFx2_ASAP7_75t_L)
      0.64  351.58 v fp_ofs_valid (out)
            351.58   data arrival time

    800.00  800.00   max_delay
   -315.00  485.00   output external delay
            485.00   data required time
   ---------------------------------------------------------
            485.00   data required time
           -351.58   data arrival time
   ---------------------------------------------------------
            133.42   slack (MET)

4.9  AHB inputs
---------------

The worst AHB input is ``ahb_haddr[4]`` into the read data register
``ahb_hrdata[16]`` of the register port through 15 cells, with 456.5 ps of
slack in the 2,500 ps fabric period.

.. code-block:: text

   Startpoint: ahb_haddr[4] (input port clocked by hclk)
   Endpoint: u_regs.ahb_hrdata[16]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock hclk (rise edge)
    266.23  266.23   clock network delay (propagated)
   1250.00 1516.23 ^ input external delay
      4.91 1521.14 ^ ahb_haddr[4] (in)
     41.40 1562.54 ^ rebuffer27243/Y (BUFx3_ASAP7_75t_R)
     31.40 1593.94 v rebuffer22235/Y (INVx4_ASAP7_75t_R)
                    (11 lines of the data path left out)
     47.33 2121.32 v _095926_/Y (INVx2_ASAP7_75t_R)
     60.95 2182.28 v _095927_/Y (AO32x1_ASAP7_75t_R)
      0.05 2182.33 v u_regs.ahb_hrdata[16]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
           2182.33   data arrival time

   2500.00 2500.00   clock hclk (rise edge)
    233.26 2733.26   clock network delay (propagated)
    -75.00 2658.26   clock uncertainty
      0.00 2658.26   clock reconvergence pessimism
           2658.26 ^ u_regs.ahb_hrdata[16]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    -19.46 2638.79   library setup time
           2638.79   data required time
   ---------------------------------------------------------
           2638.79   data required time
           -2182.33   data arrival time
   ---------------------------------------------------------
            456.47   slack (MET)

4.10  AHB outputs
-----------------

The worst AHB output is ``ahb_hrdata[2]``, driven from its own register
through four cells, with 930.3 ps.

.. code-block:: text

   Startpoint: u_regs.ahb_hrdata[2]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: ahb_hrdata[2] (output port clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock hclk (rise edge)
    265.25  265.25   clock network delay (propagated)
      0.00  265.25 ^ u_regs.ahb_hrdata[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     95.40  360.65 v u_regs.ahb_hrdata[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     47.81  408.46 ^ _081137_/Y (INVx1_ASAP7_75t_R)
     26.99  435.45 v rebuffer8262/Y (INVx1_ASAP7_75t_R)
     19.93  455.38 ^ rebuffer8263/Y (INVx1_ASAP7_75t_R)
     45.76  501.14 ^ output24578/Y (BUFx2_ASAP7_75t_R)
      0.68  501.82 ^ ahb_hrdata[2] (out)
            501.82   data arrival time

   2500.00 2500.00   clock hclk (rise edge)
    232.71 2732.71   clock network delay (propagated)
    -75.00 2657.71   clock uncertainty
     24.36 2682.07   clock reconvergence pessimism
           2682.07 ^ u_regs.config_live[94]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   -1250.00 1432.07   output external delay
           1432.07   data required time
   ---------------------------------------------------------
           1432.07   data required time
           -501.82   data arrival time
   ---------------------------------------------------------
            930.26   slack (MET)

4.11  Scan inputs
-----------------

The worst scan input is ``scan_in[9]`` into the scan input of lane 1's
``amount_weight_x[5]``, timed in functional mode at the 400 ps scan budget
through a buffer and two hold buffers, with 140.8 ps.

.. code-block:: text

   Startpoint: scan_in[9] (input port clocked by clk)
   Endpoint: g_lane[1].u_lane.amount_weight_x[5]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    261.02  261.02   clock network delay (propagated)
    400.00  661.02 v input external delay
      1.09  662.11 v scan_in[9] (in)
     31.12  693.23 v input24554/Y (BUFx2_ASAP7_75t_R)
    102.68  795.91 v hold_pin_28566/Y (HB4xp67_ASAP7_75t_R)
     45.82  841.73 v hold_pin_30982/Y (HB2xp67_ASAP7_75t_L)
      0.04  841.76 v g_lane[1].u_lane.amount_weight_x[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
            841.76   data arrival time

    800.00  800.00   clock clk (rise edge)
    222.26 1022.26   clock network delay (propagated)
    -27.00  995.26   clock uncertainty
      0.00  995.26   clock reconvergence pessimism
            995.26 ^ g_lane[1].u_lane.amount_weight_x[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    -12.74  982.53   library setup time
            982.53   data required time
   ---------------------------------------------------------
            982.53   data required time
           -841.76   data arrival time
   ---------------------------------------------------------
            140.76   slack (MET)

4.12  Scan outputs
------------------

The worst scan output is ``scan_out[11]``, from lane 1's
``product_frac_x[0]`` through one cell, with 135.8 ps.

.. code-block:: text

   Startpoint: g_lane[1].u_lane.product_frac_x[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[11] (output port clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
    258.07  258.07   clock network delay (propagated)
      0.00  258.07 ^ g_lane[1].u_lane.product_frac_x[0]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
    143.03  401.10 v g_lane[1].u_lane.product_frac_x[0]$_DFF_P_/QN (SDFHx3_ASAP7_75t_R)
     66.04  467.14 v output24684/Y (BUFx2_ASAP7_75t_R)
      0.67  467.81 v scan_out[11] (out)
            467.81   data arrival time

    800.00  800.00   clock clk (rise edge)
    220.23 1020.23   clock network delay (propagated)
    -27.00  993.23   clock uncertainty
     10.36 1003.59   clock reconvergence pessimism
           1003.59 ^ g_lane[0].u_lane.weight_bank[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   -400.00  603.59   output external delay
            603.59   data required time
   ---------------------------------------------------------
            603.59   data required time
           -467.81   data arrival time
   ---------------------------------------------------------
            135.78   slack (MET)

4.13  Core reset input
----------------------

The worst path of the core reset ``rst_n`` now ends at the output
``m_axi_rready``. It is the path of section 4.2, timed in functional mode,
and arrives at 309.6 ps, which leaves 85.4 ps of the 800 ps bound after the
405 ps output budget.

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
      1.18    1.18 ^ rst_n (in)
     28.14   29.32 ^ rebuffer89/Y (BUFx2_ASAP7_75t_L)
     37.33   66.65 ^ load_slew29709/Y (BUFx3_ASAP7_75t_R)
                    (5 lines of the data path left out)
     37.81  272.34 ^ _093330_/Y (OA21x2_ASAP7_75t_SL)
     36.05  308.40 ^ output24681/Y (BUFx2_ASAP7_75t_SL)
      1.23  309.63 ^ m_axi_rready (out)
            309.63   data arrival time

    800.00  800.00   max_delay
   -405.00  395.00   output external delay
            395.00   data required time
   ---------------------------------------------------------
            395.00   data required time
           -309.63   data arrival time
   ---------------------------------------------------------
             85.37   slack (MET)

4.14  Chain 15 into its lockup latch, setup
-------------------------------------------

The last core flop of chain 15, ``u_reader.burst_summary[5]``, drives the
lockup latch ``scan_lockup_15`` through two inverters. The latch, open
while clk is low, captures at the falling edge at 2,500 ps, so setup at SS
has 2,236.8 ps and borrows no time.

.. code-block:: text

   Startpoint: u_reader.burst_summary[5]$_DFFE_PP_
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
      4.55    4.55 ^ clk (in)
     24.92   29.47 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     48.00   77.47 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     47.30  124.76 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     60.96  185.73 ^ clkbuf_3_3_0_clk/Y (BUFx12f_ASAP7_75t_L)
     42.01  227.73 ^ clkbuf_5_24__f_clk/Y (BUFx12f_ASAP7_75t_L)
     45.24  272.97 ^ clkbuf_leaf_138_clk/Y (BUFx8_ASAP7_75t_L)
      2.70  275.67 ^ u_reader.burst_summary[5]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)
    105.53  381.19 v u_reader.burst_summary[5]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_R)
     52.48  433.67 ^ rebuffer25250/Y (INVx1_ASAP7_75t_R)
     22.46  456.13 v rebuffer25251/Y (INVx1_ASAP7_75t_R)
      0.04  456.17 v scan_lockup_15/D (DLLx1_ASAP7_75t_R)
            456.17   data arrival time

   2500.00 2500.00   clock clk (fall edge)
      0.00 2500.00   clock source latency
      2.97 2502.97 v clk (in)
     24.26 2527.23 v clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     43.73 2570.96 v clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     40.00 2610.95 v clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     50.44 2661.39 v clkbuf_3_3_0_clk/Y (BUFx12f_ASAP7_75t_L)
     36.73 2698.12 v clkbuf_5_24__f_clk/Y (BUFx12f_ASAP7_75t_L)
     39.13 2737.25 v clkbuf_leaf_138_clk/Y (BUFx8_ASAP7_75t_L)
      6.33 2743.58 v scan_lockup_15/CLK (DLLx1_ASAP7_75t_R)
    -75.00 2668.58   clock uncertainty
     24.42 2693.00   clock reconvergence pessimism
      0.00 2693.00   time borrowed from endpoint
           2693.01   data required time
   ---------------------------------------------------------
           2693.01   data required time
           -456.17   data arrival time
   ---------------------------------------------------------
           2236.83   slack (MET)

   Time Borrowing Information
   --------------------------------------------
   clk nominal pulse width              2500.00
   clock latency difference               -5.12
   library setup time                     -0.15
   --------------------------------------------
   CRPR difference                        16.51
   max time borrow                      2511.25
   actual time borrow                      0.00
   --------------------------------------------

4.15  Chain 15 into its lockup latch, hold
------------------------------------------

At FF the same hop into the latch holds with 50.3 ps, against the rising
edge that closes the latch.

.. code-block:: text

   Startpoint: u_reader.burst_summary[5]$_DFFE_PP_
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
      1.83    1.83 ^ clk (in)
     12.38   14.21 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     27.83   42.03 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     23.87   65.90 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     32.72   98.62 ^ clkbuf_3_3_0_clk/Y (BUFx12f_ASAP7_75t_L)
     23.80  122.42 ^ clkbuf_5_24__f_clk/Y (BUFx12f_ASAP7_75t_L)
     21.05  143.47 ^ clkbuf_leaf_138_clk/Y (BUFx8_ASAP7_75t_L)
      2.27  145.74 ^ u_reader.burst_summary[5]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)
     42.35  188.09 v u_reader.burst_summary[5]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_R)
     22.13  210.22 ^ rebuffer25250/Y (INVx1_ASAP7_75t_R)
      7.98  218.20 v rebuffer25251/Y (INVx1_ASAP7_75t_R)
      0.04  218.24 v scan_lockup_15/D (DLLx1_ASAP7_75t_R)
            218.24   data arrival time

      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock source latency
      2.48    2.48 ^ clk (in)
     14.05   16.53 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     31.83   48.36 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     27.55   75.91 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     38.18  114.09 ^ clkbuf_3_3_0_clk/Y (BUFx12f_ASAP7_75t_L)
     28.01  142.11 ^ clkbuf_5_24__f_clk/Y (BUFx12f_ASAP7_75t_L)
     24.79  166.89 ^ clkbuf_leaf_138_clk/Y (BUFx8_ASAP7_75t_L)
      7.41  174.31 ^ scan_lockup_15/CLK (DLLx1_ASAP7_75t_R)
      8.00  182.31   clock uncertainty
    -23.42  158.88   clock reconvergence pessimism
      9.08  167.96   library hold time
            167.96   data required time
   ---------------------------------------------------------
            167.96   data required time
           -218.24   data arrival time
   ---------------------------------------------------------
             50.27   slack (MET)

4.16  Chain 15 out of its lockup latch, setup
---------------------------------------------

The latch launches at the falling edge of clk through two inverters into
the scan input of the first fabric flop, ``u_regs.stall_cycles[28]``, which
captures on the next rising edge of hclk at 5,000 ps, with 2,200.7 ps at
SS.

.. code-block:: text

   Startpoint: scan_lockup_15 (negative level-sensitive latch clocked by clk)
   Endpoint: u_regs.stall_cycles[28]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: shift
   Corner: shift_slow

     Delay    Time   Description
   ---------------------------------------------------------
   2500.00 2500.00   clock clk (fall edge)
      0.00 2500.00   clock source latency
      4.24 2504.24 v clk (in)
     27.41 2531.65 v clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     50.04 2581.69 v clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     46.47 2628.16 v clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     59.84 2688.00 v clkbuf_3_3_0_clk/Y (BUFx12f_ASAP7_75t_L)
     43.73 2731.72 v clkbuf_5_24__f_clk/Y (BUFx12f_ASAP7_75t_L)
     46.35 2778.07 v clkbuf_leaf_138_clk/Y (BUFx8_ASAP7_75t_L)
      7.53 2785.60 v scan_lockup_15/CLK (DLLx1_ASAP7_75t_R)
     84.62 2870.21 v scan_lockup_15/Q (DLLx1_ASAP7_75t_R)
     31.54 2901.75 ^ rebuffer25621/Y (INVx2_ASAP7_75t_R)
     34.10 2935.85 v rebuffer25622/Y (INVx2_ASAP7_75t_R)
      1.40 2937.26 v u_regs.stall_cycles[28]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
           2937.26   data arrival time

   5000.00 5000.00   clock hclk (rise edge)
      0.00 5000.00   clock source latency
      1.41 5001.41 ^ hclk (in)
     23.25 5024.67 ^ hclk_delay_5/Y (BUFx4_ASAP7_75t_L)
     23.12 5047.79 ^ hclk_delay_4/Y (BUFx4_ASAP7_75t_L)
     23.02 5070.80 ^ hclk_delay_3/Y (BUFx4_ASAP7_75t_L)
     23.26 5094.06 ^ hclk_delay_2/Y (BUFx4_ASAP7_75t_L)
     23.06 5117.12 ^ hclk_delay_1/Y (BUFx4_ASAP7_75t_L)
     34.19 5151.31 ^ hclk_delay_0/Y (BUFx4_ASAP7_75t_L)
     36.87 5188.18 ^ clkbuf_0_hclk/Y (BUFx16f_ASAP7_75t_L)
     42.70 5230.88 ^ clkbuf_leaf_2_hclk/Y (BUFx8_ASAP7_75t_L)
      1.26 5232.14 ^ u_regs.stall_cycles[28]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    -75.00 5157.14   clock uncertainty
      0.00 5157.14   clock reconvergence pessimism
    -19.17 5137.97   library setup time
           5137.97   data required time
   ---------------------------------------------------------
           5137.97   data required time
           -2937.26   data arrival time
   ---------------------------------------------------------
           2200.71   slack (MET)

4.17  Chain 15 out of its lockup latch, hold
--------------------------------------------

At FF the hop out of the latch holds with 2,548.1 ps, because the latch
changes half a shift cycle after the hclk edge against which hold is
checked.

.. code-block:: text

   Startpoint: scan_lockup_15 (negative level-sensitive latch clocked by clk)
   Endpoint: u_regs.stall_cycles[28]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by hclk)
   Path Group: hclk
   Path Type: min
   Mode: shift
   Corner: shift_fast

     Delay    Time   Description
   ---------------------------------------------------------
   2500.00 2500.00   clock clk (fall edge)
      0.00 2500.00   clock source latency
      1.78 2501.78 v clk (in)
     12.75 2514.53 v clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
     29.49 2544.02 v clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
     24.78 2568.80 v clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
     34.29 2603.09 v clkbuf_3_3_0_clk/Y (BUFx12f_ASAP7_75t_L)
     25.56 2628.65 v clkbuf_5_24__f_clk/Y (BUFx12f_ASAP7_75t_L)
     21.02 2649.67 v clkbuf_leaf_138_clk/Y (BUFx8_ASAP7_75t_L)
      6.18 2655.86 v scan_lockup_15/CLK (DLLx1_ASAP7_75t_R)
     34.94 2690.79 v scan_lockup_15/Q (DLLx1_ASAP7_75t_R)
     11.10 2701.89 ^ rebuffer25621/Y (INVx2_ASAP7_75t_R)
     13.87 2715.77 v rebuffer25622/Y (INVx2_ASAP7_75t_R)
      1.25 2717.02 v u_regs.stall_cycles[28]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
           2717.02   data arrival time

      0.00    0.00   clock hclk (rise edge)
      0.00    0.00   clock source latency
      0.92    0.92 ^ hclk (in)
     15.12   16.04 ^ hclk_delay_5/Y (BUFx4_ASAP7_75t_L)
     15.01   31.05 ^ hclk_delay_4/Y (BUFx4_ASAP7_75t_L)
     14.96   46.01 ^ hclk_delay_3/Y (BUFx4_ASAP7_75t_L)
     15.08   61.09 ^ hclk_delay_2/Y (BUFx4_ASAP7_75t_L)
     15.00   76.09 ^ hclk_delay_1/Y (BUFx4_ASAP7_75t_L)
     20.26   96.35 ^ hclk_delay_0/Y (BUFx4_ASAP7_75t_L)
     24.36  120.71 ^ clkbuf_0_hclk/Y (BUFx16f_ASAP7_75t_L)
     30.76  151.47 ^ clkbuf_leaf_2_hclk/Y (BUFx8_ASAP7_75t_L)
      1.96  153.42 ^ u_regs.stall_cycles[28]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      8.00  161.42   clock uncertainty
      0.00  161.42   clock reconvergence pessimism
      7.47  168.89   library hold time
            168.89   data required time
   ---------------------------------------------------------
            168.89   data required time
           -2717.02   data arrival time
   ---------------------------------------------------------
           2548.13   slack (MET)

4.18  scan_out[15], setup
-------------------------

``scan_out[15]`` is launched on hclk by ``u_regs.ahb_hrdata[0]``, the last
flop of chain 15, through one buffer, and meets its 400 ps budget against
hclk at SS with 1,860.4 ps.

.. code-block:: text

   Startpoint: u_regs.ahb_hrdata[0]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: scan_out[15] (output port clocked by hclk)
   Path Group: hclk
   Path Type: max
   Mode: func
   Corner: slow

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock hclk (rise edge)
    266.00  266.00   clock network delay (propagated)
      0.00  266.00 ^ u_regs.ahb_hrdata[0]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_L)
     94.66  360.66 v u_regs.ahb_hrdata[0]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L)
     60.35  421.02 v output24688/Y (BUFx2_ASAP7_75t_R)
      0.68  421.70 v scan_out[15] (out)
            421.70   data arrival time

   2500.00 2500.00   clock hclk (rise edge)
    232.71 2732.71   clock network delay (propagated)
    -75.00 2657.71   clock uncertainty
     24.36 2682.07   clock reconvergence pessimism
           2682.07 ^ u_regs.config_live[94]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   -400.00 2282.07   output external delay
           2282.07   data required time
   ---------------------------------------------------------
           2282.07   data required time
           -421.70   data arrival time
   ---------------------------------------------------------
           1860.38   slack (MET)

4.19  scan_out[15], hold
------------------------

At FF the same output holds with 54.7 ps, with no output delay on the hold
side.

.. code-block:: text

   Startpoint: u_regs.ahb_hrdata[0]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: scan_out[15] (output port clocked by hclk)
   Path Group: hclk
   Path Type: min
   Mode: func
   Corner: fast

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock hclk (rise edge)
    135.85  135.85   clock network delay (propagated)
      0.00  135.85 ^ u_regs.ahb_hrdata[0]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_L)
     42.22  178.08 ^ u_regs.ahb_hrdata[0]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L)
     24.80  202.88 ^ output24688/Y (BUFx2_ASAP7_75t_R)
      0.61  203.49 ^ scan_out[15] (out)
            203.49   data arrival time

      0.00    0.00   clock hclk (rise edge)
    154.15  154.15   clock network delay (propagated)
      8.00  162.15   clock uncertainty
    -13.39  148.76   clock reconvergence pessimism
            148.76 ^ u_regs.config_live[94]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      0.00  148.76   output external delay
            148.76   data required time
   ---------------------------------------------------------
            148.76   data required time
           -203.49   data arrival time
   ---------------------------------------------------------
             54.73   slack (MET)

5  Placement by unit
====================

Figure 1 shows where the units were placed, to help in reading the paths
above. It was drawn by ``make records`` (its step ``make records-picture``,
scripts/unit_picture.tcl) from the final DEF of the release run of commit
c1be99d. The copy here is identical to that file, and
``make runs/placement_units.png`` refreshes it. Flat synthesis keeps the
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
   accumulator banks    5,232     16
   offset unit            669      0
   sequencer              673      0
   AXI reader             424      0
   record buffers         310      2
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
12.2 of the specification). ``test_mode`` is held by case analysis in both
modes and ``scan_en`` in functional mode, so no path starts at them there.
In shift mode ``scan_en`` is left free (section 12.3 of the
specification), and its paths are covered only by the two shift-mode rows
of table 1, neither of which starts at it. The layout was not timed at the
900 ps period of the 1.11 GHz grade for this record.
