.. ============================================================================
.. own_checks.rst : the project's own checks seen to fail
.. ============================================================================

==============================================
Run record: the project's own checks
==============================================

1  Checks
=========

Each check that the project writes was run once on a deliberately broken
copy of its input, kept outside the repository, and seen to fail. Table 1
lists the broken input and what the check reported. Every check then
passed on the layout of the release run of commit 9e60109 (run record
"Closure and release 1.0"). That includes the clock-slew check, which had
failed at the slow corner on the previous release layout (section 2).

.. table:: Table 1. Own checks on broken inputs

   ===================== ==================================================== ===================================================
   Check                 Broken input                                         Report
   ===================== ==================================================== ===================================================
   model self-test       the amount's expected value raised by one            "FAIL amount", 1 of 60 checks failed, exit 1
   floorplan check       bank 5 turned to MX and one scan input cut           orientation, bank_pairs and scan_chains broken,
                                                                              exit 1
   layout gate           one net's wires removed                              "1 nets without wires", exit 1
   scan flush            one SI pin tied to 0                                 "chain 9 broken after 70 flops", exit 2
   scan flush            the lockup latch replaced by a buffer                chain 15 measured 1,550 against 1,551 traced,
                                                                              exit 2
   reset X-check         the irq flop fed from its own output, reset removed  irq unknown in 755 samples, exit 2
   latency               the limit set to 16 cycles                           "P pass latency 19 exceeds 16 cycles", exit 1
   hand-off views        one SDC copy emptied                                 the view check failed, make stopped
   clock report          the database before the clock tree (scan stitch)     "FAIL at slow, 1 clocks over 380 ps of insertion
                                                                              or 60 ps of skew" (3,119.7 ps of skew), exit 1
   threshold mix         every non-fixed cell swapped to its SLVT variant     "FAIL, SLVT 100.0% of 81184 cells is over 32%",
                                                                              exit 1
   bank loop             the constraints with clk at 400 ps                   "FAIL at slow, 16 banks whose loop misses one
                                                                              cycle or carries an exception", exit 1
   bank loop             a two-cycle setup multicycle into bank 7's           "FAIL at slow, 2 banks whose loop misses one
                         ``write_data[3]`` and a false path from bank 2's     cycle or carries an exception", exit 1
                         ``recent_data[5]`` into its ``write_data``
   bank loop             a false path through one cell of bank 15's adder,    counted as touching every bank, the check
                         ``-through`` only                                    failed for 16 banks
   workload excerpts     ``FIGURE rerun_cycles`` changed to 170,000 in a      "170000 x 2 rerun cycles miss the target of
                         copy of the workload log                             320000", exit 1
   floorplan check       floorplan, macros and pins run with a die of         "FAIL outline", die 236.304 x 146.880 um against
                         236.304 x 146.880 um                                 the frozen 233.712 x 146.070 um, exit 1
   floorplan check       the recorded synthesized cell area raised by a       "FAIL utilization", start 69.9% outside 60% to
                         quarter (10,379 to 12,974 um2)                       64%, exit 1
   floorplan check       m_axi_rdata[100] moved one M5 track (0.048 um) east  "FAIL pin_order", 0.336 um after m_axi_rdata[99]
                                                                              and 0.240 um before m_axi_rdata[101], exit 1
   floorplan check       hclk and hresetn swapped                             "FAIL pin_order", hclk where hresetn is planned,
                                                                              exit 1
   floorplan check       the shape of scan_en moved from M4 to M5 in place    "FAIL pin_edges", scan_en on west M5, exit 1
   clock slew            the previous release layout at the slow corner       "FAIL func slow clk worst 111.8 ps at
                                                                              clock_leaf_2/Y (limit 75, 17793 pins, 20 over)",
                                                                              the same in shift, exit 1
   clock slew            the SPEF removed                                     "FAIL, extracted parasitics ... missing or
                                                                              empty", exit 1
   clock slew            the SPEF cut after 40,000 of its 85,297 nets         "FAIL, 842 clock-tree drivers without
                                                                              extracted parasitics", exit 1
   clock slew            the SPEF cut inside a net                            "FAIL, ... unreadable: STA-1670", exit 1
   clock slew            the clock-path limit taken out of the functional     "FAIL func fast clk, no clock-path limit in the
                         constraints                                          mode's constraints", also hclk, exit 1
   path excerpts         the rst_n item pointed at a port that does not       "no constrained path for core reset input
                         exist                                                (rst_n)", "FAIL, 1 paths missing or not
                                                                              reproduced", exit 1
   unit picture          the register port's prefix changed to one that       "FAIL, 1 units match no instance", exit 1
                         matches no instance
   floorplan check       release 1.0's scan-stitched database, whose macros   "FAIL clock_gates", 35 macro clock pins without
                         have no clock gates                                  a gate of their own, exit 1
   floorplan check       release 1.1's layout before the rule knew the macro  "FAIL clock_gates", 35 clock gates whose test
                         gates                                                enable is not scan_en, exit 1
   hold census           a missing database, then an emptied final SPEF       "FAIL, database ... missing" and "FAIL,
                                                                              extracted parasitics ... missing or empty",
                                                                              exit 1
   hold repair           an unknown scene, an unknown option, a margin of     "no scene fastest", "unknown option -margin",
                         ``10ps``                                             "10ps is not a time in ps", exit 1
   hold repair           a setup margin of 400 ps, which no padding can       431 endpoints listed as left with their reason,
                         keep                                                 and an error with the strict option
   scan order            one scan input cut in chain 4, then two flops'       "net ... reaches 0 scan inputs or ports", "chain
                         scan inputs swapped after ordering                   0 does not trace as ordered", exit 1
   layout gate           a made-up Short marker at the end of the lane's ECO  "1 router violations in .../eco_drc.rpt", and its
                         report                                               count against the stage's 0, exit 1
   layout gate           the lane's route report removed                      "route_drc.rpt is missing, though 10_route routed
                                                                              all nets", exit 1
   layout gate           the lane's ECO report removed                        "eco_drc.rpt is missing, though 10_1_eco routed 244
                                                                              nets", exit 1
   layout gate           a line of no marker in the lane's route report       "route_drc.rpt cannot be read: line 1 is not part
                                                                              of a marker", exit 1
   layout gate           the lane's shift constraints with clk at 300 ps and  setup -1,768.6 and -1,396.8 ps, hold -368.0 and
                         400 ps of hold uncertainty                           -382.0 ps in shift_slow and shift_fast, no
                                                                              functional scene, exit 1
   layout gate           the lane's shift constraints with clk held at 0      "11341 unconstrained endpoints in mode shift",
                                                                              exit 1
   lane floorplan check  rst_n moved north, one cell in the die's corner,     utilization, keep_outs, pin_edges, pin_order,
                         segment 2's first flop fed from scan_in[3], settings routing_layers and scan_chains broken, exit 1
                         with M2-M7 and 400 um2 of hold allowance
   lane proof            one NAND2 of the lane's netlist made a NOR2          a difference found, exit 1
   top proof             one NAND2 of the top's netlist made a NOR2           a difference found, exit 1
   top proof             the lanes' scan inputs left as the stitch drives     a difference at g_lane[0].u_lane.scan_in[3], exit 1
                         them
   ===================== ==================================================== ===================================================

