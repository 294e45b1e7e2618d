.. ============================================================================
.. release_1_0.rst : closure findings and the release 1.0 run
.. ============================================================================

==============================================
Run record: closure and release 1.0
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit 9e60109 with an empty build
folder. It synthesized the RTL, ran every layout stage to GDS through the
routed ECO stage, ran the sign-off command and then the project's own
checks, in 1,123 s (18 min 43 s) on 8 layout threads. The sign-off command
gave SIGNOFF PASS with 29 checks passed, lock and record among them (every
main figure within 2% of runs/signoff.csv, which run 11 of the run table
wrote from the same layout). Frozen, antenna, rebuilt, levels and faults
were not applicable. Every own check passed. ``make handoff`` then built
the eight hand-off views from the same build in 23 s, and ``make records``
made the excerpts of the records "Accumulator loop in one cycle", "Rerun
cycles on the reference workload" and "Path reports". The layout picture in
the README and the placement picture by unit come from this run.

The run closes the findings of the closure review (the Malaita-RC design
review, table 3). None of them needed a change to the RTL, which is
unchanged since commit 600c35e.

2  Changes and their effect
===========================

Shift timing. In shift mode the two test clocks now come from one source and
are timed in phase, so the 900 ps bound and the dropped hold check between
them are gone from the shift constraints. The flow times both modes at both
corners from the floorplan on, so hold between hclk and clk in shift is
repaired with the rest. On the first sign-off's layout the new shift
constraints read -54.2 ps of hold at FF, on 144 endpoints such as the fabric
reset synchronizer's first stage, where hclk reaches the launching flop
about 92 ps before clk reaches the capturing one. The release layout meets
them. ``scan_out[15]`` is launched by a fabric flop and now has its budget
against hclk in both modes. Table 1 gives the hop of chain 15 and its scan
output, from ``make records`` with the flow's own timer and extraction.

.. table:: Table 1. Chain 15's hop through its lockup latch, shift mode

   ==============================  ======  ===========  ==========================================
   Path                            Check   Slack (ps)   Start and end
   ==============================  ======  ===========  ==========================================
   last core flop to the latch     setup   +2,243.4 SS  u_regs.core_config[133] to scan_lockup_15/D
   last core flop to the latch     hold       +50.6 FF  u_regs.core_config[133] to scan_lockup_15/D
   latch to the first fabric flop  setup   +2,155.4 SS  scan_lockup_15/Q to u_regs.ahb_hrdata[8]/SI
   latch to the first fabric flop  hold    +2,594.4 FF  scan_lockup_15/Q to u_regs.ahb_hrdata[8]/SI
   scan_out[15], 450 ps on hclk    setup   +1,785.7 SS  u_regs.ahb_hresp to scan_out[15]
   scan_out[15], 450 ps on hclk    hold       +61.1 FF  u_regs.ahb_hresp to scan_out[15]
   ==============================  ======  ===========  ==========================================

The sign-off command now lists only ``rst_n`` as timed by a maximum delay
alone, where the first sign-off also listed ``scan_out[15]``. Its exceptions
fell from 16 over 1,032 endpoints to 12 over 518.

Outline and pins. The die is fixed at 233.712 x 146.070 um (34,138 um2
against the goal of at most 34,140), and the pin plan places all 580 ports
at stage 3 by edge, layer, order and pitch. Placement no longer moves them.
The synthesized cells start at 61.8% of the core, inside the band of 60% to
64%.

Design rules. Both modes set 160 ps on data, 75 ps on clock paths and a
fanout of 32. The macro clock leaf drivers, now sized to a 68 ps target, are
BUFx12f for all 16 banks. At SS the worst data slew is 111.2 ps and the
worst fanout 32, and the project's clock slew check reads 65.7 ps at SS and
46.9 ps at FF, where the first sign-off's layout read 111.8 ps at a leaf
driver's output.

ECO. The routed ECO stage found no setup or hold miss on the extracted
database. The repair padded 124 endpoints that met hold narrowly, with 100
buffers, and the stage rerouted the 199 nets that these touched:

.. code-block:: text

   eco: 100 cells added, 0 removed, 0 resized (0 of them moved), 199 nets routed again, 0 router violations
   eco: setup at slow 15.6 -> 15.6 ps, hold at fast 9.8 -> 10.2 ps, hold at slow 26.8 -> 26.8 ps

3  Before and after
===================

Table 2 compares the first sign-off from a clean checkout (run 9, commit
09c7c97) with this run. Slack, utilization, cells, DRC and IR drop come from
the sign-off command, and clock insertion, skew and slew from the project's
own checks. The earlier shift figures were taken under the earlier shift
constraints.

.. table:: Table 2. First sign-off and release 1.0

   ==================================================  ===================  ===================
   Figure                                              Run 9 (09c7c97)      Run 12 (9e60109)
   ==================================================  ===================  ===================
   setup slack, func, SS / FF                          +23.3 / +255.2 ps    +25.2 / +260.3 ps
   setup slack, shift, SS / FF                         +240.6 / +355.1 ps   +792.4 / +848.2 ps
   hold slack, func, SS / FF                           +26.0 / +9.2 ps      +26.5 / +9.7 ps
   hold slack, shift, SS / FF                          +26.0 / +9.2 ps      +26.5 / +9.7 ps
   hold slack, shift, FF, under the new constraints *  -54.2 ps             +10.2 ps
   clk insertion / skew at SS, macros included         261.5 / 36.7 ps      266.0 / 33.3 ps
   worst clock-tree slew at SS                         111.8 ps             65.7 ps
   flow setup slack at SS after placement *            -11.5 ps             -6.4 ps
   flow setup slack at SS after routing *              +14.3 ps             +15.6 ps
   flow hold slack at FF after routing *               +10.1 ps             +9.8 ps
   starting utilization                                61.9%                61.8%
   utilization after layout                            66.9%                68.4%
   placed cells (sign-off count)                       81,184               86,515
   cell area                                           12,457 um2           12,935 um2
   hold buffers                                        4,414                5,436
   DRC violations beyond stock-block rules             0                    0
   static IR drop, VDD / VSS                           1.24% / 1.07%        1.24% / 1.07%
   die                                                 233.712 x 146.070    233.712 x 146.070
   pins placed                                         after placement      at stage 3, planned
   ==================================================  ===================  ===================

