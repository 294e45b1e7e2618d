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
release 1.4 (run record "Release 1.4"). Its final layout was timed in both
modes at a core period of 800 ps, the period at which the layout is closed
for the 1.25 GHz grade (the specification, section 13), with the
constraints of that run (``CORE_PERIOD=800``) and with the layout's own
extraction of the final database.

The record was made on that layout by the command below. Its loop step
(``make records-loop``) first runs the layout check ``make bank-loop``
(scripts/bank_loop.tcl, once at SS and once at FF), which ``make signoff``
also runs among its layout checks, and then turns the check's two reports
into the excerpts of this record (scripts/record_excerpts.py). Both corners
passed.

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
      0       89.4       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``     ``write_data[0]$_DFF_P_/D``
      1       68.6       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN``    ``write_data[22]$_DFF_P_/D``
      2       80.9       800.0      800.0 clk to clk ``write_data[3]$_DFF_P_/QN``  ``write_data[27]$_DFF_P_/D``
      3       75.2       800.0      800.0 clk to clk ``write_data[0]$_DFF_P_/QN``  ``write_data[19]$_DFF_P_/D``
      4       90.8       800.0      800.0 clk to clk ``write_data[0]$_DFF_P_/QN``  ``write_data[19]$_DFF_P_/D``
      5       74.9       800.0      800.0 clk to clk ``write_data[4]$_DFF_P_/QN``  ``write_data[17]$_DFF_P_/D``
      6       79.0       800.0      800.0 clk to clk ``write_data[3]$_DFF_P_/QN``  ``write_data[8]$_DFF_P_/D``
      7      105.5       800.0      800.0 clk to clk ``write_data[9]$_DFF_P_/QN``  ``write_data[26]$_DFF_P_/D``
      8       88.3       800.0      800.0 clk to clk ``write_data[0]$_DFF_P_/QN``  ``write_data[29]$_DFF_P_/D``
      9       89.5       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN``    ``write_data[10]$_DFF_P_/D``
     10      109.6       800.0      800.0 clk to clk ``write_data[9]$_DFF_P_/QN``  ``write_data[16]$_DFF_P_/D``
     11       91.3       800.0      800.0 clk to clk ``write_data[5]$_DFF_P_/QN``  ``write_data[23]$_DFF_P_/D``
     12       86.3       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN``    ``write_data[10]$_DFF_P_/D``
     13      101.4       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``     ``write_data[31]$_DFF_P_/D``
     14      114.3       800.0      800.0 clk to clk ``write_data[23]$_DFF_P_/QN`` ``write_data[0]$_DFF_P_/D``
     15       85.1       800.0      800.0 clk to clk ``write_data[6]$_DFF_P_/QN``  ``write_data[30]$_DFF_P_/D``
   ==== ========== =========== ========== ========== ============================= ============================

.. table:: Table 2. Loop setup slack by bank, functional mode, FF

   ==== ========== =========== ========== ========== ========================== ============================
   Bank Slack (ps) Period (ps) Cycle (ps) Clocks     Startpoint                 Endpoint
   ==== ========== =========== ========== ========== ========================== ============================
      0      385.4       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``  ``write_data[4]$_DFF_P_/D``
      1      374.5       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN`` ``write_data[22]$_DFF_P_/D``
      2      395.3       800.0      800.0 clk to clk ``from_array$_DFF_P_/QN``  ``write_data[27]$_DFF_P_/D``
      3      387.6       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN`` ``write_data[19]$_DFF_P_/D``
      4      394.5       800.0      800.0 clk to clk ``from_array$_DFF_P_/QN``  ``write_data[19]$_DFF_P_/D``
      5      396.6       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[0]$_DFF_P_/D``
      6      385.7       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[8]$_DFF_P_/D``
      7      411.2       800.0      800.0 clk to clk ``from_array$_DFF_P_/QN``  ``write_data[26]$_DFF_P_/D``
      8      393.1       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``  ``write_data[29]$_DFF_P_/D``
      9      394.7       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN`` ``write_data[10]$_DFF_P_/D``
     10      406.7       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN`` ``write_data[18]$_DFF_P_/D``
     11      393.9       800.0      800.0 clk to clk ``from_array$_DFF_P_/QN``  ``write_data[4]$_DFF_P_/D``
     12      389.3       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``  ``write_data[10]$_DFF_P_/D``
     13      402.6       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``  ``write_data[0]$_DFF_P_/D``
     14      399.6       800.0      800.0 clk to clk ``from_array$_DFF_P_/QN``  ``write_data[0]$_DFF_P_/D``
     15      387.0       800.0      800.0 clk to clk ``from_array$_DFF_P_/QN``  ``write_data[30]$_DFF_P_/D``
   ==== ========== =========== ========== ========== ========================== ============================

