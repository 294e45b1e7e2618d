.. ============================================================================
.. accumulate_loop.rst : timing of the accumulator banks' loop
.. ============================================================================

==============================================
Run record: accumulator loop in one cycle
==============================================

1  Run
======

Each accumulator bank closes its read-add-write loop in one core cycle. The
loop runs from the write stage's data register (``write_data``) through the
4:1 select and the 32-bit saturating add back to ``write_data``, and no
multicycle or false path may cover it (the Malaita-RC specification,
sections 5.3 and 12.3). The figures below come from the release run of
commit 9e60109 (run record "Closure and release 1.0"). Its final layout was
timed in both modes with the constraints of that commit and with the
layout's own extraction of the final database.

The record was made in the clone of that run, after sign-off, by the
command below. Its loop step (``make records-loop``) first runs the layout
check ``make bank-loop`` (scripts/bank_loop.tcl, once at SS and once at
FF), which ``make signoff`` also runs among its layout checks, and then
turns the check's two reports into the excerpts of this record
(scripts/record_excerpts.py). Both corners passed.

.. code-block:: sh

   make records

2  Loop timing by bank
======================

For each bank, the check takes the worst setup path into every one of the
32 bits of ``write_data`` and fails if any of them is not a setup check from
clk to clk over exactly one period, is timed by a ``set_max_delay``, or
misses. An endpoint with no constrained path also fails. Tables 1 and 2 give
the worst path of each bank in functional mode. Start and end points are
named inside the bank (``g_bank[N].u_bank.`` left out), and slack, period
and cycle are in ps.

.. table:: Table 1. Loop setup slack by bank, functional mode, SS

   ==== ========== =========== ========== ========== ============================= ============================
   Bank Slack (ps) Period (ps) Cycle (ps) Clocks     Startpoint                    Endpoint
   ==== ========== =========== ========== ========== ============================= ============================
      0       41.8       900.0      900.0 clk to clk ``write_data[2]$_DFF_P_/QN``  ``write_data[4]$_DFF_P_/D``
      1       33.8       900.0      900.0 clk to clk ``write_data[7]$_DFF_P_/QN``  ``write_data[28]$_DFF_P_/D``
      2       31.4       900.0      900.0 clk to clk ``write_data[2]$_DFF_P_/QN``  ``write_data[27]$_DFF_P_/D``
      3       56.3       900.0      900.0 clk to clk ``write_data[10]$_DFF_P_/QN`` ``write_data[8]$_DFF_P_/D``
      4       52.0       900.0      900.0 clk to clk ``write_data[6]$_DFF_P_/QN``  ``write_data[27]$_DFF_P_/D``
      5       41.8       900.0      900.0 clk to clk ``write_data[7]$_DFF_P_/QN``  ``write_data[1]$_DFF_P_/D``
      6       29.8       900.0      900.0 clk to clk ``write_data[14]$_DFF_P_/QN`` ``write_data[0]$_DFF_P_/D``
      7       37.3       900.0      900.0 clk to clk ``write_data[2]$_DFF_P_/QN``  ``write_data[24]$_DFF_P_/D``
      8       57.0       900.0      900.0 clk to clk ``write_data[7]$_DFF_P_/QN``  ``write_data[27]$_DFF_P_/D``
      9       24.0       900.0      900.0 clk to clk ``write_data[9]$_DFF_P_/QN``  ``write_data[27]$_DFF_P_/D``
     10       44.2       900.0      900.0 clk to clk ``write_data[7]$_DFF_P_/QN``  ``write_data[27]$_DFF_P_/D``
     11       93.4       900.0      900.0 clk to clk ``write_data[2]$_DFF_P_/QN``  ``write_data[6]$_DFF_P_/D``
     12       35.8       900.0      900.0 clk to clk ``write_data[3]$_DFF_P_/QN``  ``write_data[7]$_DFF_P_/D``
     13       87.8       900.0      900.0 clk to clk ``write_data[1]$_DFF_P_/QN``  ``write_data[28]$_DFF_P_/D``
     14       82.3       900.0      900.0 clk to clk ``write_data[10]$_DFF_P_/QN`` ``write_data[21]$_DFF_P_/D``
     15       35.0       900.0      900.0 clk to clk ``write_data[9]$_DFF_P_/QN``  ``write_data[27]$_DFF_P_/D``
   ==== ========== =========== ========== ========== ============================= ============================

