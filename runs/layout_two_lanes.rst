.. ============================================================================
.. layout_two_lanes.rst : first layout of the two-lane netlist
.. ============================================================================

==============================================
Run record: layout of the two-lane netlist
==============================================

1  Run
======

The synthesized two-lane netlist (70,571 cells, commit 58b7f4d) was taken
from the floorplan to GDS with eight threads in 2 min 42 s. The same flow
had first been run on the four-lane netlist (112,120 cells), which routed
with no violation at +14.6 ps of setup slack, before ``LANES`` was set
to 2. Stage figures come from the flow's own timing (SS for setup, FF for
hold, before extraction except for the last row).

2  Stages
=========

The stage figures are given in table 1.

.. table:: Table 1. Stage figures of the two-lane layout

   ================ ====== ========= =========== ========= ========= ======== =============================
   Stage            Cells  Cell area Utilization Setup WNS Setup TNS Hold WNS Other
                           (um2)     (%)         (ps)      (ps)      (ps)
   ================ ====== ========= =========== ========= ========= ======== =============================
   floorplan        70,571    10,379        61.9        --        --       -- die 233.712 x 146.070 um
   scan swap        75,516    11,720        64.2        --        --       -- 16,421 flops swapped
   placement        80,512    12,112        65.4     -11.5       -32    -13.3
   scan stitch      81,033    12,150        65.5     -72.5    -1,837    -10.3 16 chains, 1 lockup latch
   clock tree       84,057    12,498        66.6     +30.0         0    +10.0 19 macro leaf drivers
   global route     86,129    12,601        66.9     +14.3         0    +10.1 31 congested gcells
   detailed route   86,129    12,601        66.9     +14.3         0    +10.1 0 router violations
   final            86,129    12,601        66.9     +16.7         0     +9.5 extracted
   ================ ====== ========= =========== ========= ========= ======== =============================

3  Findings
===========

Scan stitching cost 61 ps at the slow corner because the chains were
ordered by location after the first placement, and the repair after the
clock tree took the path back. Global routing left 31 mildly over-full
gcells of horizontal congestion above the middle of the bank row, where
the crossbar's buses run to the banks. Detailed routing cleared them.
About 4,400 hold buffers (270 um2) were added, 1,260 of them directly on
macro pins, inside the 600 um2 allowed in the floorplan. The bank pair
channels were 46 to 53% full.

The project's own checks passed on this layout: the floorplan check
(outline 1.600:1, 61.9% at start, 19 macros in R0 or MY, 580 of 580 pins
on their edges, 16 chains of 1,026 or 1,027 flops), the clock report (clk
insertion 261.5 ps and skew 36.7 ps at SS with the 19 macro clock pins
included, 163.5 ps and 26.2 ps at FF), the threshold mix (SLVT 5.9%) and
the bank loop (worst bank at +27.0 ps at SS, one cycle, no exception).

4  Not checked in this run
==========================

Static IR drop was read only with the timer's default activity (1.87% on
VDD and 1.77% on VSS at SS). The whole sign-off run is recorded apart.