Every bank passes in one 800 ps cycle with no exception, at both corners.
The worst bank at SS is bank 1 with +68.6 ps, against +52.0 ps for the
worst path of the whole block in the flow's timing (run record "Path
reports"). At FF the worst bank is bank 1 as well, with +374.5 ps, on the
same path from ``from_recent`` into ``write_data[22]``. Every worst path
ends in ``write_data``. At SS it starts in ``write_data`` in eleven banks
and at one of the select flags of the 4:1 select (``from_write``,
``from_recent`` or ``from_oldest``) in the other five, and at FF it starts
at a select flag in every bank, ``from_array`` among them. In shift mode
the timer also checks these D inputs, over one 5,000 ps cycle. The check
requires one cycle there as well, and all 512 of them are timed at both
corners (section 4).

No hold-delay cell lies on any bank's loop. The census of hold-delay cells,
which ``make records`` also wrote, finds none on the ``write_data`` loop in
each of the 16 banks. Of the block's 1,185 hold-delay cells, 276 lie with
the banks' write ports, from none in banks 0, 5 and 15 to 62 in bank 9, and
the worst write-port paths of banks 1, 4, 9, 11 and 13 carry one each. The
census follows the loop from the ``write_data`` registers only, so for the
banks whose worst path starts at a select flag (banks 0, 1, 9, 12 and 13)
it finds more slack than table 1, and its worst loop is that of bank 5 at
+74.9 ps, which carries none. The worst loop path at SS in section 3
carries none either.

3  Worst loop path at SS
========================

The worst loop path at SS is reproduced in full below, with the launch and
capture clocks expanded through the tree and bank 1's back-stage clock gate.

