.. ============================================================================
.. release_1_1.rst : power and area recovery, and the release 1.1 run
.. ============================================================================

==============================================
Run record: release 1.1
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit 8c40ac2 with an empty build
folder. It synthesized the RTL, ran every layout stage to GDS through the
routed ECO stage, ran the sign-off command and then the project's own
checks, in 1,057 s (17 min 37 s) on 8 layout threads. The sign-off command gave SIGNOFF
PASS with 29 checks passed, lock and record among them (every main figure
within 2% of runs/signoff.csv, which run 19 of the run table wrote from the
same layout). Frozen, antenna, rebuilt, levels and faults were not
applicable. Every own check passed. ``make handoff`` then built the hand-off
views from the same build in 26 s, and ``make records`` the excerpts of the
records in 2 min 14 s. The layout picture in the README and the placement
picture by unit come from this run. CI (``.ci/run``) passed 8 of 8 steps on a
clean clone of the same commit in 8 min 6 s.

The lock now holds the testbench and its cases as they were in release 1.0,
and neither changed. The run closes the findings of the power and area
review (the Malaita-RC design review, table 4). The first of them changed
the RTL: every macro clock pin now has a clock gate of its own.

2  Macro clock gating
=====================

Sign-off's power check of release 1.0 gave 193.4 mW on the reference
workload at TT, with 159.3 mW in the macros. About 52 mW of that is the
specification's assumed macro power, and about 107 mW the energy that the
macro views charge on every edge of each bank's rclk and wclk and each
64x256 macro's clk, whatever the traffic. Each of these 35 pins now has an
ICG of its own, enabled by its port's access in the cycle and opened by
``test_mode``. The testbench passes bit-exact with 99,859 rerun cycles and
unchanged latency, and sign-off proves the routed netlist equal to the new
RTL.

The gates stand beside their pins and join the clock tree once it is built.
Left on the clock net while the tree was built, the gates were balanced in
run 13 but placed up to 68 ps ahead of the registers around them in run 15,
which broke the skew limit. Each gate now hangs on the leaf of one of the
three nearest ungated core registers, or on one of the two levels above it,
wherever its macro pin comes nearest to 40 ps ahead of those registers at
SS, within the skew limit less 8 ps and 72 ps of feed slew. A macro input
holds for 50 ps after its clock, so the lead saves padding on the write and
read ports. In this run the macro pins came between 39.9 ps ahead of those
registers and 12.9 ps behind them, 7.8 ps ahead on average, and 7 of the 35
led by 20 ps or more. The feed slew held most of them back, because the
nets above a leaf that reach the macros already run near the limit.

.. table:: Table 1. Power on the reference workload at TT, sign-off

   ============================  ================  ================
   Group                         Release 1.0       Release 1.1
   ============================  ================  ================
   macros (estimate)             159.3 mW          87.2 mW
   clock tree                    7.7 mW            7.2 mW
   registers                     16.7 mW           16.7 mW
   combinational                 9.7 mW            9.8 mW
   leakage                       2.5 mW            2.6 mW
   total (limit 135 mW)          193.4 mW          120.9 mW
   workload energy               19,698 nJ         12,313 nJ
   ============================  ================  ================

The macro figure holds the 52 mW of assumed macro power in both releases,
so the gating saved 72.1 mW of clock-pin energy, about what the enables'
activity predicted (74 mW).

3  Hold padding
===============

Release 1.0 held 6,555 hold-delay cells. Following each chain of them from
the net that feeds it, most ended at gate inputs upstream of logic that
other paths share, and three of them (154 ps) sat on the worst accumulate
loop path, in bank 9. The stock hold repair walks a path from its start and
buffers the first driver whose loads miss hold, which puts its cells on
shared segments. Each class was traced to its cause on a database of the
1.0 netlist after the tree with no hold repair, and fixed there:

- Scan hops. Of the scan inputs under 10 ps, 582 of 594 crossed between
  clock leaves, most between gated and ungated branches or different gates,
  and 577 would have passed with no skew. After the tree, the flops within
  each chain are ordered by clock leaf, each chain keeping its flops, its
  ends and its lockup latch. The hops that change leaf fell from 6,202 to
  about 1,400.
- Fabric to core in shift. The fabric tree arrived about 98 ps before the
  core tree at FF, and both clocks come from one tester source in shift.
  Six BUFx4 at the fabric tree's root bring hclk's mean arrival to the core
  clock's (254.0 against 254.6 ps at SS in the tree stage's estimate).
- Macro inputs. 91% of the macro pins under 0 ps came from a write stage
  behind its bank's gate against a macro clock on the ungated tree, all with
  the macro's 50 ps hold time. The macro clocks now lead (section 2).
- Gated against ungated branches elsewhere. Of the 295 D pins under 10 ps in
  functional mode, 265 were launched from input ports, 26 from registers
  behind a different clock gate and 4 across a gated and an ungated branch.
  The tree builder had given gated and ungated registers the same mean
  arrival (132.8 against 132.1 ps at FF), and most of their skew was the
  derate on branches that split near the root, so no tree change was made
  for these.
