.. ============================================================================
.. signoff_release.rst : sign-off from a clean checkout
.. ============================================================================

==============================================
Run record: sign-off from a clean checkout
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit 09c7c97 with an empty build
folder. It synthesized the RTL, ran every layout stage to GDS, ran the
sign-off command and then the project's own checks, in 18 min 53 s. The
sign-off command gave SIGNOFF PASS with 29 checks passed, the record check
among them (every main figure within 2% of runs/signoff.csv, which the
first whole sign-off wrote). Frozen, antenna, rebuilt, levels and faults
were not applicable. Every own check passed. Later commits changed only
documents, run records and comment lines of the file lists.

2  Report excerpt
=================

The check lines of the sign-off command are reproduced below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 36 s
           note: the design has 70342 of the 166000 cells planned
   PASS  structure    7 of 7 items passed, 48 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 97
           note: unread inputs that are listed: 3
   PASS  grid         7 of 7 items passed, 58 s
   PASS  bench        14 of 14 items passed, 99 s
   PASS  macros       11 of 11 items passed, 107 s
   PASS  design       14 of 14 items passed, 133 s
   PASS  crossings    9 of 9 items passed, 166 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n, other/u_regs.*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 296 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  electrical   13 of 13 items passed, 310 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 318 s
           note: paths that touch fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 320 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 382 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      6 of 6 items passed, 599 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 685 s
           note: survivor 109 (control): rtl/sequencer.sv:442: bit 0 of a constant inverted in 'run_state == RUN_GEOMETRY', in the logic of u_sequencer.anchor_frame
   PASS  gatesim      20 of 20 items passed, 732 s
   PASS  drc          3 of 3 items passed, 747 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
           note: 88837 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 762 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1523 of 52563 compare points rest on 20000 random cycles (g_lane[0].u_lane.product_high[10], g_lane[0].u_lane.product_high[11], g_lane[0].u_lane.product_high[12] and 1520 more)
   PASS  power        4 of 4 items passed, 890 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 974 s
   PASS  clocks       16 of 16 items passed, 974 s
   PASS  constrained  19 of 19 items passed, 974 s
           note: timed by set_max_delay alone, with no port budget: rst_n, scan_out[15]
   PASS  sdc          23 of 23 items passed, 974 s
   PASS  ir           2 of 2 items passed, 996 s
           note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 43 pin shapes on M9
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed the lines below.

.. code-block:: text

   check_floorplan: PASS on 7_scan_stitch
   clock_report: PASS at slow, insertion within 380 ps and skew within 60 ps
   clock_report: PASS at fast, insertion within 380 ps and skew within 60 ps
   vt_share: PASS, SLVT 5.9% of 81184 cells, limit 32%
   bank_loop: PASS at slow, every bank's loop meets one 900 ps cycle with no exception
   bank_loop: PASS at fast, every bank's loop meets one 900 ps cycle with no exception
   chain  0   1027 flops  0 lockup  inverting  complete
   chain  1   1027 flops  0 lockup  inverting  complete
   chain  2   1027 flops  0 lockup  inverting  complete
   chain  3   1027 flops  0 lockup  inverting  complete
   chain  4   1027 flops  0 lockup  inverting  complete
   chain  5   1026 flops  0 lockup  true       complete
   chain  6   1026 flops  0 lockup  true       complete
   chain  7   1026 flops  0 lockup  true       complete
   chain  8   1026 flops  0 lockup  true       complete
   chain  9   1026 flops  0 lockup  true       complete
   chain 10   1026 flops  0 lockup  true       complete
   chain 11   1026 flops  0 lockup  true       complete
   chain 12   1026 flops  0 lockup  true       complete
   chain 13   1026 flops  0 lockup  true       complete
   chain 14   1026 flops  0 lockup  true       complete
   chain 15   1026 flops  1 lockup  true       complete
   chain  0  length 1027  inverting  pass
   chain  1  length 1027  inverting  pass
   chain  2  length 1027  inverting  pass
   chain  3  length 1027  inverting  pass
   chain  4  length 1027  inverting  pass
   chain  5  length 1026  true       pass
   chain  6  length 1026  true       pass
   chain  7  length 1026  true       pass
   chain  8  length 1026  true       pass
   chain  9  length 1026  true       pass
   chain 10  length 1026  true       pass
   chain 11  length 1026  true       pass
   chain 12  length 1026  true       pass
   chain 13  length 1026  true       pass
   chain 14  length 1026  true       pass
   chain 15  length 1026  true       pass
   SCAN FLUSH PASS  16 chains, 1100 bits each
   RESET XCHECK PASS
   FIGURE latency_cycles_b 15
   FIGURE latency_cycles_p 19
   latency: pass

3  Figures and changes from the first run
=========================================

The flow repeats exactly at its pinned thread count, so every layout figure
equals that of the first whole sign-off (setup +23.3 ps at SS, hold +9.2 ps
at FF, IR drop 1.24% on VDD and 1.07% on VSS, 81,184 placed cells at 66.9%).
The testbench had gained the small run's exact cycle counts and a run with
no references since the first run, so two of its three mutant survivors
were caught: 30 of 30 mutants over all modules and 19 of 20 in control
logic. The one left changes no port or register (the Malaita-RC integration
notes, section 9).