.. table:: Table 2. Loop setup slack by bank, functional mode, FF

   ==== ========== =========== ========== ========== ============================= ============================
   Bank Slack (ps) Period (ps) Cycle (ps) Clocks     Startpoint                    Endpoint
   ==== ========== =========== ========== ========== ============================= ============================
      0      431.3       900.0      900.0 clk to clk ``write_data[2]$_DFF_P_/QN``  ``write_data[4]$_DFF_P_/D``
      1      428.2       900.0      900.0 clk to clk ``write_data[7]$_DFF_P_/QN``  ``write_data[24]$_DFF_P_/D``
      2      438.8       900.0      900.0 clk to clk ``write_data[2]$_DFF_P_/QN``  ``write_data[26]$_DFF_P_/D``
      3      437.5       900.0      900.0 clk to clk ``write_data[10]$_DFF_P_/QN`` ``write_data[6]$_DFF_P_/D``
      4      448.0       900.0      900.0 clk to clk ``write_data[6]$_DFF_P_/QN``  ``write_data[0]$_DFF_P_/D``
      5      437.8       900.0      900.0 clk to clk ``write_data[7]$_DFF_P_/QN``  ``write_data[1]$_DFF_P_/D``
      6      442.1       900.0      900.0 clk to clk ``write_data[14]$_DFF_P_/QN`` ``write_data[0]$_DFF_P_/D``
      7      429.8       900.0      900.0 clk to clk ``write_data[2]$_DFF_P_/QN``  ``write_data[24]$_DFF_P_/D``
      8      446.6       900.0      900.0 clk to clk ``write_data[7]$_DFF_P_/QN``  ``write_data[30]$_DFF_P_/D``
      9      448.2       900.0      900.0 clk to clk ``write_data[1]$_DFF_P_/QN``  ``write_data[27]$_DFF_P_/D``
     10      446.4       900.0      900.0 clk to clk ``write_data[7]$_DFF_P_/QN``  ``write_data[14]$_DFF_P_/D``
     11      457.2       900.0      900.0 clk to clk ``write_data[2]$_DFF_P_/QN``  ``write_data[18]$_DFF_P_/D``
     12      428.4       900.0      900.0 clk to clk ``write_data[3]$_DFF_P_/QN``  ``write_data[7]$_DFF_P_/D``
     13      467.9       900.0      900.0 clk to clk ``write_data[1]$_DFF_P_/QN``  ``write_data[28]$_DFF_P_/D``
     14      463.2       900.0      900.0 clk to clk ``write_data[10]$_DFF_P_/QN`` ``write_data[21]$_DFF_P_/D``
     15      432.5       900.0      900.0 clk to clk ``write_data[9]$_DFF_P_/QN``  ``write_data[19]$_DFF_P_/D``
   ==== ========== =========== ========== ========== ============================= ============================

The worst bank at SS is bank 9 with +24.0 ps, against +15.6 ps for the
worst path of the whole block in the flow's timing (run record "Path
reports"). At FF the worst bank is bank 1 with +428.2 ps. In every bank the
worst loop path starts and ends in ``write_data``, at both corners. In shift
mode the timer also checks these D inputs, over one 5,000 ps cycle,
although the flops then take their scan inputs. The check requires one
cycle there as well, and the worst bank in shift mode has +4,076.0 ps at
SS.

3  Worst loop path at SS
========================

The worst loop path at SS is reproduced in full below, with the launch and
capture clocks expanded through the tree and bank 9's back-stage clock gate.

