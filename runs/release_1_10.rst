.. ============================================================================
.. release_1_10.rst : the derivative top's new floorplan, on the corrected views
.. ============================================================================

==============================================
Run record: release 1.10
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit c5fa206 with an empty build
folder and the lock beside it (run 113). It laid out the two-lane block at
800 ps and signed it off under both grades with its own checks, then built
the lane to its views and signed it off, built the derivative's top on its
new floorplan to GDS and signed it off, ran the derivative's own checks,
and judged every own check against signoff/pending. The sign-off lines and
the run's last line::

   SIGNOFF PASS malaita_rc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS propagation_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc_l4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sign-off malaita_rc_1250 PASS, malaita_rc PASS, propagation_lane PASS, malaita_rc_l4 PASS; own checks
     OPEN with l4-bank-reach.bank_reach_aim, l4-clock-report.clock_aim, l4-flat-timing.grant_split,
     l4-hold-cells.hold_cells, l4-hold-cells.hold_cells_aim, l4-route-overflow.lane_overflow_aim,
     l4-route-overflow.top_overflow_aim, l4-spares.spare_share_aim, route-overflow.overflow_aim listed in
     signoff/pending; 28 items passed; nothing unlisted failed

The run took 156 min 28 s and ended with status 0. ``lock`` and ``record``
passed under all four configurations. The two-lane block's and the lane's
final DEF, netlist and GDS are byte for byte release 1.9's: the two-lane
block's e3755ef7, 0371b1a6 and f1f79f1f, and the lane's 7ad4b831,
db677d9a and b17ed0a8 (SHA-256, first eight digits). The top's are new:
DEF b9f9b20a, netlist 07ad9a7a and GDS f854e48c, the DEF byte for byte run 112's. All 28 own checks printed their 47 completion lines.
The nine items of signoff/pending failed, each on its row, with the
figures of run 112, and every other item passed, among them the views'
agreement with flat timing (+0.0 to +21.1 ps at SS, +0.0 to +7.0 ps at
FF, against 0 to 25 ps allowed) and the floorplan check's three new rules.

``.ci/run`` ran whole on a fresh clone of commit c5fa206 with an empty home
folder and a cleared environment, beside the release run: 10 passed, 0
failed, in 24 min 59 s, the top's final DEF of its clean build byte for
byte run 112's (b9f9b20a).

Release 1.10 draws the derivative top's north band again (section 2),
judges the floorplan on three inputs before detailed routing (section 3),
and lays the top out on the lane's corrected views, which becomes the
released top (section 4). No function, RTL, ``LANES``, outline, grade,
limit or testbench changed, and the two-lane block and the lane did not
change.

2  Floorplan
============

Release 1.9 found the runaway's trigger in the floorplan (run record
"Release 1.9", section 2). The three 64x256 macros stood at full height in
the top's 48.4 um north band, SB at x = 56.1 um, RB0 at 103.4 um and RB1 at
166.6 um, and cut it into four pockets joined only over macros that carry
no rows, and through a 1.56 um strip closed to placement. Release 1.7's
sequencer spread from x = 25 to 226 um over all four. On the netlist
synthesized on the corrected views the register port and the sequencer
moved east of RB0, 73 of their nets crossed it on detours of five times
their half-perimeter, and the repair ran away.

The height gives no room. The bank rows take 33.6 um of the core's 185.22
um, the lanes 68.04 um and the macros 46.8 um, which leaves 36.78 um for
the crossbar's region and the strip. The width does: the three macros take
99.75 um of the band's 298.9 um. Four arrangements were laid out on the
corrected netlist, each with the macros' pins toward rows:

- A (run 100): SB facing west into the main region at its east end, RB0
  back to back with it, RB1 flush east across a 30 um record channel, the
  AXI pins over the group. The reader stood in the channel, and SB's 256
  write-data nets from it ran round SB and RB0 over the lanes: 19 nets
  over a limit on the first global route, all crossing a macro or a lane,
  and 17 congested gcells after the repair.
- B (run 101): SB flush west facing east into the main region, RB0 and RB1
  at the east end around the record channel, the AXI pins at the die's
  centre over the main region. The first global route read -38.3 ps, and
  the repair put in 7,343 buffers, 21% over release 1.7's 6,087.
- C (run 102): as B, with the AXI pins centred at x = 236.2 um, from over
  the main region's east end to RB1. The reader split between the main
  region and the channel; 18 congested gcells on the first route. For A
  and C the pin plan's rule that the AXI pins stand over the record
  buffers and their channel was widened to all three macros.
- D (run 107): as B, with the AXI pins centred on RB0, the channel and RB1,
  x = 206.5 to 299.2 um, where the read data comes down beside the record
  buffers and the two-lane block's rule that the AXI pins stand over the
  record buffers and their channel holds. It was the best of the four on
  the corrected netlist: +8.4 ps with 8 congested gcells on the first
  global route, no net over a limit, 6,208 repair buffers and 8 congested
  gcells after the repair.