- Repair itself. Hold is now repaired by delay cells in front of each
  endpoint pin, never on a segment that feeds another endpoint, and a pin is
  padded only as far as its own setup keeps 30 ps. The HB cells are kept for
  hold repair, where repair had used 1,119 of them as plain buffers. In this
  run the tree stage added 1,144 such cells, global route 367 and the ECO
  none. The later design-rule and setup repairs sized 546 of them into
  BUFx2, and these still count below.
- Margins. On the 1.0 layout the flow's extracted hold read at most 5.8 ps
  above sign-off's at any endpoint (mean 0.8, 99th percentile 2.6), so the
  ECO now keeps 6 ps where it kept 3. Estimates at the tree stage and on
  global routes read up to 4.0 and 3.0 ps above the extracted figure at the
  99th percentile, which supports the 10 ps kept there. Loading both corners
  in one session changed the flow's hold by 1.5 ps at most, except that the
  timer drops the fast RVT XOR2 and XNOR2 arcs (140 endpoints up to 9 ps
  optimistic, all with over 40 ps of slack on the 1.0 layout).

Table 2 counts the hold-delay cells of both release layouts by the pins that
their chains end at (``make records``, which runs ``scripts/hold_cells.tcl``;
the 1.0 column is the same script run on the 1.0 layout). A hold-delay cell
is an HB1xp67 to HB4xp67 of any threshold or a buffer that hold repair
inserted.

.. table:: Table 2. Hold-delay cells by chain end

   ====================  ==============  ==============  ==============  ==============
   Chain end             1.0 ends        1.0 cells       1.1 ends        1.1 cells
   ====================  ==============  ==============  ==============  ==============
   gate inputs           2,754           2,932           11              20
   scan inputs           1,348           1,640           172             178
   D pins                670             1,722           352             449
   other register pins   26              12              5               3
   macro pins            145             265             1,183           1,275
   output ports          9               9               0               0
   all                   4,952           6,555           1,723           1,922
   area                                  417.1 um2                       142.3 um2
   ====================  ==============  ==============  ==============  ==============

In 1.0 the macro pins' padding mostly sat upstream, at the gate inputs in
front of them, which is why 1.0 shows few macro pin ends. None of the 1.1
cells lies on an accumulate loop. The worst loop is now bank 7 at
+75.4 ps at SS (flow timing), against bank 9 at +24.0 ps in 1.0, and its
path carries no hold cell. Bank 9, whose loop carried 154 ps of padding in
1.0, now closes at +128.8 ps.

What remains has these causes, from the worst hold path to each padded
endpoint on the final layout:

- Macro pins, two thirds of the cells. The lead of each macro clock is held
  back by the skew limit and by the slew on the feeds, so most macro
  inputs still need part of their 50 ps.
- D pins. 292 of the 352 are AXI read data and other inputs whose budget
  lets them change at the mean clock arrival (0 ps minimum input delay),
  against capture flops clocked later by skew and derate. 54 are launched
  from registers on other leaves and 6 on the same leaf.
- Scan inputs. 130 hops that must change leaf, because the chains keep
  their membership, 28 on one leaf and 14 from the scan-in ports.
- Gate inputs. Buffers that the setup repair itself inserts for hold.

4  scan_en timing
=================

Both modes held ``scan_en`` by case analysis, so no sign-off path timed it.
The tester moves ``scan_en`` no earlier than the test clocks' rising edge and
no later than 1,000 ps after it, with 250 ps of skew, so shift mode now
leaves it free with an input budget of 0 to 1,250 ps against the core
clock's mean arrival. Sign-off timed it to all 16,490 scan enable and stage
gate test enable pins, with the capture paths at 5 ns, and its worst slack
was +2,388.7 ps of setup at SS and +17.7 ps of hold at FF. The integration notes quote these figures. The shift mode's
exceptions fell from 12 to 11.

5  Before and after
===================

Table 3 compares the two release runs. Slack, power, cells, area and IR drop
come from the sign-off command, and clock insertion, skew and slew from the
project's own checks.

