.. ============================================================================
.. release_1_3.rst : spare cells, a change by metal and the release 1.3 run
.. ============================================================================

==============================================
Run record: release 1.3
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit ab9fb10 with an empty build
folder. It synthesized the base RTL, ran every layout stage of the base to
GDS at 800 ps, checked that the base's final DEF hashes to the value
recorded at the base's sign-off, applied the change by metal to that
database, ran the sign-off command under ``malaita_rc_1250`` and then under
``malaita_rc`` on the patched layout, and then the project's own checks, in
2,465 s (41 min 5 s) on 8 layout threads. Both sign-off runs gave SIGNOFF PASS with
30 checks passed, frozen, lock and record among them. Antenna,
rebuilt, levels and faults were not applicable. Every own check passed at
800 ps. The base DEF rebuilt in the release run hashed to the recorded
value, and the patched layout's figures equal those of runs 47 and 48,
which wrote runs/signoff.csv. ``make eco-handoff`` (40 s) then built the ten
hand-off views of the patched layout (``make handoff`` from commit 9297494 on), and ``make records-hold`` counted the
same 2,116 hold-delay cells. CI (``.ci/run``) on a clean clone of commit
42e4fe8, which differs from the release commit only in CI's package list,
passed 11 of 11 steps in 20 min 35 s while the release run was in progress;
it too rebuilt the base with the recorded hash before the change by metal.

The release run's sign-off lines and the frozen check's items::

   SIGNOFF PASS malaita_rc_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed
           base_layers 0 changes, clock_tree 0 changes, ports 0 changes,
           pins 0 changes, pin_order 0 changes, outline 0 changes

The release does what next happens to a taped-out block: a change of
function requested after the base layers are made, done on metal alone
(Malaita-RC specification, section 14). Release 1.2 had no spare cells, so
the block was first laid out again with them and with its function
unchanged, the base, and signed off. The change, OPTIONS.GOP_MAX, was then
made on the base's final database by reconnecting spares and routing the
touched nets again.

2  Base
=======

The base is commit c31adf2. Its RTL differs from release 1.2 in ID[15:0]
alone, which now comes from a pair of tie cells per bit, and the project's
equivalence run, with release 1.2's RTL (commit c1be99d) as the reference,
proved the base's routed netlist equal to it, so the function is
unchanged. Its testbench is release 1.2's, byte for
byte. Its layout adds 70 spare groups after global placement (section 3)
and carries the fixes of R1 and R2 and two found on the way (section 4).
Whole ``--record`` runs of the sign-off command on that layout, runs 44 and
45 of the run table, gave SIGNOFF PASS under both configurations (28 checks
passed each, record not applicable as they wrote runs/signoff.csv), and
every own check passed at 800 ps. The base's final DEF hashes to::

   ac0ef6dc6c180460c29c7c185bbd7dcfb099a94dcf005bd58a45ebb210e95357

which ``eco/base_def.sha256`` held at commit ab9fb10 and ``make eco``
compared before it patched anything. The comparison was seen to fail on
the base DEF with one line added at its end::

   base DEF build/malaita_rc/final.def hashes to fdddd82926c3055a..., signed-off base is ac0ef6dc6c180460...

3  Spare cells
==============

The first grid of 26 um gave 44 groups (0.79% of the cells); at 23 um, with
the unit groups no nearer than 5 um, it gave 64 groups. The own check of
the spares' reach then read 25.3 um at a crossbar clock gate in the strip
above banks 6 to 9, which holds no spares by rule, and failed against its
limit of 20 um. Groups along both long edges and at both ends of the strip
brought it to 19.4 um, and the check passes. The spares cost what table 1
gives.

.. table:: Table 1. Spare cells on the base

   ==============================  ==================================================
   Figure                          Base
   ==============================  ==================================================
   groups, cells                   70 groups of 16, 1,120 cells, 1.2% of 92,273
   cell area                       136.9 um2, 1.0% of 13,232 um2
   utilization                     +0.5 points at placement (67.1% to 67.6%); the
                                   starting utilization stays 62.3%
   clock sinks                     140 flops, 132 on clk and 8 on hclk
   power at TT, 800 ps             130.2 mW against release 1.2's 129.6 mW
                                   (clock +0.5 mW, registers +0.2 mW)
   nearest complete group          19.4 um at most, 16.7 um at the 99th percentile,
                                   7.9 um on average
   ==============================  ==================================================

4  Findings and fixes of the base
=================================

R1, hold-delay cells. On the release 1.2 layout at FF, hold on global routes
read above the extracted figure by the amounts of table 2, endpoint by
endpoint (about 40,000 endpoints under 150 ps of slack in both analyses).

.. table:: Table 2. Hold on global routes minus extracted hold at FF, ps

   ======================  =========  ======  ======  ======  ======
   Class                   Endpoints  Mean    p95     p99     Max
   ======================  =========  ======  ======  ======  ======
   scan hop (SI)           16,496     -0.2    1.2     3.3     10.8
   register to register    20,409     -0.7    3.2     5.5     12.1
   macro inputs            3,078      -1.2    6.5     8.3     15.4
   output ports            142        3.0     9.8     10.3    11.0
   ======================  =========  ======  ======  ======  ======

