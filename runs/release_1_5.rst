.. ============================================================================
.. release_1_5.rst : the four-lane derivative and the release 1.5 run
.. ============================================================================

==============================================
Run record: release 1.5
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit 40ed4dd with an empty build
folder and the lock beside it (run 67). It synthesized the two-lane RTL,
laid the block out to GDS at 800 ps, ran the sign-off command under
``malaita_rc_1250`` and ``malaita_rc`` and the two-lane block's own checks,
then built the lane to its views and signed it off, built the derivative's
top to GDS and signed it off, and ran the derivative's own checks. The
two-lane block's sign-off lines::

   SIGNOFF PASS malaita_rc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the derivative's::

   SIGNOFF OPEN propagation_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN malaita_rc_l4 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

Every check of the two-lane block passed, record and lock among them, and
every own check of it passed. Both levels of the derivative passed their
record checks against runs 64 and 65 and are open only on the locked
testbench's small run (section 3). Each level's final DEF hashed to that of
runs 64 and 65 (two-lane e3755ef7, lane 7ad4b831, top faff6c51). The
derivative's own checks gave run 66's results again (table 4): flat
timing at SS fails on the grant loop's split, the agreement with the top's
views fails at both corners, and the top's spare share fails, while the
rest pass. The run therefore ended listing ``l4-checks`` as failed, in
6,098 s (101 min 38 s) on the pinned layout threads of each level.

Release 1.5 adds a derivative of the block with four propagation lanes at
900 ps, for a chip that must rerun the window in fewer cycles, and keeps
the two-lane block as released. At four lanes the netlist holds about
110,000 cells, so the derivative is built in two levels: the lane is laid
out once as ``propagation_lane`` and placed four times under the top
``malaita_rc_l4`` (Malaita-RC specification, section 15).

2  RTL and the two-lane block
=============================

The lane lost its unused ``LANE_INDEX`` parameter and gained four scan
chain segments (``scan_in[3:0]``, ``scan_out[3:0]``, tied low until
stitching), which the top connects in the lane loop (commit b720280). The
lane count now comes from a configuration package in each design's file
list, ``rtl/config/lanes_2.sv`` by default and ``rtl/config/lanes_4.sv``
for the derivative. ``make revision-equivalence`` proves the two-lane RTL
equal to release 1.4's (b72dfd5) in both directions, and fails with one
cell of the release netlist swapped::

   make revision-equivalence
   Verdict: EQUIVALENT (exit 0)        release 1.4 netlist against rtl/
   Verdict: EQUIVALENT (exit 0)        rtl/ netlist against release 1.4
   make revision-equivalence REVISION_SWAP="_095785_ OR3x1_ASAP7_75t_R"
   Verdict: NOT-EQUIVALENT (exit 1), a difference at output m_axi_araddr[10]

The two-lane synthesized netlist is byte-identical to release 1.4's, so its
layout is too: ``make signoff`` on a clean clone of commit c2cea0a (run 61)
ended on the final DEF of ``eco/base_def.sha256`` and gave SIGNOFF PASS
under both grades, 29 checks passed each, with release 1.4's figures, and
every own check passed.

3  Trial at four lanes
======================

At four lanes the locked testbench passes 11 of its 12 runs, with the data
of all twelve equal to the model's. The workload run counts 72,218 rerun
cycles against the model's estimate of 71,275 and the limit of 80,000. The
small run fails on its counters alone::

   ERROR small run 1: RUN_CYCLES 1093 and STALL_CYCLES 5, expected 1144 and 30
   ERROR small without references: RUN_CYCLES 1002 and STALL_CYCLES 0, expected 1062 and 3

The expected figures are constants of the locked bench, the two-lane
block's own counts, so this run cannot pass at four lanes (design review,
DR-18). The latency testbench gives 15 and 19 cycles at four lanes.

The first synthesis of each level at 900 ps is given in table 1, against
the plan.

.. table:: Table 1. Cells of each level

   ==========================================  ========  ==========  ===========
   Level                                       Plan      Cells       Area (um2)
   ==========================================  ========  ==========  ===========
   propagation_lane, synthesized alone         18,700    17,197      2,602
   propagation_lane, in the whole design       18,700    18,927      2,737
   malaita_rc_l4 top, lanes as black boxes     43,400    41,999      6,124
   all levels, sign-off's count                          109,581
   ==========================================  ========  ==========  ===========

