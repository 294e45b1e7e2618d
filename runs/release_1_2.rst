.. ============================================================================
.. release_1_2.rst : the 1.25 GHz grade and the release 1.2 run
.. ============================================================================

==============================================
Run record: release 1.2
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit c1be99d with an empty
build folder. It synthesized the RTL, ran every layout stage to GDS once at
800 ps, ran the sign-off command under ``malaita_rc_1250`` and then under
``malaita_rc``, and then the project's own checks, in 2,151 s (35 min 51 s) on 8 layout
threads. Both sign-off runs gave SIGNOFF PASS with 29 checks passed, lock
and record among them (every main figure within 2% of runs/signoff.csv,
which runs 33 and 34 of the run table wrote from the same layout with
``--record``). Frozen, antenna, rebuilt, levels and faults were not
applicable. Every own check passed at 800 ps. ``make handoff`` (43 s) and ``make
records`` (2 min 15 s) then ran on the same build, and gave the same
excerpts as the records in ``runs/``. CI (``.ci/run``) on a clean clone of the
same commit passed 8 of 8 steps in 11 min 36 s, while the release run was in progress.

Release 1.2 adds the 1.25 GHz grade (the Malaita-RC specification, section
13). One RTL and one layout serve both grades. The layout is closed at
800 ps, and the sign-off command judges it under two configurations,
``malaita_rc_1250`` at 800 ps and ``malaita_rc`` at 900 ps. The constraints
take the core period from ``CORE_PERIOD``, and each configuration sets its
own, so that the sign-off bench, the power run and every timing session of a
grade use that grade's period.

2  RTL changes
==============

The RTL of release 1.1 was first placed and routed globally at 800 ps
(run record "Trial at 800 ps"). Placement missed by 90.8 ps, on lane 1's
``intra x F`` product fed from the register block's run configuration across
the core, and nothing failed on global routes after the tree stage's repair.
Each lane now keeps its own copy of the configuration, one cycle behind the
register block's, which the configuration's load at a taken START allows.
The adder of the bank loop, the lane stages, the output ports and the AXI
handshake inputs were not changed, because the trial's tables did not show
them short (that record, section 4).

The first whole sign-off at 800 ps then failed its gate-level runs, on the
synthesized and the routed netlist alike: from a random or all-ones start,
ARVALID, RREADY and both stream valids read high at 0.50 ns. At 800 ps the
bench's first clk edge falls at 0.50 ns, exactly when it asserts the power-on
reset, and the valids were gated only by the reset synchronizer's output,
whose flops the assertion clears after that edge has been sampled. At
900 ps the first edge comes 50 ps later. The valids are now gated by
``rst_n`` as well, so they are low at that edge. The read-data capture keeps
the synchronized gate alone, and ``rst_n`` reaches no flop's data input. A
copy of the failing gate netlist with that gate added passed the same runs
before the RTL was changed.

The testbench passes bit-exact at 900 ps and at 800 ps, with 99,859 rerun
cycles as before (99,859 x 2 = 199,718, at most 320,000), and the latency
testbench gives 15 and 19 cycles unchanged (at most 22). Sign-off proves the
routed netlist equal to the new RTL under both configurations.

3  Global-route overflow
========================

Release 1.1 ended global routing with 57 overflowed gcells after the repair
on global routes. All were horizontal, on M2, M4 and M6. 55 lay in a strip
about 86 um long and 13 um tall above banks 6 to 9, between the bank row
and the lanes, where the crossbar's 16 bank ports gather and the lanes'
256 update-value wires fan out to every bank (a bit has a median of 21
loads spread over 91 um). The horizontal layers there were filled to 0.90,
0.90 and 0.83 of their capacity, against 0.34, 0.41 and 0.31 elsewhere,
while cell density in the strip was normal. The M2 rails' via stacks to the
M5 straps take a further 1.3 M4 tracks from every strap column, and 47 of
the 57 gcells lay in such columns. The other 2 lay over record buffer 0,
where only M6 is free.

