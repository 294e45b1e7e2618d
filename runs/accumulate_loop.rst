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
commit c1be99d (run record "Release 1.2"). Its final layout was
timed in both modes at a core period of 800 ps, the period at which the
layout is closed for the 1.25 GHz grade (the specification, section 13),
with the constraints of that commit (``CORE_PERIOD=800``) and with the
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

   ==== ========== =========== ========== ========== ============================ ============================
   Bank Slack (ps) Period (ps) Cycle (ps) Clocks     Startpoint                   Endpoint
   ==== ========== =========== ========== ========== ============================ ============================
      0       97.6       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN``   ``write_data[27]$_DFF_P_/D``
      1       88.6       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN``   ``write_data[1]$_DFF_P_/D``
      2       83.4       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN``   ``write_data[27]$_DFF_P_/D``
      3      103.1       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``    ``write_data[26]$_DFF_P_/D``
      4       96.3       800.0      800.0 clk to clk ``write_data[0]$_DFF_P_/QN`` ``write_data[16]$_DFF_P_/D``
      5      105.8       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``    ``write_data[22]$_DFF_P_/D``
      6       93.6       800.0      800.0 clk to clk ``write_data[0]$_DFF_P_/QN`` ``write_data[5]$_DFF_P_/D``
      7       96.9       800.0      800.0 clk to clk ``write_data[0]$_DFF_P_/QN`` ``write_data[6]$_DFF_P_/D``
      8      101.0       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN``   ``write_data[27]$_DFF_P_/D``
      9      109.3       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN``   ``write_data[26]$_DFF_P_/D``
     10       87.4       800.0      800.0 clk to clk ``write_data[9]$_DFF_P_/QN`` ``write_data[2]$_DFF_P_/D``
     11      113.0       800.0      800.0 clk to clk ``write_data[1]$_DFF_P_/QN`` ``write_data[5]$_DFF_P_/D``
     12      104.8       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN``   ``write_data[15]$_DFF_P_/D``
     13       94.4       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``    ``write_data[15]$_DFF_P_/D``
     14       86.1       800.0      800.0 clk to clk ``write_data[6]$_DFF_P_/QN`` ``write_data[31]$_DFF_P_/D``
     15       87.3       800.0      800.0 clk to clk ``from_array$_DFF_P_/QN``    ``write_data[23]$_DFF_P_/D``
   ==== ========== =========== ========== ========== ============================ ============================

.. table:: Table 2. Loop setup slack by bank, functional mode, FF

   ==== ========== =========== ========== ========== ========================== ============================
   Bank Slack (ps) Period (ps) Cycle (ps) Clocks     Startpoint                 Endpoint
   ==== ========== =========== ========== ========== ========================== ============================
      0      394.3       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[5]$_DFF_P_/D``
      1      388.1       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN`` ``write_data[1]$_DFF_P_/D``
      2      397.0       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[1]$_DFF_P_/D``
      3      395.2       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[30]$_DFF_P_/D``
      4      398.9       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``  ``write_data[17]$_DFF_P_/D``
      5      398.0       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``  ``write_data[29]$_DFF_P_/D``
      6      389.3       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[5]$_DFF_P_/D``
      7      391.9       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN`` ``write_data[6]$_DFF_P_/D``
      8      410.8       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[7]$_DFF_P_/D``
      9      399.5       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[26]$_DFF_P_/D``
     10      395.9       800.0      800.0 clk to clk ``from_recent$_DFF_P_/QN`` ``write_data[2]$_DFF_P_/D``
     11      403.4       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[0]$_DFF_P_/D``
     12      395.1       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[0]$_DFF_P_/D``
     13      401.4       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``  ``write_data[15]$_DFF_P_/D``
     14      395.4       800.0      800.0 clk to clk ``from_write$_DFF_P_/QN``  ``write_data[31]$_DFF_P_/D``
     15      398.0       800.0      800.0 clk to clk ``from_oldest$_DFF_P_/QN`` ``write_data[0]$_DFF_P_/D``
   ==== ========== =========== ========== ========== ========================== ============================

Every bank passes in one 800 ps cycle with no exception, at both corners.
The worst bank at SS is bank 2 with +83.4 ps, against +43.2 ps for the
worst path of the whole block in the flow's timing (run record "Path
reports"). At FF the worst bank is bank 1 with +388.1 ps. Every worst path
ends in ``write_data``. At SS it starts in ``write_data`` in six banks and
at one of the select flags of the 4:1 select (``from_write``,
``from_recent``, ``from_oldest`` or ``from_array``) in the other ten, and at
FF it starts at a select flag in every bank. In shift mode the timer also
checks these D inputs, over one 5,000 ps cycle. The check requires one
cycle there as well, and the worst bank in shift mode has +4,235.4 ps at
SS (bank 2).

No hold-delay cell lies on any bank's loop path. The count of hold-delay
cells by bank, which ``make records`` also wrote, gives 0 on the
``write_data`` loop for each of the 16 banks, and counts 1,074 hold-delay
cells with the banks' write ports. The worst loop
path at SS in section 3 carries none either.

3  Worst loop path at SS
========================

The worst loop path at SS is reproduced in full below, with the launch and
capture clocks expanded through the tree and bank 2's back-stage clock gate.