The gate of release 1.10 passed the first and fifth of the gate's inputs,
since it read the route stage's report alone and judged the functional
scenes alone. Each gate input was also run on the two-lane block and the
top (``make layout-gate-fail``, ``make l4-gate-fail``), where the top's
marker went into its second ECO round's report, and every one failed with
its fault. The lane's and top's floorplan checks, layout gates, early
sign-offs and proofs then passed on the lane's release layout and on a
layout of the top whose final DEF begins 00fc538d (SHA-256), and the
two-lane block's gate and proof on its release layout.

2  Clock-tree slew
==================

The clock-slew check reads the final layout's extracted SPEF into every
scene and takes the worst rising or falling slew at each pin that carries
a clock: the clock ports, the inputs and outputs of the tree's buffers, the
clock gates' CLK and GCLK pins, the lockup latch, the register clock pins and
the macros' clk, rclk and wclk pins. Each mode is held to the clock-path limit
that its own constraints give, 75 ps, and a clock without such a limit
fails. It runs once a corner:

.. code-block:: sh

   make clock-slew

On the release run the check passed at both corners in both modes, with
the status lines of table 2.

.. table:: Table 2. Clock-tree slew of the release run's layout

   ====== ===== ===== ========== ====================== ====== =======
   Corner Mode  Clock Worst (ps) Pin                    Pins   Result
   ====== ===== ===== ========== ====================== ====== =======
   slow   func  clk         65.7 clock_leaf_19/A        17,569 PASS
   slow   func  hclk        50.9 clkbuf_leaf_19_hclk/A     494 PASS
   slow   shift clk         65.7 clock_leaf_19/A        17,569 PASS
   slow   shift hclk        50.9 clkbuf_leaf_19_hclk/A     494 PASS
   fast   func  clk         46.9 clock_leaf_7/A         17,569 PASS
   fast   func  hclk        35.7 clkbuf_leaf_19_hclk/A     494 PASS
   fast   shift clk         46.9 clock_leaf_7/A         17,569 PASS
   fast   shift hclk        35.7 clkbuf_leaf_19_hclk/A     494 PASS
   ====== ===== ===== ========== ====================== ====== =======

