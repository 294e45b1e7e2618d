.. ============================================================================
.. trial_synthesis.rst : first synthesis and the choice of LANES
.. ============================================================================

===========================================
Run record: trial synthesis and LANES
===========================================

1  Run
======

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with
900 ps on ``clk``, once for each allowed value of ``LANES``, with the units
kept apart so that each could be counted. Registers were kept by name, as
for every later synthesis. The counts are synthesized standard cells and
exclude the 19 macros. The run used the RTL of commit bb8596e, the first that holds the complete
design, with only the default of ``LANES`` changed. Synthesis reported an
area of 26,029, 22,756 and 19,302 um2 at four, three and two lanes. That
figure includes the 19 macros at their Liberty area (8,955 um2), so the
standard cells took 17,074, 13,801 and 10,347 um2.

2  Cells by unit
================

The cell count of each unit is given in table 1, against the plan.

.. table:: Table 1. Synthesized cells by unit

   ======================== ========= ========= ========= ===========
   Unit                     LANES = 4 LANES = 3 LANES = 2 Plan (L=4)
   ======================== ========= ========= ========= ===========
   propagation_lane, each      18,700    18,400    18,350      11,000
   update_crossbar             12,089     9,782     6,838      20,000
   accumulator_bank, each         920       930       935         900
   offset_unit                  6,046     4,774     3,438       3,500
   sequencer                    3,411     3,510     3,472       4,000
   record_buffer                2,543     3,238     1,609       2,000
   axi_reader                   1,464     1,538     1,516       2,500
   ahb_regs                     2,193     2,266     2,241       3,000
   summary_store                  204       204       204         500
   top-level glue                 685       662       659         n/a
   **Total**                  118,177    96,260    71,653      93,900
   ======================== ========= ========= ========= ===========

3  Decision
===========

The specification's size of about 83,000 cells is an estimate, and
``LANES`` is set within 2 to 4 to come nearest it. Two lanes give 71,653
cells (11,300 below) and three give 96,260 (13,300 above), so ``LANES`` is
set to 2. The planned size is corrected to about 72,000 synthesized cells
rather than adding or removing logic.

The lanes are the main difference from the plan. Each lane holds about
3,700 registers (its record FIFO, the eight-slot take table, the amount and
weight pipeline and its output bundle FIFO) against the plan's 11,000 cells
in all. The crossbar is smaller than planned because requests wait in the
lanes, so it has no per-bank queues.

With two lanes the reference workload's target is 160,000 rerun cycles.
The model's bank-level estimate is 101,767 cycles without merging.