.. code-block:: text

   Startpoint: g_bank[2].u_bank.from_oldest$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[2].u_bank.write_data[27]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Mode: func
   Corner: slow

   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                             0.00    0.00   clock source latency
        1    2.73   16.90    4.55    4.55 ^ clk (in)
        1   16.54   22.03   24.92   29.47 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
        4   32.05   37.05   48.00   77.47 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
        9   36.96   48.74   49.43  126.90 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
       10   34.32   45.61   50.55  177.44 ^ clkbuf_3_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
        1    5.97   13.63   34.04  211.48 ^ clkbuf_leaf_12_clk/Y (BUFx12f_ASAP7_75t_L)
        8   22.94   34.61   25.46  236.95 ^ g_bank[2].u_bank.back_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
       29   17.37   25.01   33.72  270.67 ^ clkbuf_leaf_1__018294_/Y (BUFx12f_ASAP7_75t_L)
                    25.04    0.53  271.20 ^ g_bank[2].u_bank.from_oldest$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
       14    9.18   59.14   77.99  349.19 v g_bank[2].u_bank.from_oldest$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
       20   16.63   51.09   46.78  395.98 v rebuffer6349/Y (BUFx3_ASAP7_75t_SL)
        3    3.46   43.99   74.35  470.33 v _093390_/Y (OA331x1_ASAP7_75t_L)
        2    2.11   37.87   26.89  497.22 ^ _102635_/Y (NOR2x1_ASAP7_75t_L)
        2    2.00   51.00   35.12  532.33 v _102636_/CON (FAx1_ASAP7_75t_L)
        2    2.22   34.36   56.05  588.39 v _112457_/Y (OA331x1_ASAP7_75t_L)
        3    3.32   20.97   34.02  622.41 v _112458_/Y (OA21x2_ASAP7_75t_SL)
        3    3.47   39.16   46.16  668.57 v _112575_/Y (OA331x1_ASAP7_75t_SL)
        2    1.90   33.88   20.74  689.31 ^ _112576_/Y (OAI21x1_ASAP7_75t_SL)
        1    1.81   23.94   19.00  708.31 v _112577_/Y (INVx1_ASAP7_75t_L)
        1    1.48   81.63   47.00  755.31 ^ _112584_/CON (FAx1_ASAP7_75t_R)
        1    1.57   55.16   40.83  796.14 v _112585_/CON (FAx1_ASAP7_75t_L)
        1    0.95   64.50   38.10  834.24 ^ _112586_/CON (FAx1_ASAP7_75t_L)
        1    1.07   17.07   69.41  903.66 v _112587_/Y (XNOR2x2_ASAP7_75t_R)
        1    0.69   27.85   14.45  918.10 ^ _119188_/Y (AOI21x1_ASAP7_75t_L)
                    27.85    0.05  918.15 ^ g_bank[2].u_bank.write_data[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                   918.15   data arrival time

                           800.00  800.00   clock clk (rise edge)
                             0.00  800.00   clock source latency
        1    2.12   15.12    3.22  803.22 ^ clk (in)
        1   15.93   21.49   21.90  825.12 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
        4   29.92   34.94   41.99  867.11 ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
        9   32.08   42.83   42.04  909.15 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
       10   29.85   40.21   42.60  951.75 ^ clkbuf_3_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
        1    3.76   11.19   28.10  979.85 ^ clkbuf_leaf_12_clk/Y (BUFx12f_ASAP7_75t_L)
        8   18.69   28.97   20.58 1000.43 ^ g_bank[2].u_bank.back_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
       28   13.56   20.64   27.19 1027.62 ^ clkbuf_leaf_6__018294_/Y (BUFx12f_ASAP7_75t_L)
                    20.75    0.77 1028.40 ^ g_bank[2].u_bank.write_data[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           -27.00 1001.40   clock uncertainty
                            36.52 1037.92   clock reconvergence pessimism
                           -36.33 1001.59   library setup time
                                  1001.59   data required time
   -----------------------------------------------------------------------------
                                  1001.59   data required time
                                  -918.15   data arrival time
   -----------------------------------------------------------------------------
                                    83.43   slack (MET)

Both ends are clocked through bank 2's back-stage gate
(``g_bank[2].u_bank.back_gate.icg``), so the two clock paths share all but
their last buffer. The path starts at the select flag ``from_oldest``,
which drives the 4:1 select through a buffer with a fanout of 20, and
passes the adder's carry cells into ``write_data[27]``.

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
change how the loop is timed. They are those of the constraints of commit
c1be99d and of the functional constraints that the check wrote back.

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
release 1.2 layout.

6  Not checked
==============

Hold on the loop is not part of this check. It is covered with every other
path by the sign-off's slack check. The figures rest on the extraction that
the check runs on the final database in its own session, not on the
sign-off's. At 800 ps the flow's extraction gave the block's worst setup
path +43.2 ps at SS and its worst hold path +7.1 ps at FF, where the
sign-off's own extraction gave +45.5 ps and +5.1 ps. Paths from the
macro's read port into the add stage end in ``add_stored``, one stage
before the loop, and are not listed here. The layout's loop was not timed
at the 900 ps period of the 1.11 GHz grade for this record.