Global routes now keep 4, 6 and 9 ps at scan inputs, flop pins and macro
inputs. The 48 slew misses that had led to 18 ps came from two 5 fF macro
pins behind one delay cell, which the design repair then sized into a
buffer and so took back most of its delay; every macro input now gets its
own chain. The routed ECO puts its cells on free sites beside the pins that
they drive before legalization (on the base: 1 cell, 0.31 um from its pin).
Hold-delay cells came to 2,116 (23 at gate inputs, 590 at scan inputs, 331
at D pins, 11 at other register pins, 1,161 at macro pins), against 3,730 in
release 1.2 and 1,922 in release 1.1. The aim of 1,922 or fewer is not met
and stays open: the remaining excess is at the macro pins, whose 50 ps hold
the skew window bounds.

SP-02. The flow's setup repair also padded hold, with 86 buffers on the nets
it saw, and two landed on bank 3's accumulate loop (64.6 ps). They are now
taken out after every setup repair, and hold is repaired at the endpoints
as before. No delay cell lies on a loop.

SP-01. With the spares on the tree, the macro clock gates' feeds delayed a
crossbar port's gated registers from 275.4 to 306.7 ps at SS, and the routed
skew with the macros read 69.8 ps (limit 60) and clock-path slew 79.0 ps
(limit 75). A skew guard of 36 ps brought the macros later, added about
2,900 hold cells at the tree stage and stopped global routing at 23
overflowed gcells; feeds held to 65 ps of slew, and a strict bound on the
registers' delay, each left half the macros 60 to 100 ps late at the tree
stage. Each choice of feed now counts the latest register below it in the
skew window, and every gate is chosen a second time with the others in
place: routed skew 53.1 ps, clock-path slew 72.3 ps at SS.

R2. In shift mode the scan data ports now take the tester's budget of 0 to
1,250 ps, like ``scan_en``. R3. Global routing of the base left 7
overflowed gcells after the first route and 3 after its repair (release
1.2: 12 and 9); zero stays open.

5  The change by metal
======================

The RTL change (``eco/gop_max.patch`` at commit ab9fb10) adds GOP_MAX to the three copies of
the run configuration and its read-back, registers the compare of the
distance from the last anchor with nmax a cycle ahead, and sets revision 2.
Model and cases came first: four new cases (gop1, gop2, gop3,
gop2_uncoded) and two new testbench runs. On the base RTL the runs fail,
and on the new RTL they pass::

   base RTL:  case gop1 descriptor 0: expected 0000000000006041, seen 0000000000406003
   base RTL:  case gop2 descriptor 0: expected 0000000000206042, seen 0000000000406043
   base RTL:  after reset ID: register 044 expected 4d520002, seen 4d520001
   new RTL:   BENCH PASS on all 12 runs, FIGURE rerun_cycles 99859

The patch (``eco/gop_max.py`` at commit ab9fb10) is written in the spare kinds on the base's
routed netlist. ``eco/plan.py`` simulates that netlist over 4,096 random
patterns, with blocks that hold an OPTIONS read and write, finds the base
nets that the patch takes by their values (the write index other than
OPTIONS, the fabric reset after its buffers, address bits 6:5, distance
bits 1 and 2) and checks the select and reset nets taken from a sibling
register's next-state gate, 14 checks in all. It finds the AND pair of
pins that compares the distance with 4, on one AO21, and gives both pins
the registered compare. It then takes for each gate and flop the nearest
free spare of its kind and clock, refined over 12 passes, and writes the
edits. ``eco/apply.tcl`` makes them on the base's database and routes the
touched nets again.

The first patch compared the distance with nmax in the decision's own
cycle. Its spares stood up to 20 um from the sequencer's subtractor, whose
full adder then drove them at 232 ps, and setup at SS missed by 123.5 ps
into ``launch_anchor``. The RTL now registers the compare a cycle ahead,
which the decision state allows (specification, section 14.4), and the
patch takes a spare flop for it. The first whole sign-off of that layout
then failed its electrical check: the full adders and the write valid's
register drove the new wires at up to 275 ps of slew, and five ports fed
spare gates ahead of their input buffers. Three spare buffers now stand
beside those sources, and ports are taken after their buffers.