D is the released floorplan. Its places, its height and track budget and
the floorplan check's new rules are given in the Malaita-RC
specification, section 15.4, and the track budget is printed by ``make
l4-region-budget``. The 766 nets between the main region and the record
channel outnumber the 652 M6 tracks over RB0, and pass partly over the
lanes below it. The outline, the bank and lane places, the halos, the pair
channels, the pin sides and the side pins are those of release 1.7, and
the AXI pins keep their order and pitch.

3  Judged before detailed routing
=================================

Each arrangement was laid out to the repaired global routes on the
netlist synthesized on the corrected views, and B, C and D also on release
1.7's netlist and on one synthesized on the corrected views at 890 ps
(42,268 cells against 42,105, a change of the same size as the one that
ran release 1.9's top away). Table 2 gives the figures, the tree stage's
setup at SS over all paths, through the grant loops, into the lanes'
``pass_*`` pins and from the bank macros into their accumulate registers,
and the same for release 1.7's floorplan on the corrected netlist (run
103). Runs 100 to 109 ran at 4 threads and runs 110 and 112 at the flow's
6; run 110 repeats run 107 to its global route, and run 112 is the
released top, laid out again from the tree stage (section 4). Units are the means of their
registers in um, and the sequencer's span is its 5th to 95th percentile in
x.

.. table:: Table 2. Floorplans before detailed routing

   ===  =============  ================  =========  ===============  ============  =======  =========  =======
   Run  Floorplan,     Register port /   Sequencer  Tree stage:      First route:  Repair   After      Routed:
        input          sequencer         span       all / grant /    setup (ps),   buffers  repair:    setup /
                                                    pass / bank      gcells, nets           setup,     hold
                                                    (ps)             over a limit           gcells
                                                                     (crossing)
   ===  =============  ================  =========  ===============  ============  =======  =========  =======
   100  A, corrected   (77.7, 159.6) /   70.2 to    +34.9 / +65.7 /  +23.5, 4, 19  5,314    +39.8, 17  not
                       (108.0, 165.3)    157.6      +41.7 / +510.8   (19)                              routed
   101  B, corrected   (99.1, 152.6) /   43.6 to    +30.3 / +33.7 /  -38.3, 9, 0   7,343    +32.6, 6   +39.3 /
                       (102.3, 156.3)    151.8      +30.3 / +489.3   (0)                               +6.0 ps
   104  B, release     (96.2, 155.7) /   46.4 to    +33.3 / +56.9 /  -30.3, 20, 1  5,620    +19.7, 18  not
        1.7            (99.8, 156.5)     135.7      +33.3 / +480.0   (0)                               routed
   102  C, corrected   (110.5, 155.8) /  44.4 to    +40.1 / +50.2 /  -0.6, 18, 0   5,751    +16.5, 12  +37.2 /
                       (110.2, 160.4)    157.7      +46.2 / +476.1   (0)                               +6.1 ps
   105  C, release     (108.4, 156.5) /  43.9 to    +41.6 / +62.8 /  +8.3, 8, 0    6,814    -2.4, 8    not
        1.7            (111.1, 160.5)    175.0      +41.6 / +507.9   (0)                               routed
   106  C, 890 ps      (109.8, 157.4) /  42.1 to    +34.5 / +62.8 /  +0.4, 4, 0    6,424    +44.4, 51  not
                       (109.7, 160.3)    154.9      +34.5 / +476.3   (0)                               routed
   107  D, corrected   (114.5, 155.7) /  44.7 to    +33.4 / +55.9 /  +8.4, 8, 0    6,208    +20.3, 8   see run
                       (112.1, 160.6)    158.3      +35.1 / +478.3   (0)                               110
   108  D, release     (109.2, 156.5) /  44.4 to    +42.7 / +51.9 /  +9.1, 9, 2    5,586    +19.7, 68  not
        1.7            (111.5, 160.6)    173.4      +42.7 / +491.7   (2)                               routed
   109  D, 890 ps      (110.7, 157.3) /  41.7 to    +28.4 / +33.1 /  -24.4, 16, 0  7,830    -11.2, 13  not
                       (109.9, 160.4)    156.9      +28.4 / +489.6   (0)                               routed
   110  D, corrected,  as run 107        as run     as run 107       as run 107    as run   as run     +34.8 /
        flow                             107                                       107      107        +6.3 ps
   112  D, corrected,  as run 107        as run     +22.0 / +36.4 /  -10.1, 15, 0  --       +20.6, 10  +32.0 /
        lane chains                      107        +22.0 / +490.1   (0)                               +6.0 ps
        beside the
        tree net
   103  release 1.7,   (154.5, 155.7) /  41.9 to    +32.1 / +58.0 /  -48.6, 44,    not run  --         not
        corrected      (159.1, 165.2)    228.2      +40.6 / +486.2   89 (89)                           routed
   ===  =============  ================  =========  ===============  ============  =======  =========  =======