A partial placement blockage over the strip, at most 40% cells during
global placement, spreads the bank ports over more rows. Table 1 gives the
trials, each from the same netlist and settings but the one named. The
gcells left after the repair on global routes are scattered singletons,
each one track over the adjusted capacity with free tracks left: over the
bank macros, where only M6 runs horizontally, near the north edge and in
the centre. Their count moved with each netlist and tree, between 0 and 18,
and neither a wider or denser strip, a lower placement density nor a full
second global route removed them. Zero overflow after the repair is
therefore not reached and stays open, with 9 gcells in the release
layout. Detailed routing left no violation in any run, and the route stage
stops on more than 10 gcells.

.. table:: Table 1. Overflowed gcells, first global route and after its repair

   ==============================================  ==============  ==============
   Layout                                          First route     After repair
   ==============================================  ==============  ==============
   release 1.1, 900 ps                             63              57
   1.1 RTL at 800 ps, no strip                     41              not run
   lane copy of the configuration, no strip        45              49
   strip (88 to 150, 37 to 57 um) at 50%           9               8
   strip (78 to 150, 35 to 62 um) at 40%           0               0
   same, at 30%, to 160 um                         3               3
   macro clock feed buffers, strip to 20 um west   0               2
   same, placement density 0.62                    3               3
   same, full second global route                  --              3 to 19
   valid gate on rst_n, strip to 20 um west        --              18
   valid gate on rst_n, strip 78 to 150 um         7               6
   release layout (hold kept 18 ps on routes)      12        9
   ==============================================  ==============  ==============

4  Macro clock feeds
====================

Spreading the strip moved the clock tree, and the macro clock gates then
hung on feeds up to 38 ps behind the registers around them. Skew with the
macros reached 65.4 ps at SS (limit 60), the extra macro-input padding left
the ECO with delay cells displaced past the slew limit, and one leaf took a
33rd load. The gates' feed report (``reports/macro_feeds.txt`` of the tree
stage) showed why: an upper level of the tree reaches a macro too early for
the gate alone and a leaf too late, and every candidate ran near the 72 ps
feed slew limit. A gate may now take its clock through a BUFx4, beside it or
halfway to its feed, and every choice keeps the fanout limit and a skew
window that each macro narrows for the next. From the tree stage's estimate
to the routed layout the latest register moved 14 ps later and the earliest
macro pins 8 ps earlier, so the window holds 24 ps of the skew limit back.
In the release layout 17 of the 35 gates take their clock through a
buffer.

The repair on global routes now keeps 18 ps of hold where it kept 10 ps.
With 10 ps the extracted hold read -6.0 ps and the ECO placed 72 delay
cells among finished cells, some of them several um from their pins, where
48 pins broke the 160 ps slew limit.

5  Both grades
==============

Table 2 compares the release runs of 1.1 and 1.2, at each grade. Slack,
power, cells, area and IR drop come from the sign-off command, and clock
insertion, skew and slew from the project's own checks, which are the same
for both grades because the layout is one.