The outlines follow at 62% starting utilization, the lane at 67.824 x
68.040 um (62.0%) and the top at 303.264 x 189.540 um (62.0%, each lane
counted at its full 4,615 um2), against the plan's 4,360 um2 and 294 x 184
um. The top's placed timing at SS was +57.1 ps and the lane's +29.3 ps.
The grant loop was read first: on the placed top it kept +77.5 ps within
one lane and +74.7 ps across lanes.

4  Lane
=======

The lane's pins face their data: record inputs north on M5 at 0.288 um,
the take, return, update, grant, offset and busy pins south on M5 at 0.192
um (296 pins), and configuration, pass, clock, reset, test and scan pins
west on M4. Its signals route on M2 to M5, and its M5 straps are its power
pins. The port budgets of the specification's table 26 are the lane's own
constraints. At the outputs of the grant loop 60 ps could not be met: a
request register's scan flop, the inverter after its QN, the port buffer
and the derate between the register and the clock pin take about 113 ps,
and splits of 100/215 and 100/220 ps missed inside the lane by about 12 ps.
The lane closes with 115 ps at the outputs and 225 ps at the grant inputs,
which leaves the top 533 ps. Its repair runs at a raised effort, given in
the tools' README.

.. table:: Table 2. The lane's sign-off (run 64)

   ========================================  ============================
   Figure                                    Value
   ========================================  ============================
   setup at SS / TT / FF                     +8.8 / +45.4 / +59.4 ps
   hold at FF / SS                           +9.7 / +26.5 ps
   insertion from the clock pin, SS / FF     136.8 / 82.3 ps
   clock skew, clock-pin slew                18.9 ps, 36.8 ps
   IR drop                                   0.17% (limit 1%)
   power on the workload, TT                 5.78 mW
   placed cells, cell area                   21,482, 3,225 um2
   spares                                    9 groups, 198 cells (0.93%)
   scan segments                             946, 945, 945, 945 flops
   overflow after repair, router violations  8 gcells, 0
   ========================================  ============================

5  Top
======

The top's floorplan is drawn for four lanes (figure 1). The record buffers
and the summary store hang from the north edge, and the four lanes stand in
a band from y = 70.944 um, lanes 0 and 2 mirrored so that their west pins
face those of lanes 1 and 3 across channels of 13.4 and 13.8 um. The banks
stand as six pairs along the south edge and a pair in each lower corner,
with the crossbar between them and the offset unit to the east. The
farthest bank stands 146 um from the crossbar's centre. Each lane's clock
pin is driven 169.5 to 178.8 ps after the root at SS, early by the lane's
own insertion. The top's tree is bounded at 40 ps of skew, and the routed
repair runs twice.

.. figure:: placement_units_l4.png

   Figure 1. Placement of the top by unit; the lanes are the four blocks of
   the middle band.

.. table:: Table 3. The top's sign-off (run 65)

   ========================================  ============================
   Figure                                    Value
   ========================================  ============================
   setup at SS / TT / FF, func               +38.3 / +169.3 / +226.0 ps
   setup at SS, shift                        +153.7 ps
   hold at FF / SS                           +4.9 / +11.3 ps
   top registers' insertion, skew (SS)       293.8 ps mean, 29.1 ps
   IR drop                                   0.68% (limit 2%)
   power on the workload, TT                 145.4 mW
   placed cells, cell area                   67,658, 9,393 um2
   spares                                    84 groups, 1,344 cells (2.0%)
   scan                                      16 chains of 1,572 to 1,573
   overflow after repair, router violations  13 gcells, 0
   ========================================  ============================

6  Both levels flat
===================

The derivative's own checks time both levels together, each lane linked
to its netlist with its SPEF under its path (run 66, ``make l4-checks``).
Their results are given in table 4.

.. table:: Table 4. Own checks over both levels

   ===============================  ==========================================  ======
   Check                            Figure                                      Result
   ===============================  ==========================================  ======
   flat timing, SS                  setup +26.8 ps (inside a lane), hold        FAIL
                                    +13.2 ps; grant loop +55.5 ps at least,
                                    over the plan's split at all 20 grants
   flat timing, FF                  setup +230.4 ps, hold +5.3 ps               PASS
   agreement with the top, SS / FF  34 and 13 of 298 port slacks outside        FAIL
                                    -5 to +25 ps
   insertion, skew, SS              331.8 ps latest, 52.5 ps                    PASS
   insertion, skew, FF              210.0 ps latest, 42.1 ps                    PASS
   clock-path slew, SS / FF         62.6 / 56.3 ps                              PASS
   SLVT share                       14.8% of 153,586 cells                      PASS
   hold-delay cells                 top 1,389, lane 1,300 a copy, none on a     PASS
                                    loop
   scan flush                       16 chains, 25,167 scan flops                PASS
   spares                           reach 17.8 and 15.5 um; top share 2.0%      FAIL
   bank loops, SS                   worst bank 6 at +66.9 ps                    PASS
   ===============================  ==========================================  ======