Runs 100 and 107 stand apart on the corrected netlist. Arrangement A's
19 nets over a limit run from the reader in the record channel round SB
and RB0 over the lanes to SB's write port, and its repair leaves 17
congested gcells. B starts its first route 38.3 ps short and its repair
puts in 7,343 buffers, 21% over release 1.7's 6,087. C and D pass on the
corrected netlist; D starts its first route +8.4 ps with 8 congested
gcells, none over a limit, and ends its repair at +20.3 ps with 8. On all
three inputs D holds the register port's mean within 5.4 um and the
sequencer's within 2.2 um, and the sequencer's span from about 42 to 173
um, all inside the main region, where release 1.7's floorplan had it from
42 to 228 um over four pockets. The tree stage's grant loops read +33.1 to
+55.9 ps and the bank read paths +478.3 to +491.7 ps, against +58.0 and
+486.2 ps on release 1.7's floorplan with the same netlist.

D does not meet every aim on the other two inputs, which the table lists.
On release 1.7's netlist two nets over a limit, by 16.5 and 6.8 ps of
slew, cross lanes 2 and 3 on the first route, and the repair leaves 68
congested gcells, 44 of them in the crossbar's region at x = 75 to 175 um
and 15 about the record channel. On the netlist
synthesized at 890 ps the repair puts in 7,830 buffers, 29% over 6,087,
and ends 11.2 ps short. Neither was routed. C's third input left 51
congested gcells, most of them in the crossbar's region too.

4  The derivative top on the corrected views
============================================

4.1  Layout
-----------

Every stage of the top now reads the corrected, guard-banded lane Liberty,
synthesis included, and the writer's own tables serve only as the
correction's input. Release 1.8's early clock of the ``pass_*`` feed
registers, the spare gap round them and the routed ECO's hold repair at
both corners stay, since the feed registers still stand midway between
the lanes' pins. Synthesis on the corrected views gives 42,105 cells,
against release 1.7's 41,999.

