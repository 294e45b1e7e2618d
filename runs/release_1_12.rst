.. ============================================================================
.. release_1_12.rst : the derivative top's clock back within its limits
.. ============================================================================

==============================================
Run record: release 1.12
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit e1878fe with an empty
build folder and the lock beside it (run 122), from 04:18. It laid out the
two-lane block at 800 ps and signed it off under both grades with its own
checks, then built the lane to its views and signed it off, built the
derivative's top to GDS and signed it off, ran the derivative's own checks,
and judged every own check against signoff/pending. The sign-off lines::

   SIGNOFF PASS malaita_rc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS propagation_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc_l4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` passed under all four configurations, and
``levels`` under ``malaita_rc_l4``. The run went to its last line at
07:14, after 2 h 56 min. All 32 own checks ended, and the judge printed::

   sign-off malaita_rc_1250 PASS, malaita_rc PASS, propagation_lane PASS, malaita_rc_l4 PASS;
   own checks OPEN with l4-bank-reach.bank_reach_aim, l4-clock-report.clock_aim,
   l4-flat-timing.grant_split, l4-hold-cells.hold_cells_aim, l4-route-overflow.lane_overflow_aim,
   l4-route-overflow.top_overflow_aim, l4-spares.spare_share_aim, route-overflow.overflow_aim
   listed in signoff/pending; 33 items passed; nothing unlisted failed

The final DEF, netlist and GDS (SHA-256, first eight digits) of the
two-lane block are release 1.11's, c517a2d0, f9063238 and 4421d080, and
so are the lane's, 7ad4b831, db677d9a and b17ed0a8. The top's are new,
DEF 3419cd45, netlist ac2cc2b2 and GDS 261cbea6, byte for byte those of
run 121 and of the CI run below.

``make -j3 handoff`` then ran on the same build and wrote every hand-off
view of the two-lane block and the derivative in 5 min 33 s. Its LEF,
SDC and timing-model checks passed (``lef_check`` twice, ``sdc_check``
four times, ``handoff_model`` at SS and FF). ``.ci/run`` ran whole on a fresh clone of commit e1878fe with
an empty home folder and a cleared environment, beside the release run:
21 passed, 0 failed, in 38 min 24 s, its three final DEFs byte for byte
the release run's. It misses the aim of 30 minutes on this shared
machine.

Release 1.12 changes the derivative top's routed repair rounds so that
they balance the top's clock pins on the extracted wires (section 2), and
runs the derivative's flat sessions side by side (section 3). The RTL, the
testbench and the test cases are release 1.11's. The two-lane block and
the lane are not laid out again.

2  Clock of the derivative top
==============================

2.1  Cause
----------

Release 1.11's top spread its clock over both levels from 302.9 to 373.6
ps at SS, 70.8 ps against the limit of 60 ps. Each stage of that layout
was timed again at SS on its own database and SPEF. At the route stage
the top's pins spanned 302.8 to 364.3 ps. The two repair rounds then made
the late side 9 ps later.

* The first round raised ``clkbuf_leaf_9_clk`` from BUFx12f to BUFx16f,
  because its routed net read 62.6 ps of slew against the round's target
  of 62 ps. A resized cell's nets lose their wires and are routed again,
  and the net above it, ``clknet_4_0__f_clk`` (11 loads over 120 um), came
  out with 72.1 ps of slew. The leaf buffer's output moved from 283.8 to
  290.2 ps, and every gated branch below it with it.
* The second round raised that net's driver for its 72.1 ps, which left
  it at 67.4 ps, the figure that release 1.11 gave as its clock-path slew.
* The branches below ``clkbuf_leaf_9_clk`` and ``clkbuf_leaf_21_clk`` are
  gated: a bank's or a crossbar port's clock gate, then three or four
  leaf buffers. Bank 8's read registers hang on a BUFx4 that drives 19 of
  them and took 48 ps after its gate, where the gate's BUFx8 leaves took
  39 ps. They were the latest pins, at 373.6 ps.

The early side is the lane feed register ``pass_take``. The tree stage
hung it directly on ``clknet_6_10__f_clk``, an upper net, where the
placement estimate read 312.9 ps and the routed wires 302.8 ps. The next
pins are record buffer 0's clock at 310.9 ps, three banks' read clocks from
312.3 ps and the sequencer's registers from 313.3 ps.

2.2  Trials
-----------

Each trial repaired release 1.11's routed top (run 120), from its route
stage's database and SPEF or from its first round's, with the rounds of
``flow/l4/eco.tcl``. The trial with the balance in round 1 only ran that
round with an earlier form of the step, which raised one cell at a time,
and stopped in its last report after the round's database and SPEF were
written, so it has no flow timing. A
balance step delays a flop that comes before a window at SS by a BUFx2
ahead of its clock pin, while its launches keep 30 ps of setup, and raises
the leaf buffer or gate of the latest pin a size while that brings it
earlier. Skew is that of the top's own pins at SS after the last round,
from its extracted wires.

.. table:: Table 1. Repair rounds on release 1.11's routed top

   =========================================  ===========  ==========  =================
   Rounds                                     Top's pins   Skew        Flow timing
                                              at SS (ps)   (ps)        (SS setup, FF hold)
   =========================================  ===========  ==========  =================
   release 1.11, slew target 62 ps            302.8-373.6  70.8        +36.6, +3.0 ps
   balance in round 1 only, target 62 ps      310.8-367.2  56.4        --
   balance in round 2, target 62 ps           310.8-368.6  57.8        +36.6, +3.0 ps
   balance in both rounds, target 64 ps       310.8-360.7  49.9        +37.5, +6.1 ps
   =========================================  ===========  ==========  =================

With the 62 ps target, the balance step raised the leaves of the crossbar's
port 9 after the slew raise, but their estimated arrivals read up to 3.6 ps
early once the round's nets were routed again, and the plateau of gated
branches at 365 ps below the rerouted net could not be raised earlier. At
64 ps no buffer is raised for slew: the highest routed slew on a net whose
driver can still grow is 63.0 ps, and flat timing reads the flow's clock
slew within 0.1 ps. The first round then delays ``pass_take`` from 302.8
to 325.8 ps (setup from it +59.0 to +39.1 ps) and raises bank 8's read leaf
from BUFx4 to BUFx8 (364.3 to 360.7 ps), and the second round finds
nothing to do.

2.3  Layout
-----------

The top was laid out again with the new rounds (run 121). The tree stage
and the route stage are release 1.11's byte for byte, and the rounds did
as in the last trial. The own checks of the top ran on it, and sign-off
under ``malaita_rc_l4`` with ``--record`` gave SIGNOFF PASS and wrote its
figures to ``runs/signoff.csv``.

.. table:: Table 2. The derivative's figures before and after

   =========================================  ==================  ==================
   Figure                                     Release 1.11        Release 1.12
   =========================================  ==================  ==================
   Insertion and skew over both levels, SS    373.6, 70.8 ps      360.7, 49.8 ps
   Insertion and skew over both levels, FF    236.0, 51.5 ps      226.8, 40.5 ps
   Clock-path slew over both levels, SS / FF  67.4 / 59.7 ps      66.7 / 58.4 ps
   Top setup at SS by the lane's views        +46.4 ps            +39.4 ps
   Top hold at FF, sign-off                   +2.4 ps             +2.7 ps
   Both levels flat, setup at SS / hold FF    +26.8 / +2.9 ps     +26.8 / +6.1 ps
   Grant loop: largest share in a lane, at    258.3, 523.5 ps;    258.3, 523.5 ps;
   the top; least slack flat                  +55.9 ps            +55.9 ps
   Hold-delay cells, top / over both levels   1,615 / 6,815       1,558 / 6,758
   Top's spare cells                          1,056, 1.54%        1,056, 1.55%
   Power at TT on the workload, derivative    145.8 mW            145.8 mW
   =========================================  ==================  ==================

The top's worst setup path is now the delayed ``pass_take`` into lane 3,
at +39.4 ps. The lanes' clock pins did not move, and each lane's
registers span 20.7 ps as before, inside the top's window (321.7 to 358.6
ps at SS). The insertion aim of 340 ps stays open; skew is within its
aim of 54 ps.

3  Own checks side by side
==========================

``l4-clock-report`` and ``l4-clock-slew`` now run their four sessions at
once, and ``l4-flat-timing`` its two corners' chains of model, flat and
agreement sessions, each with three threads. ``l4-clock-report`` took
3 min 31 s on the new top, where its four loads of 3 to 5 minutes ran one
after another before. The first form of the step wrote a part's status
after the part, which the recipe shell's ``-e`` skipped when the part
failed. On the new top ``l4-flat-timing`` then printed two of its six
parts and stopped, since the slow corner's grant split fails on its
listed row. A release run started on commit aa84981 with that form was
stopped after 13 minutes, in the two-lane block's tree stage, and run 122
started on the mended step (e1878fe). Two chains of failing and passing
parts under the same shell flags then printed all four parts and ended
with the worst status.

4  Open
=======

The run ended with the own checks open on the rows of signoff/pending
alone. ``l4-clock-report.clock_report`` left the list with this release.
The other rows keep their causes, with the top's figures from run 121:
the clock's insertion of 360.7 ps over both levels against the aim of 340
ps (skew 49.8 ps is within its aim), the grant split at 258.3 ps inside a
lane, the top's 6,758 hold-delay cells over both levels, the farthest bank
at 153.8 um, the top's spares at 1.55% of its cells, the top's 12
overflowed gcells, the lane's 8, the two-lane block's 9 and the top's
early tap rule. The release commit's rows named the layout of the new top
run 120; they name it run 121 from the records on, since the trials took
number 120.

The window of the balance step holds fixed times at SS for this layout,
and the step judges a raise by arrivals in which the resized cell's own
nets are estimated; in the round-2 trial they read 3.6 ps early once
routed again. The testbench, the RTL and the test cases did not change,
and no other work was done in this release.