.. table:: Table 2. Release 1.1 and release 1.2 at both grades

   ==================================================  ===================  ===================  ===================
   Figure                                              1.1 at 900 ps        1.2 at 900 ps        1.2 at 800 ps
   ==================================================  ===================  ===================  ===================
   setup slack, func, SS / TT / FF                     +52.7 / +216.2 /     +145.5 / +240.5 /    +45.5 / +140.5 /
                                                       +272.0 ps            +288.5 ps            +188.5 ps
   hold slack, func, FF / TT / SS                      +3.7 / +13.9 /       +5.1 / +22.1 /       +5.1 / +22.1 /
                                                       +19.3 ps             +33.1 ps             +33.1 ps
   setup slack, shift, SS / FF                         +777.6 / +839.3 ps   +185.5 / +328.6 ps   +85.5 / +228.6 ps
   hold slack, shift, FF / SS                          +3.7 / +19.3 ps      +5.1 / +33.1 ps      +5.1 / +33.1 ps
   ``scan_en``, setup at SS / hold at FF               +2,388.7 / +17.7 ps  +2,343.3 / +23.5 ps  +2,343.3 / +23.5 ps
   power on the workload at TT (limit)                 120.9 mW (135)       122.2 mW (135)       129.6 mW (150)
   macros / clock tree / registers                     87.2 / 7.2 /         87.2 / 7.7 /         90.7 / 8.6 /
                                                       16.7 mW              17.0 mW              18.9 mW
   combinational / leakage                             9.8 / 2.6 mW         10.3 / 2.6 mW        11.4 / 2.6 mW
   workload energy                                     12,313 nJ            12,444 nJ            11,907 nJ
   static IR drop, VDD / VSS                           0.67% / 0.57%        0.67% / 0.57%        0.70% / 0.60%
   clk insertion / skew at SS, macros included         272.0 / 50.7 ps      288.5 / 56.7 ps      same
   clk insertion / skew at FF, macros included         171.5 / 39.4 ps      175.6 / 34.9 ps      same
   worst clock-path slew, SS / FF                      71.2 / 61.3 ps       71.4 / 54.1 ps       same
   synthesized cells                                   70,423               71,611               same
   placed cells (sign-off count)                       84,738               87,471               same
   cell area                                           12,778 um2           13,027 um2           same
   starting utilization                                61.9%                62.3%                same
   SLVT share                                          8.6%                 12.0%                same
   hold-delay cells                                    1,922                3,730                same
   global-route overflow, after repair                 57 gcells            9 gcells             same
   worst loop bank at SS (flow)                        bank 7, +75.4 ps     --                   bank 2, +83.4 ps
   rerun cycles x lanes                                199,718              199,718              199,718
   latency, B / P records                              15 / 19 cycles       15 / 19 cycles       15 / 19 cycles
   CI, clean clone                                     8 min 6 s            11 min 36 s          same
   ==================================================  ===================  ===================  ===================

The 1.2 layout was not timed by the flow at 900 ps, so its loop figure is
given at 800 ps only. Setup at SS is +100 ps at 900 ps, the period's whole
difference, and the 1.25 GHz grade keeps +45.5 ps. Power follows the clock:
the workload takes the same cycles, and at 800 ps the clock tree, registers
and logic switch 12.5% more often, while the macros' assumed power stays.

6  Hold padding
===============

Table 3 counts the hold-delay cells of the release layout by the pins that
their chains end at (``make records``, scripts/hold_cells.tcl), beside
release 1.1's.

.. table:: Table 3. Hold-delay cells by chain end

   ====================  ==============  ==============  ==============  ==============
   Chain end             1.1 ends        1.1 cells       1.2 ends        1.2 cells
   ====================  ==============  ==============  ==============  ==============
   gate inputs           11              20              21              23
   scan inputs           172             178             1,373           1,381
   D pins                352             449             562             762
   macro pins            1,183           1,275           1,573           1,583
   other                 5               3               0               0
   all                   1,723           1,922           3,529           3,730
   ====================  ==============  ==============  ==============  ==============