\* The flow's own timer and extraction, on both layouts.

The shift paths between the clocks, which are now repaired for hold, and
the repair to the new fanout and slew limits account for the added cells.
The figure of hold buffers counts the repair's own buffers in the final DEF.

4  Report excerpt
=================

The check lines of the sign-off command are reproduced below, without their
notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  bench        14 of 14 items passed, 80 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  macros       11 of 11 items passed, 112 s
   PASS  crossings    8 of 8 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  electrical   19 of 19 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        42 of 42 items passed, 252 s
   PASS  corners      11 of 11 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 340 s
   PASS  mutants      2 of 2 items passed, 385 s
   PASS  routing      6 of 6 items passed, 484 s
   PASS  gatesim      20 of 20 items passed, 581 s
   PASS  drc          3 of 3 items passed, 631 s
   PASS  power        4 of 4 items passed, 673 s
   PASS  rtl          7 of 7 items passed, 739 s
   PASS  ir           2 of 2 items passed, 775 s
   PASS  clocks       16 of 16 items passed, 838 s
   PASS  exceptions   3 of 3 items passed, 838 s
   PASS  constrained  19 of 19 items passed, 838 s
   PASS  sdc          23 of 23 items passed, 839 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Some items behind these lines:

.. code-block:: text

   goals die_area_um2 | 34138 (at most 34140)
   goals rerun_cycles_times_lanes | 1.9972e+05 (at most 3.2e+05)
   slack setup/func/SS | 0.025241 ns (at least 0), g_lane[0].u_lane.weight_y[9]$_DFF_P_/QN to g_lane[0].u_lane.upd_value[88]$_DFFE_PP_/D
   electrical slew/func/SS | 0 pins over; worst rebuffer1919/Y 0.1112 ns (at most 0.16)
   electrical fanout/func/SS | 0 pins over; worst _101422_/Y 32 (at most 32)
   ir drop/VDD | 1.2447 % (at most 3), 8.71 mV at g_bank[10].u_bank.ram.regfile (159.268, 19.104)
   ir drop/VSS | 1.0743 % (at most 3), 7.52 mV at g_bank[10].u_bank.ram.regfile (159.268, 18.72)

5  Own checks
=============

The project's own checks printed these status lines in the same run.

.. code-block:: text

   check_floorplan: PASS on 7_scan_stitch
   clock_report: PASS at slow, insertion within 380 ps and skew within 60 ps
   clock_report: PASS at fast, insertion within 380 ps and skew within 60 ps
   clock_slew: PASS func slow clk worst 65.7 ps at clock_leaf_19/A (limit 75, 17569 pins)
   clock_slew: PASS func slow hclk worst 50.9 ps at clkbuf_leaf_19_hclk/A (limit 75, 494 pins)
   clock_slew: PASS shift slow clk worst 65.7 ps at clock_leaf_19/A (limit 75, 17569 pins)
   clock_slew: PASS shift slow hclk worst 50.9 ps at clkbuf_leaf_19_hclk/A (limit 75, 494 pins)
   clock_slew: PASS func fast clk worst 46.9 ps at clock_leaf_7/A (limit 75, 17569 pins)
   clock_slew: PASS func fast hclk worst 35.7 ps at clkbuf_leaf_19_hclk/A (limit 75, 494 pins)
   clock_slew: PASS shift fast clk worst 46.9 ps at clock_leaf_7/A (limit 75, 17569 pins)
   clock_slew: PASS shift fast hclk worst 35.7 ps at clkbuf_leaf_19_hclk/A (limit 75, 494 pins)
   vt_share: PASS, SLVT 6.1% of 86515 cells, limit 32%
   bank_loop: PASS at slow, every bank's loop meets one 900 ps cycle with no exception
   bank_loop: PASS at fast, every bank's loop meets one 900 ps cycle with no exception
   SCAN FLUSH PASS  16 chains, 1100 bits each
   RESET XCHECK PASS
   latency: pass

The latency run printed 15 cycles for a B record and 19 for a P record.
``make handoff`` printed ``lef_check: PASS`` (582 pins for 582 ports, SIZE
233.712 x 146.07) and ``sdc_check: PASS`` for each mode's constraints. The
clock report gave 232.7 to 266.0 ps of insertion on clk at SS with the
19 macro clock pins included, 33.3 ps of skew, and 142.3 to 164.5 ps at FF.

6  Not run or unchecked
=======================

The timing through the SRAM macros, their power and the IR drop rest on
typical-only views and the specification's assumed macro power, and are
estimates. The hop figures of table 1 come from the flow's timer, not from
the sign-off command, which reports only the worst path of each check. The
sign-off command's rtl check rests 1,523 of 52,563 compare points on random
runs rather than a proof. Continuous integration passed all 8 steps on clean
clones of commit c5d5ad2, which has the same layout scripts and
constraints, in 14 min 25 s, and of commit 340af39, which records this run,
in 8 min 53 s. The other known limitations are listed in the
Malaita-RC integration notes, section 9.
