.. ============================================================================
.. signoff_first.rst : first whole sign-off run
.. ============================================================================

===================================
Run record: first whole sign-off
===================================

1  Run
======

The sign-off command ran every check on the two-lane layout of commit
58b7f4d (``signoff run signoff/malaita_rc.toml --record -j 6``) in 27 min
26 s, with a peak of about 11 GB. The layout and netlists were those built
by ``make synth layout`` from that commit. The verdict was SIGNOFF PASS,
with 28 checks passed and frozen, antenna, rebuilt, levels, faults and
record not applicable (the kit has no antenna rules, no view or block is
hardened, no fault is listed, and this run wrote runs/signoff.csv).

2  Report excerpt
=================

The check lines of the run are reproduced below, with their notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 44 s
           note: the design has 70342 of the 166000 cells planned
   PASS  structure    7 of 7 items passed, 55 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 97
           note: unread inputs that are listed: 3
   PASS  grid         7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 226 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 328 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       11 of 11 items passed, 338 s
   PASS  crossings    9 of 9 items passed, 393 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n, other/u_regs.*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 553 s
   PASS  electrical   13 of 13 items passed, 553 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 555 s
           note: paths that touch fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 555 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  coverage     3 of 3 items passed, 619 s
   PASS  bench        14 of 14 items passed, 716 s
   PASS  rtl          7 of 7 items passed, 861 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1523 of 52563 compare points rest on 20000 random cycles (g_lane[0].u_lane.product_high[10], g_lane[0].u_lane.product_high[11], g_lane[0].u_lane.product_high[12] and 1520 more)
   PASS  routing      6 of 6 items passed, 1012 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      20 of 20 items passed, 1298 s
   PASS  clocks       16 of 16 items passed, 1313 s
   PASS  exceptions   3 of 3 items passed, 1313 s
   PASS  constrained  19 of 19 items passed, 1313 s
           note: timed by set_max_delay alone, with no port budget: rst_n, scan_out[15]
   PASS  sdc          23 of 23 items passed, 1314 s
   PASS  power        4 of 4 items passed, 1348 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1477 s
           note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 43 pin shapes on M9
   PASS  drc          3 of 3 items passed, 1519 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
           note: 88837 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1638 s
           note: survivor 2 (all): rtl/sequencer.sv:203: '!(|bank_busy)' stuck at 1, in the logic of u_sequencer.quiet
           note: survivor 90 (control): rtl/propagation_lane.sv:390: '|unpack.corner' stuck at 1, in the logic of g_lane[1].u_lane.ratio_valid
           note: survivor 109 (control): rtl/sequencer.sv:442: bit 0 of a constant inverted in 'run_state == RUN_GEOMETRY', in the logic of u_sequencer.anchor_frame
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_rerun_cycles=99859 bench_lanes=2 bench_stall_cycles=32544 synth_cells=70571 die_area_um2=34138 core_area_um2=32516 cell_area_um2=12457 wire_length_um=5.3872e+05 power_mw=193.11 period_ns=0.9 setup_slack_ns=0.02326 hold_slack_ns=0.009162 timed_endpoints=72297 exceptions=16 excepted_endpoints=1032 max_delays_ns=0.9 rerun_cycles_times_lanes=1.9972e+05
   SIGNOFF PASS malaita_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3  Figures
==========

The main figures of the run are given in table 1. Figures that rest on
the SRAM macros' typical-only views (paths through the macros, macro power
and so IR drop) are estimates.

.. table:: Table 1. Figures of the first sign-off

   ========================================= ================
   Figure                                    Value
   ========================================= ================
   Setup slack, func, SS / TT / FF           +23.3 / +203.3 / +255.2 ps
   Hold slack, func, SS / TT / FF            +26.0 / +15.1 / +9.2 ps
   Setup slack, shift, SS                    +240.6 ps
   Clock latency, clk, SS (mean)             225.4 ps
   Clock skew at port registers              34.0 ps
   Clock slew at register pins, TT           27.3 ps
   Power, workload, TT                       193.1 mW (macros 159.3 mW)
   Static IR drop, VDD / VSS                 1.24% (8.7 mV) / 1.07% (7.5 mV)
   Die / core area                           34,138 / 32,516 um2
   Placed cells, utilization                 81,184, 66.9%
   Wire length, vias                         538,719 um, 825,156
   DRC violations (stock rules aside)        0
   Coverage, lines / branches                99.0% / 98.1%
   Mutants caught, all / control             29 of 30 / 18 of 20
   Rerun cycles x lanes                      199,718 (limit 320,000)
   ========================================= ================

4  Open points
==============

Three mutants survived, each within the bars: the drain's wait on the
banks' busy flags stuck at 1 (sequencer), lane 1's job-valid term for
records without an update target stuck at 1 (propagation lane), and a
state compare in the sequencer's anchor-frame logic. Each gets a better
test. The run's DRC read 72 of the die's 360 windows, as the command draws
them. This run was made from the build folder of the development tree,
not from a clean checkout.