The first whole layout (run 110) routed at +34.8 ps and signed off, but
the own checks read 75.1 ps of skew over both levels at SS, against the
limit of 60 ps: lane 3's clock pin came 37 ps after its target. Its clock
chain had found no tree net within the slew limit but a late leaf net,
because lane 2's chain of one buffer stood at lane 2's pin and hung 82 um
of wire on the tree's top net, which also made the registers below that
net up to 27 ps later (325.1 to 352.5 ps at the tree stage's estimate). A
chain of one buffer now starts beside its tree net's driver, and a chain
is charged with the tree net's slew only where it raises it. Run 112 laid
the top out again from the tree stage. Lanes 2 and 3 now come 15 and 21 ps
after the target, the latest register stands at 345.0 ps, and the routed
skew over both levels is 56.7 ps.

4.2  Results
------------

Table 3 compares the released top of release 1.7, as run 99 measured it,
with this release's.

.. table:: Table 3. The released top before and after

   =========================================  =========================  =========================
   Figure                                     Release 1.7's top          Release 1.10's top
                                              (run 99)                   (run 112)
   =========================================  =========================  =========================
   Setup at SS by the lane's views, sign-off  +10.8 ps                   +43.1 ps
   Hold at FF, sign-off                       +4.3 ps                    +5.8 ps
   Both levels flat, setup at SS              +8.1 ps                    +26.8 ps
   Views against flat timing at SS            +0.0 to +12.0 ps           +0.0 to +21.1 ps
   Views against flat timing at FF            +0.0 to +6.9 ps            +0.0 to +7.0 ps
   Both levels flat, hold at FF               +6.1 ps                    +6.1 ps
   Grant loop: largest share inside a lane,   249.8, 566.1 ps; +33.1 ps  267.4, 522.5 ps; +66.9 ps
   at the top; least slack flat
   Hold-delay cells over both levels (top)    6,588 (1,388)              6,689 (1,489)
   Hold-delay cells on an accumulate loop     none                       2, bank 14
   Overflowed gcells after the repair on      16                         10
   global routes
   Top's spare cells                          1,120 in 70 groups, 1.64%  1,072 in 67 groups, 1.58%
   Insertion and skew over both levels at SS  347.1, 56.9 ps             341.7, 56.7 ps
   Clock-path slew at SS                      64.8 ps                    61.1 ps
   Farthest bank from the crossbar's mean     146.0 um                   156.1 um
   Power at TT on the workload                145.4 mW                   145.8 mW
   Static IR drop, top                        0.68%                      0.68%
   Synthesized cells, top                     41,999                     42,105
   Cell area of the top's final layout        9,751 um2                  9,649 um2
   =========================================  =========================  =========================

The worst setup path at SS by the lane's views runs from lane 0's
offset output through the offset unit's adder, as sign-off's report of
run 112 gives it (times in ns)::

   Startpoint: g_lane[0].u_lane (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_offsets.g_path[0].sum_value[28]$_DFF_P_
        0.1744 ^ g_lane[0].u_lane/clk (propagation_lane)
        0.4382 v g_lane[0].u_lane/ofs_intra[2] (propagation_lane)
        0.5832 v _74919_/CON (FAx1_ASAP7_75t_SL)
        ...       (carry chain of eleven MAJx2, AO21x2 and AO22x2)
        1.0942 v u_offsets.g_path[0].sum_value[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
        0.0431   slack (MET)

Against release 1.7's top, the hold-delay cells rose by 101 at the top.
The tree stage's hold repair buffers 23 AXI read-data and response inputs
at their ports, and the routed ECO repairs hold at both corners. Two of
the top's hold cells stand on bank 14's accumulate loop, where the setup
repair on global routes put them on the stem that a write_data register
shares between the loop and the bank's write port, which needs about 50
ps of hold; the loop keeps +93.6 ps at SS. The farthest bank stands 156.1
um from the mean place of the crossbar's cells, against 146.0 um, because
63 of the crossbar's registers (its return line's slot and valid bits and
its debug port) now sit in the north band's main region beside the
sequencer, which pulls the mean 9.7 um west; the banks have not moved.
Both stand in signoff/pending with these causes.

The AXI pins moved 101.232 um east, each, over the record buffers, and no
other pin moved. The integration notes, section 11, give the new span, and
``make handoff`` writes the LEF from the released layout.

5  Checks
=========

The floorplan check gains three rules (Malaita-RC specification, section
15.4): ram_places, sequencer_region and limit_crossings. The route stage
writes the first global route's nets over a limit, with the macros that
their guides cross, to reports/first_route_limits.txt, which the check
reads and which ``make l4-check-floorplan`` now waits for. On the released
layout all three pass::

   ok   ram_places             3 64x256 macros at their planned places, pins toward at least 14.0 um
   ok   sequencer_region       657 of 674 registers of u_sequencer in one region of rows, 17 outside it
                               against at most 5% (2 of 5 regions: 657 in 3, 17 in 0)
   ok   limit_crossings        0 of 0 nets over a limit on the first global route cross a macro

The 17 registers outside the main region capture the crossbar's debug
port, beside which they stand in the crossbar's region.

``make l4-floorplan-fail`` (run 111) lays out the netlist synthesized on
the corrected views on release 1.7's floorplan, with release 1.7's macro
places and pin centre from flow/l4/settings_release_1_7.tcl, to its first
global route, whose repair ran away there, and requires both new rules to
fail::

   FAIL sequencer_region       314 of 674 registers of u_sequencer in one region of rows, 360 outside it
                               against at most 5% (5 of 7 regions: 314 in 5, 176 in 4, 152 in 3, 20 in 0, 12 in 6)
   FAIL limit_crossings        89 of 89 nets over a limit on the first global route cross a macro net
                               m_axi_araddr[17] crosses u_summaries.u_summary_ram.u_macro,g_lane\[0\].u_lane, ...
   l4-floorplan-fail: the floorplan check failed both rules on release 1.7's floorplan, as it must

The same database checked against this release's settings also fails
ram_places, with release 1.7's three places, and the pin order's anchor.

The hold-cell check failed on run 110 with 94 hold cells on no chain. Asked
for the cells of a port's pin, the timer answers with the cells on the
port's net, so a hold cell that an input port drives was taken as driven
by a hold cell and never reached. Such a cell now starts a chain; release
1.7's top had none.

6  Open
=======

Every open item stands in signoff/pending with its figure and cause. The
top's rows have run 112's figures, which run 113 measured again; a new row
holds the two hold cells on bank 14's loop. Besides those:

- The floorplan was judged on three inputs, and only the released netlist
  was routed. On release 1.7's netlist it leaves 68 congested gcells after
  the repair and two nets over a limit across lanes 2 and 3, and on the
  netlist synthesized at 890 ps 7,830 repair buffers and -11.2 ps
  (section 3).
- Between the main region and the record channel 766 nets outnumber the
  652 M6 tracks over record buffer 0 and pass partly over the lanes.
- The rule by which the design repair on global routes spreads from a few
  nets over a limit was not found (run record "Release 1.9", section 2.4).
- Checks judged by their exit status alone print a count of 0, and the
  completion count is of verdict lines, not of distinct items, as in
  release 1.8.
