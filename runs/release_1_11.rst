.. ============================================================================
.. release_1_11.rst : the register port's two faults mended, CI at every level
.. ============================================================================

==============================================
Run record: release 1.11
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit f763703 with an empty
build folder and the lock beside it (run 118), from 22:51. It laid out the two-lane
block at 800 ps from the mended RTL and signed it off under both grades
with its own checks, then built the lane to its views and signed it off,
built the derivative's top from the mended RTL to GDS and signed it off,
ran the derivative's own checks, and judged every own check against
signoff/pending. The sign-off lines::

   SIGNOFF PASS malaita_rc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS propagation_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc_l4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` passed under all four configurations; the
derivative's recorded power is the top's 122.7 mW with the four lanes'
5.8 mW each, as the run gave it (145.815 mW). The lane's final DEF,
netlist and GDS are release 1.10's byte for byte: 7ad4b831, db677d9a and
b17ed0a8 (SHA-256, first eight digits). The two-lane block's are new, DEF
c517a2d0, netlist f9063238 and GDS 4421d080, and so are the top's, DEF
00fc538d, netlist 1de4e761 and GDS cb0c02cb. Both new DEFs are byte for
byte those of runs 115 and 117.

When the release landed, the run was still in the derivative's own
checks, in ``l4-flat-timing``. 22 of the 32 own checks had ended and
printed 28 completion lines. The only failure among them was the listed
row ``route-overflow.overflow_aim`` (9 gcells), and every other item
passed, among them the new gates, the lane's floorplan check and both
derivative proofs. The other ten, ``l4-flat-timing`` to
``l4-route-overflow`` and ``mutant-proofs``, had not ended, so the run's
last line, the judge of signoff/pending over all own checks, was not
reached, and run 118 does not show them. Run 117 ran the first nine on
the same top, byte for byte, and they failed only on their rows of
signoff/pending. ``mutant-proofs`` concerns the lane, which did not
change, and last ran in release 1.10's run 113.

Release 1.11 mends two faults of the register port (section 2), lays out
the two-lane block and the derivative's top again from the mended RTL
(section 3), and makes CI judge every detailed route of the final
database, both modes at both corners, and every level of the derivative
(section 4). The lane's RTL did not change, and its layout is release
1.5's byte for byte.

2  Register port
================

2.1  Faults
-----------

Two tests were added to the testbench and run on release 1.10's RTL
before the mend, with ``make bench`` (5 min 23 s, most of it the
simulator's build).

A DBG_ADDR write in the hclk cycle after another DBG_ADDR write was taken.
The readback of the first write waits in ``dbg_queued`` for one hclk cycle,
or for as long as the previous readback's acknowledge is high, and the
write was taken whenever no request was out. ``test=small`` now writes
DBG_ADDR with positions 1 and 11 back to back, reads DBG_ADDR in the next
cycle and polls DBG_DATA::

   ERROR 5611.62 ns: DBG_ADDR written twice back to back: DBG_ADDR reads 0000000b right after the second write, expected 00000001
   ERROR 5641.62 ns: DBG_ADDR written twice back to back: DBG_DATA: register 040 expected 000001ba, seen 00017462
   ERROR 5649.12 ns: DBG_ADDR written twice back to back: DBG_ADDR after the readback: register 03c expected 00000001, seen 0000000b

A core reset shortly after a run's end gave DONE without ERROR and with
both counters at 0. The sequencer cleared its run results with the core
reset, and the fabric takes them in its check state, about four hclk
cycles after the start acknowledge has fallen, guarded only by the
synchronized ready flag, which shows the reset two hclk edges late.
``test=resets`` now sweeps the core reset over 40 clk cycles after the
run's last stream word, for an error-free run, a run whose every AXI beat
returns SLVERR and an invalid configuration (W = 1, H = 1, N = 4, the
reset swept from 2 cycles before to 39.5 cycles after the START, in half
cycles), and reads IRQ_STATUS, STATUS, RUN_CYCLES and STALL_CYCLES after
each. D marks DONE with the run's own results and ERROR where it applies,
A an abort, and a digit the IRQ_STATUS of a wrong outcome::

   ERROR 79586.62 ns: core reset at DONE offset 11: IRQ_STATUS 00000001, STATUS 00000008, RUN_CYCLES 0, STALL_CYCLES 0; expected ABORTED alone with 1144 and 30 kept, or DONE alone with 1144 and 30
   NOTE core reset at DONE offsets 0..39: AAAAAAAAAAA111111DDDDDDDDDDDDDDDDDDDDDDD
   NOTE core reset at DONE offsets 0..39 with AXI errors: AAAAAAAAAAAA1111D1DDDDDDDDDDDDDDDDDDDDDD

The invalid run failed on 14 of its 84 points, 14.85 to 22.05 ns after the
START's data phase, each with IRQ_STATUS 0x1 and RUN_CYCLES 0. Built the
same way at 800 ps and at four lanes, both tests failed in the same way.

2.2  Mend
---------

The sequencer's cycle count, stall count and error flag have no reset and
hold while rst_n is low, and a START clears them (specification, section
10.4). The fabric then takes the run's own results whatever a core reset
does after the run's end, and either sets ABORTED or reports DONE with
them. The debug data was already without a reset, and the other crossings
from clk to hclk are the three synchronized flags, so no other crossing
had the fault. A DBG_ADDR write is now ignored while a taken readback
waits for its launch as well as while its request is out. The sign-off
configuration's reason for the qualified crossing, that the run results
and debug data stay stable until the fabric has taken them, now holds.

After the mend the same tests pass at two lanes (``make bench`` and the
sign-off's bench at 800 ps) and at four lanes, with no wrong outcome in
any sweep. The error-free sweep reads 11 aborts then 29 DONEs at two lanes,
the AXI-error sweep 12 and 28, and the invalid run RUN_CYCLES 2 and
STALL_CYCLES 0 at every DONE. Coverage is 99.0% of lines and 98.1% of
branches at both lane counts, and the mutants are caught 30 of 30 and 20
of 20 of the control mutants at both.

The proof against release 1.4 applies the mend, as the diff in
``formal/revision/``, to release 1.4's RTL, and then proves the two equal
both ways, so that it still shows that nothing else has changed.

3  Layouts
==========

The two-lane block and the derivative's top take the mend by a new
layout. The mend puts a hold multiplexer in front of 65 registers of the
sequencer, more than the spare groups near it hold, so the flow rebuilds
both from the RTL. The lane is not touched.

.. table:: Table 1. Layouts from the mended RTL

   ===  ==========================  ===========  ============  =========================
   Run  Layout                      First route  After repair  Routed (flow timing)
                                    (gcells)     (gcells)
   ===  ==========================  ===========  ============  =========================
   114  two-lane, release settings  31           20            stopped, over 10 gcells
   115  two-lane, strip from 70 um  11           9             +40.9 ps SS, +6.2 ps FF
   116  two-lane, strip at 35%      --           12            stopped, over 10 gcells
   117  derivative top              12           12            +36.6 ps SS, +3.0 ps FF
   ===  ==========================  ===========  ============  =========================

The two-lane block laid out with release 1.4's settings stopped at the
route stage with 20 congested gcells after the repair on global routes,
three of them at the west edge of the crossbar's strip blockage (x = 73
to 80 um), where the cells pushed out of the blockage gathered. The
blockage now starts at x = 70 um instead of 78 um. Run 115 then has 9
congested gcells after the repair, 8 of them east of the strip, and
detailed routing ends without a violation. A lower density under the old
box (run 116) left 12. Both grades' sign-offs and every own check of the
two-lane block ran on run 115's layout, which ``--record`` wrote to
``runs/signoff.csv``.

The derivative's top was laid out from the mended RTL with its release
settings. Sign-off under ``malaita_rc_l4`` passed every item but
``levels``, which needs the lane's own run in the same build folder, at
+46.4 ps of setup at SS and +2.4 ps of hold at FF, and wrote its figures
with ``--record``. The own checks then found the clock over both levels at
SS 70.8 ps wide against the limit of 60 ps (section 5).

.. table:: Table 2. Figures before and after the new layouts

   =========================================  ==================  ==================
   Figure                                     Release 1.10        Release 1.11
   =========================================  ==================  ==================
   Two-lane setup at SS, 800 ps, sign-off     +56.1 ps            +45.9 ps
   Two-lane hold at FF, sign-off              +5.7 ps             +5.5 ps
   Two-lane power at TT, 800 ps               130.1 mW            130.5 mW
   Two-lane overflowed gcells after repair    3                   9
   Two-lane insertion and skew at SS          271.4, 50.4 ps      264.5, 47.0 ps
   Two-lane spare cells                       1,344 in 84 groups  1,360 in 85 groups
   Top setup at SS by the lane's views        +43.1 ps            +46.4 ps
   Top hold at FF, sign-off                   +5.8 ps             +2.4 ps
   Both levels flat, setup at SS / hold FF    +26.8 / +6.1 ps     +26.8 / +2.9 ps
   Insertion and skew over both levels, SS    341.7, 56.7 ps      373.6, 70.8 ps
   Grant loop: largest share in a lane, at    267.4, 522.5 ps;    258.3, 523.5 ps;
   the top; least slack flat                  +66.9 ps            +55.9 ps
   Top overflowed gcells after repair         10                  12
   Farthest bank from the crossbar's mean     156.1 um            153.8 um
   Top's spare cells                          1,072, 1.58%        1,056, 1.54%
   Power at TT on the workload, derivative    145.8 mW            145.8 mW
   =========================================  ==================  ==================

4  CI
=====

The layout gate now counts the markers of every detailed route that the
final database descends from: the route stage's report and that of every
ECO round (one round at the two-lane block and the lane, two at the top).
It fails when a report that a stage should have written is missing, when
a line belongs to no marker, and when a report's count disagrees with the
stage's recorded count. It times setup and hold in both modes at both
corners, each mode with its own case analysis, and judges negative slack
against signoff/pending as before. ``scripts/gate_fail.sh`` runs it on
copies of each level's final database with one bad input each, and it
failed on all six at every level: a made-up marker in the last ECO round's
report, the route stage's report removed, the ECO round's report removed,
a stray report line, the shift clock at 300 ps with 400 ps of hold
uncertainty, and the shift clock held at 0. Release 1.10's gate passed
the made-up marker and the shift-mode slack.

CI now runs on the lane its layout gate, a floorplan check of its own
(``flow/lane/check_floorplan.tcl``: outline, starting utilization,
keep-outs, pin edges and order, routing layers and its four scan
segments), the early sign-off and the equivalence proof of its final
netlist; and on the derivative's top the early sign-off and the proof,
with the lanes as black boxes. ``make lane-floorplan-fail`` failed all six
of the lane check's rules on a spoilt copy, and ``make
lane-equivalence-fail`` and ``make l4-equivalence-fail`` found the
difference of one NAND2 made a NOR2. The early sign-off of the top finds
5.52% of its rows over 30 um from a tap, which signoff/pending lists
(section 5). ``.ci/run`` ran whole on a fresh clone of
commit f763703 with an empty home folder and a cleared environment,
beside the release run: 21 passed, 0 failed, in 35 min 47 s, its final
DEFs byte for byte the release run's. An earlier whole run on commit
8a94fad, beside two sign-off runs, passed the same 21 in 52 min 25 s.
Both miss the aim of 30 minutes on this shared machine.

5  Open
=======

The run ended with the own checks open on the rows of signoff/pending
alone. Three of them are new or changed in kind.

* ``l4-clock-report.clock_report``: the top's clock over both levels is
  70.8 ps wide at SS, against the limit of 60 ps, with insertion at 373.6
  ps within its 380 ps. The earliest pin is the early pass feed register
  ``pass_take`` at 302.9 ps, then record buffer 0's clock pin at 310.9 ps
  and the sequencer's registers from 313.3 ps. 389 of the top's 9,554
  registers arrive over 60 ps after the earliest, the latest being bank
  8's read registers (372.3 to 373.6 ps) and the crossbar's ports to banks
  7 and 9 (366.9 to 368.7 ps). Bank 8's registers stand behind its front
  clock gate, which the tree hung on a leaf net (291.7 ps at the leaf
  buffer's output), with a BUFx8 after the gate. A trial on the routed
  database (run 119) hung the gate on the net above its leaf buffer and
  routed the two nets again without a violation. Bank 8 then came earlier,
  but the latest register became the crossbar's port to bank 9 at 372.3
  ps, 3.6 ps later than before under the heavier net, and hold at FF fell
  to -22.8 ps by the flow's timing, so the trial was not kept. Balancing
  the tree's late branch again, or building the tree again, has not been
  run.
* ``early/malaita_rc_l4:placement:tapped_rows``: the early sign-off that
  CI now runs on the top finds 5.52% of its rows over 30 um from a tap,
  against at most 2%. They are the rows of the channels between lanes 0
  and 1 and lanes 2 and 3, which the floorplan closes to placement and
  whose taps it removes; no cell stands in them, and the whole run's
  placement check passes. Cutting those rows in the floorplan would clear
  the item. A trial of it was stopped before the top was placed and gave
  no figure.
* ``l4-hold-cells.hold_cells``, the two hold cells on bank 14's loop, is
  dropped: the new top has none on any loop.

The other rows keep their causes with the new figures: the two-lane
block's 9 overflowed gcells, the top's 12, the lane's 8, the top's 6,815
hold-delay cells over both levels, the farthest bank at 153.8 um, the
top's spares at 1.54% of its cells, the grant split at 258.3 ps inside a
lane and the clock aims.

``make records`` had not built its workload testbench since release 1.5,
which removed the lane parameter that the stall probe bound to; the probe
now names its lane by its instance path, and the workload excerpt was
rebuilt. The testbench does not check RUN_CYCLES for the invalid runs of
``test=small``, so the interface's figure for a run whose only fault is W
x H is not tested. ``make handoff`` was not run in this release.