.. code-block:: text

   clock_slew: PASS at slow, every clock-tree slew within its mode's clock-path limit
   clock_slew: PASS at fast, every clock-tree slew within its mode's clock-path limit

The check had failed at the slow corner on the previous release layout
(commit 09c7c97). It was run on that layout's database and SPEF, as the
layout target runs it, with CORNER_LIBS set to one corner, and table 3
lists the status lines that it printed. That run is the failing input of
table 1.

.. table:: Table 3. Clock-tree slew of the previous release layout

   ====== ===== ===== ========== ====================== ====== =======
   Corner Mode  Clock Worst (ps) Pin                    Pins   Result
   ====== ===== ===== ========== ====================== ====== =======
   slow   func  clk        111.8 clock_leaf_2/Y         17,793 FAIL
   slow   func  hclk        50.4 clkbuf_leaf_0_hclk/A      486 PASS
   slow   shift clk        111.8 clock_leaf_2/Y         17,793 FAIL
   slow   shift hclk        50.4 clkbuf_leaf_0_hclk/A      486 PASS
   fast   func  clk         54.6 clock_leaf_2/Y         17,793 PASS
   fast   func  hclk        38.9 clkbuf_leaf_0_hclk/A      486 PASS
   fast   shift clk         54.6 clock_leaf_2/Y         17,793 PASS
   fast   shift hclk        38.9 clkbuf_leaf_0_hclk/A      486 PASS
   ====== ===== ===== ========== ====================== ====== =======

At the slow corner 20 pins of clk were over the limit in both modes. They
were the outputs of the ten leaf buffers that each drive one macro (85.8 to
111.8 ps) and the rclk and wclk pins of banks 6, 7, 9, 10 and 15 (83.3 to
84.7 ps). The timer's own max-slew report lists the same 20 pins. Five of
those leaves, at banks 5, 8, 12 and 13 and at one record macro, were over
at their outputs while their macro pins were within the limit. The fast
corner passed. On the release run's layout no clock pin is over the limit
at either corner (table 2).

The check also fails without a status line of its own when the tool stops on
an error, and the make target then ends with the tool's exit status.