Every grant input meets its path with at least +55.5 ps at SS, but each
splits the period other than the plan: 80 to 94 ps inside the lane at the
outputs against 60 ps, 450 to 517 ps at the top, and 210 to 244 ps inside
the lane at the grant inputs against 220 ps. The excerpt is in
``runs/l4_paths.txt``. The top's own timing by the lane's Liberty reads up
to 49 ps pessimistic on hold at the lane's inputs and 5 to 8 ps optimistic
at ``ofs_afull`` setup and at ``take_half`` and ``upd_bank`` hold, where
flat timing is positive. The spare check reads "about 1%" as 0.5% to 2%,
and the top's 2.03% fails it.

Each of these checks was seen to fail once on a bad input, as table 5
lists. The clock and loop demonstrations ran on the two-lane layout, which
the flat scripts also read, and the scan demonstrations on a netlist of
the top written after its tree stage.

.. table:: Table 5. Checks seen to fail

   ==========================  ==============================================================
   Check                       Bad input and result
   ==========================  ==============================================================
   flat timing                 the lane's SPEF cut after 2,999 nets: FAIL, 76,846 drivers
                               with loads but no parasitics
   clock report                insertion limit set to 250 ps: FAIL
   clock slew                  slew limit set to 40 ps: FAIL
   SLVT share                  limit set to 10%, and a top DEF cut short: FAIL
   hold-delay cells            an HB1xp67 cell put into bank 0's write_data[0] loop: FAIL,
                               1 hold cell on the accumulate loops
   scan flush                  two scan_out bits of g_lane[1] crossed: FAIL, chain 4 ends on
                               scan_out[5]; chain 3's length set to 1,575: FAIL, 794 of 1,648
                               bits wrong
   spares                      reach limit set to 5 um: FAIL at both levels
   floorplan check             lane 2 placed in R0: FAIL lane_places
   ==========================  ==============================================================


7  Beside the two-lane block
============================

The derivative and the two-lane block at 900 ps are compared in table 6.

.. table:: Table 6. The two configurations at 900 ps

   ===================================  ====================  ====================
   Figure                               Two-lane block        Derivative
   ===================================  ====================  ====================
   synthesized cells, each level        71,428                17,197 and 41,999
   die area                             34,138 um2            57,481 um2
   rerun cycles on the workload         99,859                72,218
   power on the workload, TT            122.6 mW              145.4 mW
   energy per reference window          11.0 uJ               9.45 uJ
   insertion, latest at SS              271.4 ps              331.8 ps
   skew at SS                           50.4 ps               52.5 ps
   setup at SS, hold at FF              +156.1, +5.7 ps       +38.3, +4.9 ps
   ===================================  ====================  ====================

The derivative reruns the window in 28% fewer cycles and uses 14% less
energy per window than the two-lane block, in 68% more area.

8  Open items
=============

- The small run's counters keep bench, gate simulation, coverage and
  mutants open at both levels, and the top's levels check follows the
  lane's OPEN run. Coverage and mutants have no figure at four lanes.
- The grant loop's split at the lane's outputs (80 to 94 ps against 60 ps)
  and the views' disagreement with flat timing fail ``make l4-flat-timing``.
- The top's spares are 2.0% of its cells.
- Global routing overflow: 13 gcells at the top and 8 in the lane after
  repair. The top's tightest gcells (123% at (86.6, 141.4) um, mostly M2)
  lie in the 1.56 um strip between the lanes' north edge (y = 138.984 um)
  and the summary store and record buffers (y = 140.544 um), through which
  the record wires reach lanes 0 and 1. The band stands 1.58 um above the corner
  bank stacks (their top at y = 69.36 um) as well, so opening the strip
  needs lower corner stacks or a taller die; neither was tried in this
  release. The lane's
  tightest gcells (89%) lie at the middle of its south edge, where 296 pins
  at 0.192 um meet.
- The lane's setup slack is +8.8 ps, and its utilization 75%.
- The scan chains are not reordered by clock leaf at the top, because the
  reorder does not trace through a lane, so the top's scan hops carry more
  hold-delay cells than the two-lane block's.
- The merged GDS keeps the lane GDS's copies of standard cells under
  renamed cells ($1); DRC and LVS pass on it.