.. code-block:: text

   Startpoint: g_bank[1].u_bank.from_recent$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[1].u_bank.write_data[22]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                             0.00    0.00   clock source latency
        1    2.44   16.01    4.09    4.09 ^ clk (in)
        1   15.74   21.31   24.41   28.51 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
        4   25.32   30.53   45.34   73.84 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
        3   18.46   27.88   37.26  111.10 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
        7   22.76   31.99   36.08  147.18 ^ clkbuf_3_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
        4   25.71   35.26   36.41  183.59 ^ clkbuf_leaf_7_clk/Y (BUFx12f_ASAP7_75t_L)
        8   24.49   37.24   33.10  216.69 ^ g_bank[1].u_bank.back_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
       29   17.14   25.42   35.17  251.86 ^ clkbuf_leaf_0__018300_/Y (BUFx12f_ASAP7_75t_L)
                    25.67    1.49  253.34 ^ g_bank[1].u_bank.from_recent$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        4    4.70   52.74   68.82  322.16 v g_bank[1].u_bank.from_recent$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       24   16.23   42.61   52.34  374.50 v rebuffer6394/Y (BUFx4_ASAP7_75t_SL)
        1    0.86   14.11   38.14  412.64 v _084497_/Y (OA22x2_ASAP7_75t_L)
        3    3.88   47.60   36.67  449.31 v _084498_/Y (OA331x1_ASAP7_75t_L)
        2    2.66   44.32   25.29  474.60 ^ _097265_/Y (NOR2x1_ASAP7_75t_SL)
        2    2.04   52.69   36.96  511.56 v _107384_/CON (FAx1_ASAP7_75t_L)
        2    2.31   31.36   44.49  556.05 v _107782_/Y (OA331x1_ASAP7_75t_SL)
        3    3.27   37.45   48.64  604.69 v _107789_/Y (OA331x1_ASAP7_75t_SL)
        3    3.59   30.77   46.84  651.52 v _117379_/Y (OA331x2_ASAP7_75t_SL)
        2    1.70   30.02   18.65  670.18 ^ _117380_/Y (OAI21x1_ASAP7_75t_SL)
        1    1.59   21.64   12.14  682.32 v _117382_/Y (AOI21x1_ASAP7_75t_SL)
        1    1.22   63.02   27.18  709.50 ^ _117394_/CON (FAx1_ASAP7_75t_SL)
        1    1.56   21.29    9.84  719.34 v _117395_/Y (INVx2_ASAP7_75t_SL)
        1    1.90   73.88   32.85  752.19 ^ _117396_/CON (FAx1_ASAP7_75t_SL)
        2    1.12   45.74   22.32  774.51 v _117397_/CON (FAx1_ASAP7_75t_SL)
        1    3.03   22.24   38.02  812.53 v _117399_/Y (MAJx2_ASAP7_75t_SL)
       27   17.90   42.97   23.75  836.27 ^ _117400_/Y (INVx5_ASAP7_75t_SL)
        5    5.15   48.03   32.63  868.90 v rebuffer30199/Y (INVx1_ASAP7_75t_SL)
        1    0.72   13.93   33.81  902.71 v _117401_/Y (AO21x1_ASAP7_75t_L)
        1    0.81   14.33   11.50  914.21 ^ _117402_/Y (INVx1_ASAP7_75t_L)
                    14.33    0.07  914.29 ^ g_bank[1].u_bank.write_data[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                   914.29   data arrival time

                           800.00  800.00   clock clk (rise edge)
                             0.00  800.00   clock source latency
        1    1.83   14.30    2.79  802.79 ^ clk (in)
        1   15.13   20.76   21.50  824.28 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
        4   23.19   28.45   39.43  863.71 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
        3   16.86   25.82   32.06  895.76 ^ clkbuf_2_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
        7   20.04   29.17   30.73  926.49 ^ clkbuf_3_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
        4   18.59   27.41   29.40  955.89 ^ clkbuf_leaf_7_clk/Y (BUFx12f_ASAP7_75t_L)
        8   20.23   31.51   25.95  981.83 ^ g_bank[1].u_bank.back_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
       30   13.20   20.25   27.12 1008.96 ^ clkbuf_leaf_4__018300_/Y (BUFx12f_ASAP7_75t_L)
                    20.30    0.54 1009.50 ^ g_bank[1].u_bank.write_data[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           -27.00  982.50   clock uncertainty
                            34.86 1017.36   clock reconvergence pessimism
                           -34.44  982.92   library setup time
                                   982.92   data required time
   -----------------------------------------------------------------------------
                                   982.92   data required time
                                  -914.29   data arrival time
   -----------------------------------------------------------------------------
                                    68.63   slack (MET)

Both ends are clocked through bank 1's back-stage gate
(``g_bank[1].u_bank.back_gate.icg``), so the two clock paths share all but
their last buffer. The path starts at the select flag ``from_recent``,
which drives the 4:1 select through a buffer with a fanout of 24, and
passes the adder's carry cells into ``write_data[22]``.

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
   func  ``set_max_delay -ignore_clock_latency -from clk -to hclk 800.0000`` clear end clock hclk
   func  ``set_max_delay -ignore_clock_latency -from hclk -to clk 800.0000`` clear start clock hclk
   func  ``set_max_delay -ignore_clock_latency -from rst_n 800.0000``        clear start port rst_n
   func  ``set_false_path -hold -from clk -to hclk``                         clear end clock hclk
   func  ``set_false_path -hold -from hclk -to clk``                         clear start clock hclk
   func  ``set_false_path -hold -from rst_n``                                clear start port rst_n
   shift ``set_max_delay -ignore_clock_latency -from rst_n 800.0000``        clear start port rst_n
   shift ``set_false_path -hold -from rst_n``                                clear start port rst_n
   ===== =================================================================== ===== ================

The case analysis and the derates of table 4 are not exceptions, but they
change how the loop is timed. They are those of the release run's
constraints and of the functional constraints that the check wrote back.

.. table:: Table 4. Other constraints that bear on the loop

   ===== ============================================ ========= ===========================================
   Mode  Constraint                                   Kind      Effect on the loop
   ===== ============================================ ========= ===========================================
   func  ``set_case_analysis 0`` on ``scan_en`` and   case      the flops take their D inputs and the
         ``test_mode``                                          bank's clock gates follow their enables,
                                                                as in operation
   shift ``set_case_analysis 1`` on ``test_mode``,    case      the D inputs stay timed (512 of 512
         ``scan_en`` left free                                  endpoints), over one 5,000 ps cycle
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
   func  clear set_max_delay -ignore_clock_latency -from clk -to hclk 800.0000 | end clock hclk
   func  clear set_max_delay -ignore_clock_latency -from hclk -to clk 800.0000 | start clock hclk
   func  clear set_max_delay -ignore_clock_latency -from rst_n 800.0000 | start port rst_n
   func  clear set_false_path -hold -from clk -to hclk | end clock hclk
   func  clear set_false_path -hold -from hclk -to clk | start clock hclk
   func  clear set_false_path -hold -from rst_n | start port rst_n
   shift clear set_max_delay -ignore_clock_latency -from rst_n 800.0000 | start port rst_n
   shift clear set_false_path -hold -from rst_n | start port rst_n
   bank_loop: PASS at slow, every bank's loop meets one 800 ps cycle with no exception
   bank_loop: PASS at fast, every bank's loop meets one 800 ps cycle with no exception

5  Check seen to fail
=====================

The check was run at SS on an earlier layout (commit 09c7c97),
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

This test was made at 900 ps on that layout and was not repeated on the
release 1.4 layout.

6  Not checked
==============

Hold on the loop is not part of this check. It is covered with every other
path by the sign-off's slack check. The figures rest on the extraction that
the check runs on the final database in its own session, not on the
sign-off's. At 800 ps the flow's extraction gave the block's worst setup
path +52.0 ps at SS and its worst hold path +6.0 ps at FF, where sign-off
gave setup +56.1 ps at SS and hold +5.7 ps at FF. The loop's slack
in shift mode is not among the excerpts of this record. Paths from the
macro's read port into the add stage end in ``add_stored``, one stage
before the loop, and are not listed here. The layout's loop was not timed
at the 900 ps period of the 1.11 GHz grade for this record.