.. table:: Table 3. Release 1.0 and release 1.1

   ==================================================  ===================  ===================
   Figure                                              Run 12 (9e60109)     Run 20 (8c40ac2)
   ==================================================  ===================  ===================
   power on the workload at TT                         193.4 mW             120.9 mW
   setup slack, func, SS / TT / FF                     +25.2 / +207.9 /     +52.7 / +216.2 /
                                                       +260.3 ps            +272.0 ps
   hold slack, func, FF / TT / SS                      +9.7 / +15.7 /       +3.7 / +13.9 /
                                                       +26.5 ps             +19.3 ps
   setup slack, shift, SS / FF                         +792.4 / +848.2 ps   +777.6 / +839.3 ps
   hold slack, shift, FF / SS                          +9.7 / +26.5 ps      +3.7 / +19.3 ps
   clk insertion / skew at SS, macros included         266.0 / 33.3 ps      272.0 / 50.7 ps
   clk insertion / skew at FF, macros included         164.5 / 22.2 ps      171.5 / 39.4 ps
   hclk insertion at SS / FF                           114.4 / 67.6 ps      254.6 / 149.6 ps
   worst clock-path slew, SS / FF                      65.7 / 46.9 ps       71.2 / 61.3 ps
   synthesized cells                                   70,326               70,423
   placed cells (sign-off count)                       86,515               84,738
   cell area                                           12,935 um2           12,778 um2
   hold-delay cells                                    6,555                1,922
   SLVT share                                          6.1%                 8.6%
   static IR drop, VDD / VSS                           1.24% / 1.07%        0.67% / 0.57%
   DRC violations beyond stock-block rules             0                    0
   mutants caught, all / control                       30 of 30, 19 of 20   30 of 30, 20 of 20
   CI, clean clone                                     8 min 53 s to        8 min 6 s
                                                       14 min 25 s
   ==================================================  ===================  ===================

Setup at SS rose because the setup margin of every repair stage is now
30 ps, since the flow's timing has read 5 to 10 ps below sign-off's on the
same layout. Hold at FF fell to the 6 ps that the ECO keeps, less the
measured difference to sign-off. The skew rose because the macro clocks now
lead, and stays within the 60 ps limit with the 8 ps guard. The worst clock
path slew is on a macro clock gate's output.

6  Report excerpt
=================

The check lines of the sign-off command are reproduced below, without their
notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  bench        14 of 14 items passed, 87 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  macros       11 of 11 items passed, 98 s
   PASS  crossings    10 of 10 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  parasitics   3 of 3 items passed, 219 s
   PASS  mutants      2 of 2 items passed, 220 s
   PASS  electrical   19 of 19 items passed, 221 s
   PASS  slack        42 of 42 items passed, 227 s
   PASS  corners      11 of 11 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 301 s
   PASS  routing      6 of 6 items passed, 480 s
   PASS  gatesim      20 of 20 items passed, 527 s
   PASS  drc          3 of 3 items passed, 554 s
   PASS  power        4 of 4 items passed, 600 s
   PASS  rtl          7 of 7 items passed, 660 s
   PASS  ir           2 of 2 items passed, 701 s
   PASS  exceptions   3 of 3 items passed, 776 s
   PASS  constrained  19 of 19 items passed, 777 s
   PASS  clocks       16 of 16 items passed, 777 s
   PASS  sdc          23 of 23 items passed, 777 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

7  Own checks
=============

The project's own checks printed these status lines in the same run.

.. code-block:: text

   check_floorplan: PASS on 7_scan_stitch
   clock_report: PASS at slow, insertion within 380 ps and skew within 60 ps
   clock_report: PASS at fast, insertion within 380 ps and skew within 60 ps
   clock_slew: PASS func slow clk worst 71.2 ps at g_bank[8].u_bank.ram.read_gate.icg/GCLK (limit 75, 17537 pins)
   clock_slew: PASS func slow hclk worst 60.6 ps at clkbuf_leaf_0_hclk/A (limit 75, 496 pins)
   clock_slew: PASS shift slow clk worst 71.2 ps at g_bank[8].u_bank.ram.read_gate.icg/GCLK (limit 75, 17537 pins)
   clock_slew: PASS shift slow hclk worst 60.6 ps at clkbuf_leaf_0_hclk/A (limit 75, 496 pins)
   clock_slew: PASS at slow, every clock-tree slew within its mode's clock-path limit
   clock_slew: PASS func fast clk worst 61.3 ps at g_bank[13].u_bank.ram.write_gate.icg/CLK (limit 75, 17537 pins)
   clock_slew: PASS func fast hclk worst 44.6 ps at clkbuf_leaf_0_hclk/A (limit 75, 496 pins)
   clock_slew: PASS shift fast clk worst 61.3 ps at g_bank[13].u_bank.ram.write_gate.icg/CLK (limit 75, 17537 pins)
   clock_slew: PASS shift fast hclk worst 44.6 ps at clkbuf_leaf_0_hclk/A (limit 75, 496 pins)
   clock_slew: PASS at fast, every clock-tree slew within its mode's clock-path limit
   vt_share: PASS, SLVT 8.6% of 84738 cells, limit 32%
   bank_loop: PASS at slow, every bank's loop meets one 900 ps cycle with no exception
   bank_loop: PASS at fast, every bank's loop meets one 900 ps cycle with no exception
   SCAN FLUSH PASS  16 chains, 1100 bits each
   RESET XCHECK PASS
   latency: pass

8  Not done or weak
===================

- Power, IR drop and every path through a macro rest on typical-only macro
  views and the specification's assumed macro power, and are estimates.
- The hop of chain 15 and the loop figures come from the flow's timer, since
  sign-off reports only the worst path of each check.
- The flow's both-corner session drops the fast RVT XOR2 and XNOR2 arcs, so
  its own hold can read optimistic there. Sign-off is not affected.
- The remaining padding on macro inputs could shrink further with a lead
  that the skew limit does not allow.