.. table:: Table 3. The change by metal

   ===================================  ==========================================
   Figure                               Patched layout
   ===================================  ==========================================
   spares used                          37 combinational and 7 flops in 13 groups
   cells added, removed, resized and    0, 0, 0, 0 (sign-off's frozen check)
   moved
   nets routed again                    83 by the stage, 87 by sign-off's count;
                                        0 router violations
   worst patched path at SS, 800 ps     +129.3 ps, the compare's data input
   worst patched path at FF             +15.9 ps
   slack change at SS and FF            setup +47.7 to +47.6 ps, hold +5.8 to
                                        +5.9 ps (sign-off, 800 ps)
   added wire length                    +1,588 um (587,038 to 588,625 um),
                                        +662 vias
   overflow of the reroute              none (incremental global route, 83 nets)
   complete groups left                 57 of 70, nearest within 56.8 um
   ===================================  ==========================================

6  Release 1.2, the base and the patched layout
===============================================

Table 4 puts the three layouts side by side. Sign-off figures come from the
sign-off command (1.2: run 35; base: runs 44 and 45; patched: runs 47 and
48, equal to the release run 49), the others from the project's own checks
or the flow. Slacks are in ps.

.. table:: Table 4. Release 1.2, the base and the patched layout

   ============================================== ======================== ======================== ============================
   Figure                                         Release 1.2              Base                     Patched
   ============================================== ======================== ======================== ============================
   spare cells, area                              none                     1,120, 136.9 um2         1,120 (44 used), 136.9 um2
   placed cells, cell area                        87,471, 13,027 um2       87,328, 13,088 um2       87,328, 13,088 um2
   utilization (sign-off)                         68.7%                    68.9%                    68.9%
   frozen: added, removed, resized, moved; nets   n/a                      n/a                      0, 0, 0, 0; 87
   rerouted
   setup func SS / TT / FF, 800 ps                +45.5 / +140.5 / +188.5  +47.7 / +145.9 / +192.4  +47.6 / +145.9 / +192.3
   setup shift SS, 800 ps                         +85.5                    +104.4                   +104.5
   hold func FF / SS, 800 ps                      +5.1 / +33.1             +5.8 / +18.9             +5.9 / +18.8
   hold shift FF, 800 ps                          +5.1                     +5.8                     +5.9
   setup func SS / TT / FF, 900 ps                +145.5 / +240.5 / +288.5 +147.7 / +245.9 / +292.4 +147.6 / +245.9 / +292.3
   setup shift SS, 900 ps                         +185.5                   +204.4                   +204.5
   hold func FF / SS, 900 ps                      +5.1 / +33.1             +5.8 / +18.9             +5.9 / +18.8
   hold shift FF, 900 ps                          +5.1                     +5.8                     +5.9
   power, 800 ps (mW)                             129.6                    130.2                    130.2
     macros / clock / registers / logic / leakage 90.7 / 8.6 / 18.9 / 11.4 90.7 / 9.1 / 19.0 / 11.3 90.7 / 9.1 / 19.0 / 11.3 /
                                                  / 2.6                    / 2.6                    2.6
   power, 900 ps (mW)                             122.2                    122.7                    122.7
     macros / clock / registers / logic / leakage 87.2 / 7.7 / 17.0 / 10.3 87.2 / 8.2 / 17.1 / 10.2 87.2 / 8.2 / 17.1 / 10.2 /
                                                  / 2.6                    / 2.6                    2.6
   IR drop VDD / VSS, 800 ps                      0.70% / 0.60%            0.70% / 0.60%            0.70% / 0.60%
   IR drop VDD / VSS, 900 ps                      0.67% / 0.57%            0.67% / 0.57%            0.67% / 0.57%
   hold-delay cells                               3,730                    2,116                    2,116
   clock insertion / skew at SS                   288.5 / 56.7 ps          292.8 / 53.1 ps          292.8 / 53.1 ps
   clock insertion / skew at FF                   175.6 / 34.9 ps          177.2 / 34.8 ps          177.2 / 34.8 ps
   clock-path slew SS / FF                        71.4 / 54.1 ps           72.3 / 52.5 ps           72.3 / 52.5 ps
   overflow, first route / repaired               12 / 9                   7 / 3                    7 / 3 (87 nets rerouted)
   worst loop bank at SS                          bank 2, +83.4 ps         bank 5, +59.4 ps         bank 5, +59.4 ps
   wire length                                    579,615 um               587,038 um               588,625 um
   rerun cycles x lanes                           99,859 x 2               99,859 x 2               99,859 x 2
   latency B / P                                  15 / 19                  15 / 19                  15 / 19
   CI                                             11 min 36 s, 8 steps     not run (base commit)    20 min 35 s, 11 steps
   ============================================== ======================== ======================== ============================

7  Not run or open
==================

- Zero global-route overflow stays open (3 gcells after the repair).
- Hold-delay cells stay above release 1.1's count (2,116 against 1,922).
- The clock checks pass with little room on the base and the patched layout
  (skew 53.1 ps of 60, clock-path slew 72.3 ps of 75).
- Figures through the SRAM macros rest on typical-only views and are
  estimates, as are power and IR drop.
- The patch's base nets are found by random simulation, which cannot prove
  a match. Sign-off's equivalence and RTL checks, and the project's own
  equivalence run, prove the patched netlist against the new RTL.
- Equivalence of the patched netlist in the project's own run needs the
  spare flops renamed after the registers that they hold, in a copy; the
  layout keeps the spares' names.