None lies on an accumulate loop (the run record "Accumulator loop in one
cycle"). The count rose for two reasons. The repair on global routes keeps
18 ps of hold, where 10 ps left the ECO to place delay cells among finished
cells, past the slew limit (section 4), and most of the added cells pad scan
hops between clock leaves by the extra 8 ps. The macro pins' padding rose
less than the margin would suggest, because 17 gates now lead their macros
through a feed buffer.

7  Report excerpt
=================

The check lines of both sign-off runs of the release run are reproduced
below, without their notes.

.. code-block:: text

   signoff 1.6d: malaita_rc_1250 (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  bench        14 of 14 items passed, 89 s
   PASS  macros       11 of 11 items passed, 117 s
   PASS  crossings    10 of 10 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  parasitics   3 of 3 items passed, 285 s
   PASS  electrical   19 of 19 items passed, 285 s
   PASS  slack        42 of 42 items passed, 292 s
   PASS  corners      11 of 11 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  routing      6 of 6 items passed, 539 s
   PASS  gatesim      20 of 20 items passed, 552 s
   PASS  drc          3 of 3 items passed, 602 s
   PASS  power        4 of 4 items passed, 698 s
   PASS  rtl          7 of 7 items passed, 756 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  constrained  19 of 19 items passed, 929 s
   PASS  clocks       16 of 16 items passed, 929 s
   PASS  exceptions   3 of 3 items passed, 929 s
   PASS  sdc          23 of 23 items passed, 930 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS malaita_rc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: malaita_rc (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  bench        14 of 14 items passed, 85 s
   PASS  macros       11 of 11 items passed, 100 s
   PASS  crossings    10 of 10 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 214 s
   PASS  electrical   19 of 19 items passed, 216 s
   PASS  slack        42 of 42 items passed, 221 s
   PASS  corners      11 of 11 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 295 s
   PASS  routing      6 of 6 items passed, 423 s
   PASS  gatesim      20 of 20 items passed, 507 s
   PASS  drc          3 of 3 items passed, 542 s
   PASS  power        4 of 4 items passed, 545 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  rtl          7 of 7 items passed, 700 s
   PASS  exceptions   3 of 3 items passed, 804 s
   PASS  constrained  19 of 19 items passed, 804 s
   PASS  clocks       16 of 16 items passed, 805 s
   PASS  sdc          23 of 23 items passed, 805 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

8  Own checks
=============

The project's own checks printed these status lines in the same run.

.. code-block:: text

   check_floorplan: PASS on 7_scan_stitch
   clock_report: PASS at slow, insertion within 380 ps and skew within 60 ps
   clock_report: PASS at fast, insertion within 380 ps and skew within 60 ps
   clock_slew: PASS func slow clk worst 71.4 ps at g_bank[3].u_bank.ram.write_gate.icg_feed/A (limit 75, 17723 pins)
   clock_slew: PASS func slow hclk worst 45.7 ps at clkbuf_leaf_15_hclk/A (limit 75, 496 pins)
   clock_slew: PASS shift slow clk worst 71.4 ps at g_bank[3].u_bank.ram.write_gate.icg_feed/A (limit 75, 17723 pins)
   clock_slew: PASS shift slow hclk worst 45.7 ps at clkbuf_leaf_15_hclk/A (limit 75, 496 pins)
   clock_slew: PASS at slow, every clock-tree slew within its mode's clock-path limit
   clock_slew: PASS func fast clk worst 54.1 ps at g_bank[3].u_bank.ram.write_gate.icg_feed/A (limit 75, 17723 pins)
   clock_slew: PASS func fast hclk worst 34.8 ps at clkbuf_leaf_15_hclk/A (limit 75, 496 pins)
   clock_slew: PASS shift fast clk worst 54.1 ps at g_bank[3].u_bank.ram.write_gate.icg_feed/A (limit 75, 17723 pins)
   clock_slew: PASS shift fast hclk worst 34.8 ps at clkbuf_leaf_15_hclk/A (limit 75, 496 pins)
   clock_slew: PASS at fast, every clock-tree slew within its mode's clock-path limit
   vt_share: PASS, SLVT 12.0% of 87471 cells, limit 32%
   bank_loop: PASS at slow, every bank's loop meets one 800 ps cycle with no exception
   bank_loop: PASS at fast, every bank's loop meets one 800 ps cycle with no exception
   SCAN FLUSH PASS  16 chains, 1104 bits each
   RESET XCHECK PASS
   latency: pass

9  Not done or weak
===================

- Global routing ends with 9 overflowed gcells after its repair, against an
  aim of none (section 3).
- Hold-delay cells rose from 1,922 to 3,730 (section 6).
- Power, IR drop and every path through a macro rest on typical-only macro
  views and the specification's assumed macro power, and are estimates.
- The latency testbench runs at its own 900 ps clock and counts cycles, and
  the scan flush runs at the shift period. Both are zero-delay simulations,
  so neither depends on the grade's period.
- The loop and chain 15 figures come from the flow's timer at 800 ps, since
  sign-off reports only the worst path of each check.
- The flow's both-corner session drops the fast RVT XOR2 and XNOR2 arcs, so
  its own hold can read optimistic there. Sign-off is not affected.
- The placement estimates varied by up to 90 ps between netlists that
  differed only in the valid outputs' gate, so the 5% placement figure was
  reached by the strip's placement, not by an RTL change.