.. code-block:: text

   Startpoint: g_bank[9].u_bank.write_data[9]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[9].u_bank.write_data[27]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                             0.00    0.00   clock source latency
        1    2.42   15.94    4.06    4.06 ^ clk (in)
        1   15.69   21.16   24.31   28.37 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
        4   28.41   33.65   45.84   74.21 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
        4   18.80   28.63   42.02  116.23 ^ clkbuf_2_3__f_clk/Y (BUFx12f_ASAP7_75t_L)
        2   13.21   21.08   31.82  148.06 ^ clkbuf_3_4__f_clk/Y (BUFx12f_ASAP7_75t_L)
        4   22.68   31.63   31.09  179.14 ^ clkbuf_leaf_24_clk/Y (BUFx12f_ASAP7_75t_L)
        8   22.78   35.13   34.89  214.03 ^ g_bank[9].u_bank.back_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
       28   16.76   24.59   33.24  247.28 ^ clkbuf_leaf_7__018225_/Y (BUFx12f_ASAP7_75t_L)
                    24.95    1.71  248.98 ^ g_bank[9].u_bank.write_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.43   39.91   91.51  340.49 v g_bank[9].u_bank.write_data[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    0.40   23.56   82.97  423.47 v hold16977/Y (HB3xp67_ASAP7_75t_R)
        1    0.39   13.29   33.46  456.92 v hold21549/Y (HB1xp67_ASAP7_75t_R)
        1    1.21   25.46   37.35  494.27 v hold20433/Y (HB1xp67_ASAP7_75t_R)
        4   13.72   86.81   46.27  540.54 ^ _091342_/Y (INVx2_ASAP7_75t_L)
        4    3.10   55.49   85.26  625.80 ^ _102142_/Y (AO221x1_ASAP7_75t_R)
        2    1.00   15.40   44.79  670.59 ^ _102397_/Y (OR2x2_ASAP7_75t_R)
        1    0.53   23.43   33.83  704.42 ^ _102400_/Y (AO332x1_ASAP7_75t_R)
        2    2.49   32.97   38.70  743.12 ^ remap15584/Y (AO221x1_ASAP7_75t_SL)
        2    1.81   46.94   23.14  766.27 v _124351_/Y (AOI221x1_ASAP7_75t_SL)
        2    1.18   27.60   16.31  782.58 ^ _124353_/Y (NOR2x1_ASAP7_75t_SL)
        2    1.28   24.41   34.86  817.44 ^ _124355_/Y (OA332x1_ASAP7_75t_SL)
        1    1.44   20.35   19.64  837.08 v _124356_/Y (INVx1_ASAP7_75t_R)
        1    0.66   60.07   32.91  869.99 ^ _124370_/CON (FAx1_ASAP7_75t_R)
        1    1.72   28.64   16.63  886.62 v _124371_/Y (INVx1_ASAP7_75t_SL)
        1    1.49   80.35   48.49  935.11 ^ _124372_/CON (FAx1_ASAP7_75t_R)
        1    0.88   46.16   33.41  968.53 v _124373_/CON (FAx1_ASAP7_75t_L)
        1    0.72   15.30   59.92 1028.45 ^ _124374_/Y (XOR2x2_ASAP7_75t_R)
        1    0.62   15.42   28.86 1057.31 ^ _127159_/Y (OA211x2_ASAP7_75t_L)
                    15.42    0.04 1057.35 ^ g_bank[9].u_bank.write_data[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                  1057.35   data arrival time

                           900.00  900.00   clock clk (rise edge)
                             0.00  900.00   clock source latency
        1    1.80   14.24    2.76  902.76 ^ clk (in)
        1   15.08   20.61   21.41  924.17 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
        4   26.28   31.54   39.96  964.13 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
        4   16.68   25.90   36.21 1000.34 ^ clkbuf_2_3__f_clk/Y (BUFx12f_ASAP7_75t_L)
        2   12.14   19.68   27.19 1027.53 ^ clkbuf_3_4__f_clk/Y (BUFx12f_ASAP7_75t_L)
        4   16.94   25.10   25.68 1053.21 ^ clkbuf_leaf_24_clk/Y (BUFx12f_ASAP7_75t_L)
        8   18.52   29.30   27.19 1080.40 ^ g_bank[9].u_bank.back_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
       32   15.06   22.46   26.88 1107.28 ^ clkbuf_leaf_5__018225_/Y (BUFx12f_ASAP7_75t_L)
                    22.65    1.08 1108.36 ^ g_bank[9].u_bank.write_data[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           -27.00 1081.36   clock uncertainty
                            33.63 1114.99   clock reconvergence pessimism
                           -33.62 1081.37   library setup time
                                  1081.37   data required time
   -----------------------------------------------------------------------------
                                  1081.37   data required time
                                  -1057.35   data arrival time
   -----------------------------------------------------------------------------
                                    24.02   slack (MET)

Both ends are clocked through bank 9's back-stage gate
(``g_bank[9].u_bank.back_gate.icg``), so the two clock paths share all but
their last buffer. Three hold buffers (``hold16977``, ``hold21549`` and
``hold20433``) lie between ``write_data[9]`` and the inverter ``_091342_``,
with 82.97, 33.46 and 37.35 ps.

4  Exceptions
=============

Table 3 lists every exception of the two modes as the check wrote them back
out of the timer, with the reason that each cannot reach the loop. A loop
path starts at a register of the bank on clk and ends at ``write_data`` on
clk, so an exception that ends on hclk, starts on hclk or starts at a port
is clear of it.

.. table:: Table 3. Path exceptions as the timer holds them, SS

   ===== =================================================================== ===== ================
   Mode  Exception                                                           Loop  Judged by
   ===== =================================================================== ===== ================
   func  ``set_max_delay -ignore_clock_latency -from clk -to hclk 900.0000`` clear end clock hclk
   func  ``set_max_delay -ignore_clock_latency -from hclk -to clk 900.0000`` clear start clock hclk
   func  ``set_max_delay -ignore_clock_latency -from rst_n 900.0000``        clear start port rst_n
   func  ``set_false_path -hold -from clk -to hclk``                         clear end clock hclk
   func  ``set_false_path -hold -from hclk -to clk``                         clear start clock hclk
   func  ``set_false_path -hold -from rst_n``                                clear start port rst_n
   shift ``set_max_delay -ignore_clock_latency -from rst_n 900.0000``        clear start port rst_n
   shift ``set_false_path -hold -from rst_n``                                clear start port rst_n
   ===== =================================================================== ===== ================

The case analysis and the derates of table 4 are not exceptions, but they
change how the loop is timed. They are those of the constraints of commit
9e60109 and of the functional constraints that the check wrote back.

.. table:: Table 4. Other constraints that bear on the loop

   ===== ============================================ ========= ===========================================
   Mode  Constraint                                   Kind      Effect on the loop
   ===== ============================================ ========= ===========================================
   func  ``set_case_analysis 0`` on ``scan_en`` and   case      the flops take their D inputs and the
         ``test_mode``                                          bank's clock gates follow their enables,
                                                                as in operation
   shift ``set_case_analysis 1`` on ``scan_en`` and   case      the D inputs stay timed (512 of 512
         ``test_mode``                                          endpoints), over one 5,000 ps cycle
   both  ``set_timing_derate``, 0.95 and 1.05 on      derate    applies to the loop as to every path
         cells and nets, 0.90 and 1.10 on the macros
   ===== ============================================ ========= ===========================================

The check does not rely on this reading of the files. It writes each mode's
constraints back out of the timer, takes every exception from them and
judges it by its start and end. An exception whose start or end admits a
loop path counts as touching the loop, and a ``-through`` or a disabled
arc that the start and end do not rule out counts as touching it too. Its
summary lines and its verdicts are reproduced below.

.. code-block:: text

   func  slow       endpoints 512, timed 512, untimed 0, wrong check 0
   shift shift_slow endpoints 512, timed 512, untimed 0, wrong check 0
   func  fast       endpoints 512, timed 512, untimed 0, wrong check 0
   shift shift_fast endpoints 512, timed 512, untimed 0, wrong check 0
   func  clear set_max_delay -ignore_clock_latency -from clk -to hclk 900.0000 | end clock hclk
   func  clear set_max_delay -ignore_clock_latency -from hclk -to clk 900.0000 | start clock hclk
   func  clear set_max_delay -ignore_clock_latency -from rst_n 900.0000 | start port rst_n
   func  clear set_false_path -hold -from clk -to hclk | end clock hclk
   func  clear set_false_path -hold -from hclk -to clk | start clock hclk
   func  clear set_false_path -hold -from rst_n | start port rst_n
   shift clear set_max_delay -ignore_clock_latency -from rst_n 900.0000 | start port rst_n
   shift clear set_false_path -hold -from rst_n | start port rst_n
   bank_loop: PASS at slow, every bank's loop meets one 900 ps cycle with no exception
   bank_loop: PASS at fast, every bank's loop meets one 900 ps cycle with no exception

5  Check seen to fail
=====================

The check was run at SS on the previous release layout (commit 09c7c97),
with a copy of the functional constraints, kept outside the repository, to
which two lines were added. One gave bit 3 of bank 7's ``write_data`` a
two-cycle setup multicycle, and the other set a false path from bit 5 of
bank 2's ``recent_data`` into its ``write_data``. The multicycle showed as a
wrong check in the endpoint scan, and both showed in the exceptions. The
false path does not change the worst path of bank 2, so only the reading of
the exceptions caught it. The check exited with 1.

.. code-block:: text

   func  slow       7    wrong check into g_bank[7].u_bank.write_data[3]$_DFF_P_/D: clk->clk, cycle 1800.0 ps, role setup
   func  slow       endpoints 512, timed 512, untimed 0, wrong check 1
   func  TOUCH set_multicycle_path -setup -to g_bank[7].u_bank.write_data[3]$_DFF_P_/D 2 | start any, end pin g_bank[7].u_bank.write_data[3]$_DFF_P_/D
   func  TOUCH set_false_path -from g_bank[2].u_bank.recent_data[5]$_DFF_P_ -to g_bank[2].u_bank.write_data[0]$_DFF_P_ and 31 more | start cell g_bank[2].u_bank.recent_data[5]$_DFF_P_, end cell g_bank[2].u_bank.write_data[0]$_DFF_P_
   bank_loop: FAIL at slow, 2 banks whose loop misses one cycle or carries an exception

A second copy showed the two other outcomes. A false path from clk to bank
3's ``ret_value`` was judged clear by its end, and a false path through one
cell of bank 15's adder (``-through`` only) was counted as touching every
bank, so the check failed for 16 banks.

6  Not checked
==============

Hold on the loop is not part of this check. It is covered with every other
path by the sign-off's slack check. The figures rest on the extraction that
the check runs on the final database in its own session, not on the
sign-off's. The flow's extraction gave the block's worst setup path
+15.6 ps, where the sign-off's own extraction gave +25.2 ps. Paths from
the macro's read port into the add stage end in ``add_stored``, one stage
before the loop, and are not listed here. Which hold path the three hold
buffers on bank 9's loop path serve, and whether they could sit off the
loop, was not looked into.
