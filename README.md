# Malaita-RC

Malaita-RC is the rate-control and GOP sequencing engine of a multi-channel
broadcast encoder. It reads the lookahead statistics of a window of up to 64
frames over a 256-bit AXI4 read master, decides frame types and mini-GOP
lengths, propagates reference importance backward through the window in
`LANES` propagation lanes and sixteen accumulator banks, and sends per-block
quantizer offsets and launch descriptors to the final-pass encoder. Software
controls it through an AHB-Lite register port. It is one flat ASAP7 block,
`malaita_rc`, with two lanes by default, about 86,000 placed cells and 19 SRAM
macros, in two speed grades from one RTL and one layout: 1.25 GHz (800 ps core
clock) and 1.11 GHz (900 ps). A four-lane derivative, `malaita_rc_l4`, has
the same function with `LANES` = 4 at 900 ps, built in two levels: the
propagation lane is hardened once as `propagation_lane` and placed four
times, and the rest of the block stays flat at the top.

![Layout of malaita_rc](doc/layout.png)
![Layout of malaita_rc_l4, the four-lane derivative](doc/layout_l4.png)

**Release 1.12** is commit e1878fe. It brings the derivative top's clock
back within its limits. Each routed repair round of the top now balances
the top's clock pins on the extracted wires, and a clock buffer is raised
for slew only where its routed net passes 64 ps. On release 1.11's top
such a raise routed the net above the buffer again and made every gated
branch below it 8 ps later. Over both levels at SS the clock spans 310.9
to 360.7 ps, 49.8 ps of skew against 70.8 ps in release 1.11 (run record
"Release 1.12"). Only the top is laid out again. The RTL, the testbench,
the test cases and the layouts of the two-lane block and the lane are
release 1.11's. The derivative's flat checks run their sessions side by
side.
`make signoff` on a clean clone of e1878fe, with an empty build folder and
the lock beside it, gave **SIGNOFF PASS** under all four configurations
(run 122): `malaita_rc_1250` and `malaita_rc` with 29 checks passed each,
`propagation_lane` with 28 and `malaita_rc_l4` with 30, record and lock
among them. The run went to its last line. All 32 own checks ended, and
the judge of `signoff/pending` found them open only on its rows, with
nothing unlisted. The final DEFs of the two-lane block and the lane are
release 1.11's byte for byte, and the top's is run 121's. `make handoff`
then built every hand-off view of both configurations on the same build
in 5 min 33 s (`make -j3`), and its LEF, SDC and model checks passed.
`.ci/run` passed 21 of 21 steps in 38 min 24 s on a clean clone of
e1878fe, with an empty home folder, beside the release run.

Later commits change the README, the run record "Release 1.12", the table
of runs, the layout and unit pictures and the path excerpts.

Release 1.11 (f763703) mended two faults of the register port, so that
the core's run results hold through a core reset and a DBG_ADDR write is
ignored while a taken readback waits, and ran CI's gate and checks at
every level of the derivative (run record "Release 1.11").

Release 1.10 (c5fa206) drew the derivative top's floorplan again around
the record channel and laid the top out on the lane's corrected timing
views (run record "Release 1.10").

Release 1.9 (2a96250) traced the runaway of the derivative top's design
repair on global routes to nets across record buffer 0 and tried placement
regions and guides, which did not land (run record "Release 1.9").

Release 1.8 (ad23f43) made every project-written check end with a
completion line, which the judge of `signoff/pending` requires (run record
"Release 1.8").

Release 1.7 (78d7bad) listed every open miss in `signoff/pending`, made the
GDS merge's checks able to fail and corrected the lane's timing views at
their cause (run record "Release 1.7").

Release 1.6 (bedbcb0) closed the four-lane derivative to SIGNOFF PASS at
both levels (run record "Release 1.6").

Release 1.5 (40ed4dd) added the four-lane derivative, open then only on
the testbench's small-run counters (run record "Release 1.5").

Release 1.4 (b72dfd5) carried revision 2 (OPTIONS.GOP_MAX, ID revision
0x0002) in the RTL and laid the two-lane block out again from it; its run
gave SIGNOFF PASS under both grades (run record "Release 1.4").

Earlier releases stay buildable from their commits. The lock now holds the
derivative's two limits files, which no earlier release has, so they are
copied in from main first; releases 1.1 (8c40ac2) and 1.0 (9e60109) also
lack the 1.25 GHz grade's limits. Their own configurations are unchanged.
These rebuilds were not run again for releases 1.5 to 1.7.

```sh
git worktree add ../malaita-rc-1.4 b72dfd5     # release 1.4, 1.3 (ab9fb10) or 1.2 (c1be99d)
cd ../malaita-rc-1.4
for file in malaita_rc_l4 propagation_lane; do
    git show main:signoff/$file.limits.toml > signoff/$file.limits.toml
done
make signoff                                   # 1.1 and 1.0: malaita_rc_1250.limits.toml too
```

## Targets and results

Every figure comes from the release run of commit e1878fe (run 122, run
record "Release 1.12"). The lane's figures equal release 1.5's and the
two-lane block's release 1.11's; the derivative top's come from its new
layout. A
miss marked open is a row of
`signoff/pending`. "Sign-off" rows are from the sign-off command
under the configuration named; the others name the project's own check, the
flow or the testbench run.

| Target | Limit | 1.25 GHz grade (800 ps) | 1.11 GHz grade (900 ps) | Four-lane derivative (900 ps) | Source |
|---|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), functional mode | 800 ps / 900 ps | setup +45.9 ps (SS), hold +5.5 ps (FF) | setup +145.9 ps (SS), hold +5.5 ps (FF) | lane setup +8.8 ps, hold +9.7 ps; top +39.4 / +2.7 ps by the lane's corrected Liberty; both levels flat +26.8 ps (SS) / +6.1 ps (FF), the views never optimistic against them (+0.0 to +17.5 ps at SS, +0.0 to +6.8 ps at FF, `make l4-flat-timing`) | sign-off |
| Scan shift, 5 ns on both clocks in phase | 5 ns | setup +88.1 ps (SS, `rst_n` to `fp_ofs_valid` within one core period), hold +5.5 ps (FF) | setup +188.1 ps, hold +5.5 ps | top setup +80.6 ps, hold +2.7 ps; lane +2,939.9 / +9.7 ps | sign-off |
| Two-lane RTL against release 1.4 | equal but for the mend of release 1.11 | proved both ways, with the mend applied to release 1.4's RTL (`make revision-equivalence`) | same RTL | not applicable | project's equivalence run |
| Power on the reference workload at TT | 150 mW / 135 mW; derivative 12.1 uJ per window | 130.5 mW (macros 90.7 mW, an estimate) | 122.9 mW (macros 87.2 mW) | 145.8 mW (lanes 4 x 5.8 mW), 9.48 uJ per window against 12.1 uJ | sign-off |
| Spare cells | about 1% of cells, a complete group within about 20 um | 1,360 cells in 85 groups (1.6%), 166.3 um2, all free; 18.2 um at most | same | top 1,056 cells in 66 groups (1.55%, open), 17.7 um at most; lane 198 in 9 groups (0.93%), 15.5 um at most (`make l4-spares`) | `make spare-reach` |
| Placed timing at SS before the tree | within about 5% of 800 ps | +50.8 ps at global placement |  | top +54.9 ps, lane +29.3 ps at global placement | flow |
| Global routing overflow | none | 11 gcells after the first route, 9 after its repair (open) |  | top 12 gcells, lane 8, after repair (open) | `make route-overflow`, `make l4-route-overflow` |
| Accumulate loop in one cycle, no exception | 800 ps | worst bank 9 at +66.3 ps at SS and bank 6 at +384.8 ps at FF (flow timing), all 16 pass |  | worst bank 13 at +83.8 ps at SS and bank 3 at +427.5 ps at FF, all 16 pass (`make l4-bank-loop`) | `make bank-loop` |
| Hold-delay cells | at their causes, none on an accumulate loop; aim 1,922 or fewer | 1,018 (525 at macro inputs), none on a loop |  | top 1,558, lane 1,300 each copy, 6,758 in all against an aim of 2,200 or fewer (open), none on a loop (`make l4-hold-cells`) | `make records` |
| Rerun cycles x lanes, reference workload | at most 320,000 | 99,859 x 2 = 199,718 | same | 72,218 x 4 = 288,872 (at most 80,000 cycles) | testbench run `workload` |
| Record-buffer read to accumulator write | at most 22 cycles | 15 (B record), 19 (P record) | same | 15 (B record), 19 (P record) | `make latency` |
| Clock insertion / skew, macros included | 380 ps / 60 ps at SS; aim 54 ps of skew | 264.5 / 47.0 ps at SS, 164.5 / 36.3 ps at FF | same tree | 360.7 / 49.8 ps at SS, insertion over its aim of 340 ps (open), 226.8 / 40.5 ps at FF over both levels (`make l4-clock-report`) | `make clock-report` |
| Clock-path slew, SS and FF, both modes | 75 ps; aim 67 ps | 63.5 ps at SS, 50.0 ps at FF | same tree | 66.7 ps at SS, 58.4 ps at FF over both levels (`make l4-clock-slew`) | `make clock-slew` |
| Data slew, fanout, capacitance, port budgets | specification's limits | all pass | all pass | all pass at each level | sign-off |
| SLVT share of cells | at most 32% | 12.1% of 86,467 | same | 14.9% of 155,306 over both levels (`make l4-vt-share`) | `make vt-share` |
| Outline, frozen | 1.6:1, at most 34,140 um2 | 233.712 x 146.070 um (1.600:1), 34,138 um2 | same | 303.264 x 189.540 um (1.600:1), 57,481 um2; lane 67.824 x 68.040 um | sign-off, `make check-floorplan` |
| Starting utilization | 62% (band 60% to 64%) | 62.3% (68.7% after scan, spares, taps and buffers) | same | 62.0% at each level | `make check-floorplan` |
| Pin sides and pin map | AXI north, streams east, the rest west | all pins on their planned edge, layer, order and pitch | same | all pins on their planned edge, layer, order and pitch, the AXI pins over the record buffers (`make l4-check-floorplan`) | `make check-floorplan` |
| Scan | 16 balanced chains | 16 chains with the spare flops, 1 lockup latch beside its launching flop | same | 16 chains of 1,570 to 1,571 flops, each through one lane segment (`make l4-scan-flush`) | `make scan-flush` |
| Routing layers, router violations | M1 to M7 signals, 0 | M2 to M7, 0 | same | top M2 to M7, lane M2 to M5, 0 | flow, sign-off |
| Static IR drop per rail | at most 3% | VDD 0.70%, VSS 0.60% (estimates: macro power assumed) | VDD 0.67%, VSS 0.57% | top 0.68% (limit 2%), lane 0.17% (limit 1%) | sign-off |
| DRC, LVS | stock-block rules | 0 violations beyond stock-block rules, LVS clean | same | 0 beyond stock-block rules, LVS clean, each level | sign-off |
| Synthesized cells | about 83,000 (estimate; LANES set to come nearest) | 71,433 (86,467 placed with scan, spares, tree, taps and buffers) | same | lane 17,197, top 42,749 (111,537 over all levels) | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% / 98.1%; 30 of 30 and 20 of 20 | same | lane 100% / 97.4%, 29 of 30 and 19 of 20 (two survivors proved to change no qualified output); top 99.0% / 98.1%, 30 of 30 and 20 of 20 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (record among them) | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS: lane 28 checks passed, top 30 passed (record and levels among them) | sign-off |

## Status

**Two-lane block** (`malaita_rc_1250`, `malaita_rc`): closed, every target
of the table but one at both grades. The specification, the reference
model, the RTL at full size with revision 2 and release 1.11's mend of the
register port, the testbench (twelve runs, bit-exact against the model),
constraints for the `func` and `shift` modes at either grade's period,
synthesis, the layout with spare cells through a routed ECO stage to GDS,
the hand-off views, the change-by-metal procedure for a next change and
the project's own checks are in place. The outline and pin map are
frozen. The testbench, unlocked in release 1.11 only for the two tests
of the mend, is locked again at that content, and the test cases are
locked.

**Four-lane derivative** (`propagation_lane`, `malaita_rc_l4`): both levels
are laid out from RTL to GDS at 900 ps and signed off, SIGNOFF PASS
`propagation_lane` with 28 checks passed and `malaita_rc_l4` with 30, and
their own checks are open only on listed rows (run 122). The
outlines are frozen at 303.264 x 189.540 um and 67.824 x 68.040 um. The
top is synthesized and laid out on the lane's corrected timing views, and
its timing by those views agrees with both levels timed flat at every
lane port, never optimistic (+0.0 to +17.5 ps at SS, +0.0 to +6.8 ps at
FF). Its clock over both levels is 49.8 ps wide at SS, within the limit of
60 ps and the aim of 54 ps, with 360.7 ps of insertion over the aim of 340
ps.

**Open items** are listed in [`signoff/pending`](signoff/pending), one row
each under the own check and item that report it, with its figure, aim,
cause and run. `make signoff` and `make l4-checks` read it: a listed miss
is reported as open, and an unlisted miss or a row under which nothing
failed fails the run, as does a check without its completion lines.
Release 1.12's run ended with these rows open and nothing unlisted:

| Row | Figure | Limit or aim |
|---|---|---|
| `l4-clock-report.clock_aim` | insertion 360.7 ps over both levels at SS (skew 49.8 ps within its aim) | 340 ps |
| `l4-flat-timing.grant_split` | grant inputs up to 258.3 ps inside the capturing lane; every top share within 533 ps; every grant path +55.9 ps or more flat at SS | 225 and 533 ps |
| `l4-hold-cells.hold_cells_aim` | 6,758 hold-delay cells over both levels | 2,200 or fewer |
| `l4-bank-reach.bank_reach_aim` | farthest bank 153.8 um from the crossbar's centre | 140 um |
| `l4-spares.spare_share_aim` | top's spares 1.55% of its cells (lane 0.93%) | about 1%, judged at 1.2% |
| `l4-route-overflow.top_overflow_aim` | 12 gcells overflowed after global routing's repair | none |
| `l4-route-overflow.lane_overflow_aim` | 8 gcells overflowed after global routing's repair | none |
| `route-overflow.overflow_aim` | two-lane block: 9 gcells overflowed after global routing's repair | none |
| `early/malaita_rc_l4:placement:tapped_rows` | 5.52% of the top's rows over 30 um from a tap in the early run, all of them rows of the closed channels between lanes that hold no cell | at most 2% |

Detailed routing leaves no violation at any level. The causes are in the
rows and in the run records "Release 1.6", "Release 1.7", "Release 1.10",
"Release 1.11" and "Release 1.12". The two-lane block's row has the
figure of run 115 and the top's rows those of run 121, on the layouts
that run 122 rebuilt byte for byte; the lane's keeps that of run 79. The
row on the top's early tap rule
holds an item of the early sign-off that CI runs; the whole run's
placement check, which judges every cell, passes.

Weaknesses that no check measures against a figure:

- Derivative: the top's floorplan was judged on three inputs (run record
  "Release 1.10", section 3), and only the released netlist was routed.
  Laid out on it, release 1.7's netlist ends its repair on global routes
  with 68 congested gcells, over the route stage's 30, and two nets over a
  limit across lanes 2 and 3, and a netlist synthesized at 890 ps with
  7,830 repair buffers and 11.2 ps short. Between the main region and the
  record channel 766 nets outnumber the 652 M6 tracks over record buffer 0
  and pass partly over the lanes. The lane's setup margin is +8.8 ps, at
  75% utilization after repair, which leaves little room for a change by
  metal on M2 to M5.
- Derivative: the design repair on global routes spread, on release 1.7's
  floorplan with the netlist synthesized on the corrected views, from some
  ninety nets over a limit across record buffer 0 to over 100,000 buffers,
  by a rule inside the repair command that its reports do not show (run
  record "Release 1.9", section 2). The new floorplan keeps those nets off
  the macros, and the floorplan check fails any layout with such a net,
  but the rule itself is not known.
- Own checks: a check judged by its exit status alone (equivalence, scan
  flush, latency, the mutant proofs) prints a completion count of 0, which
  shows only that it reached its end, and cannot be held open when it
  fails. The count is of verdict lines, not of distinct items.
- Derivative: two lane mutants survive sign-off's draw. Each changes a
  lane output only while its valid is low, and `make mutant-proofs`
  proves that, under the model its README states. The width256 run's
  catch of a third rests on one or two events a bank map.
- Derivative: the lane's `pass_*` inputs leave the top 200 ps; the six
  sequencer registers that drive them are placed between the lanes.
  Neither level's scan chains are reordered by clock leaf beyond release
  1.5's lane.
- Two-lane block: 525 hold-delay cells remain at macro inputs, on banks
  whose write registers no feed within the skew window can lead by enough.
  The count of 1,018 meets the aim of 1,922 or fewer, and none lies on a
  loop.
- The tree stage's upsizing of clock buffers reads the placement estimate,
  which put every net under 58 ps on a layout whose routed tree reached
  71.0 ps; the routed ECO's own pass reads extracted slew. At the
  derivative's top the ECO raises a buffer only over 64 ps, since a raise
  routes the buffer's input net again, and on release 1.11's top that net
  came out 10 ps slower in slew. Neither raised a buffer on the release
  layouts.
- The update merge ahead of the crossbar is not built. Measured on the
  workload, it merged under 1% of updates, gained no throughput and lay on
  the crossbar's longest path (Malaita-RC specification, section 8.4).
- Figures through the SRAM macros rest on their typical-only timing views and
  are estimates, as are power and IR drop, which use the specification's
  assumed macro power. The derivative's power counts each lane at its own
  run's 5.8 mW.
- The proof of the two-lane RTL against release 1.4 needs that release's
  commit in the clone's history; CI fetches it into a shallow clone.
- The flow times both corners in one session, in which the timer drops the
  fast corner's arcs of the RVT XOR2 and XNOR2 cells, so the flow's hold can
  read optimistic there. Sign-off, one corner at a time, is not affected.
- The latency testbench counts cycles at its own 900 ps clock, and the scan
  flushes run at the shift period; all are zero-delay simulations.
- Derivative: the top's early sign-off finds 5.52% of its rows over 30 um
  from a tap, against at most 2%. They are the rows of the channels between
  lanes 0 and 1 and lanes 2 and 3, which the floorplan closes to placement
  and leaves without taps, and no cell stands in them. The row
  `early/malaita_rc_l4:placement:tapped_rows` of `signoff/pending` holds
  the item open, and the whole run's placement check, which judges each
  cell, passes. Cutting those rows in the floorplan would clear it, and
  has not been run.
- Testbench: the invalid configurations of `test=small` (width 1, height
  0, 2,049 blocks, one frame, 65 frames) do not check RUN_CYCLES, so the
  interface's figure of floor(2,048 / W) + 3 cycles for a run whose only
  fault is W x H is not tested; the reset sweep checks the figure of 2 for
  W < 2. The bench prints its first 20 errors, and the rest of a failing
  sweep shows only in its outcome string.
- Derivative: the routed rounds balance the top's clock into a window of
  fixed times at SS (310 to 362 ps), set for this layout, and judge each
  raise by the arrivals that the round reads, in which a resized cell's
  own nets are estimated, not extracted; in one trial they read 3.6 ps
  early once routed again. A new top layout needs the window read
  again against its route stage. The delayed lane feed register
  `pass_take` is now the top's worst setup path (+39.4 ps at SS).
- The layout gate takes the detailed routes that the final database
  descends from out of the level's settings (one ECO round, or
  `eco_rounds`) and each stage's last line in `reports/stages.txt`. A
  changed order of stages must be taught to it.
- The top's proof ties the lanes' scan inputs low in its netlist copy, as
  the RTL does, so the chains' hops into the lanes rest on the scan flush
  (`make l4-scan-flush`), which CI does not run.
- The other known limitations are listed in the Malaita-RC integration
  notes, section 9. The sign-off command takes one pending list, so the
  locked `tb/pending`, whose only row was `*`, was dropped for
  `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command. It runs `make ci`: the sign-off command's lock, design, bench, mutant and coverage checks at 800 ps and the bench at 900 ps, the latency testbench, synthesis, the layout at full size through detailed routing and the routed ECO stage, the layout gate, the early sign-off on the placed DEF, the floorplan check, the equivalence proof of the routed netlist against the RTL, and the proof of the RTL against release 1.4's; side by side with these, the derivative's lane to its views and its top through detailed routing to GDS, each level with the same gate, floorplan check, early sign-off and proof, and the lane's spare and SLVT checks. Each step prints its time, and the run ends with `N passed, N failed in M min S s`. |
| `make bench` | The testbench runs on the RTL. |
| `make revision-equivalence` | The proof that the two-lane block's `rtl/` equals release 1.4's, both ways. |
| `make synth`, `make layout` | Synthesis, then the layout stages to GDS under `build/malaita_rc/`. |
| `make signoff` | Rebuilds the two-lane layout from a clean checkout to GDS at 800 ps and runs the sign-off command under both grades' configurations and the project's own checks, then `make signoff-l4`: the lane to its views and its sign-off, the derivative's top to GDS and its sign-off, and the derivative's own checks. It judges every own check against `signoff/pending` and ends with one line of each configuration's verdict and the own checks' state; it fails only on what that list does not hold. |
| `make lane-views`, `make l4-layout` | The derivative's lane from RTL to its LEF, GDS, netlist, SPEF and Liberty at SS, TT and FF under `build/propagation_lane/` (the writer's own tables under `views/model/`, the input of the correction, and beside them the corrected views with their 1 ps guard band, which the top's synthesis, layout and sign-off read), and its top to GDS under `build/malaita_rc_l4/`. |
| `make l4-checks` | The derivative's own checks over both levels, flat: the lane insertion that the top plans, timing and the grant loop, the top's timing by the lane's Liberty against flat timing, insertion and skew, clock slew, SLVT share, hold-delay cells, scan flush, spares, the farthest bank and each level's overflow, judged against the rows of `signoff/pending` that name them. |
| `make mutant-proofs` | The proofs that the lane's two surviving mutants change outputs only while their valids are low (`formal/lane_mutants/`). |
| `make l4-floorplan-fail` | Lays out the netlist synthesized on the corrected views on release 1.7's floorplan to its first global route, under `build/malaita_rc_l4_floorplan_1_7/`, and requires the floorplan check to fail its rules on the sequencer's region of rows and on nets over a limit that cross a macro. |
| `make l4-region-budget` | Prints, for each region of the top's track budget and each of its edges, the nets that leave it and the tracks that cross the edge. |
| `make l4-repair-diag` | Routes the derivative top's tree stage globally as the route stage does, lists every net over a slew, capacitance or fanout limit with its driver, loads, length and pin box, then runs the design repair (bounded by `DIAG_UTILIZATION` percent if given) and lists its first thousand buffers with their place and net, under `build/malaita_rc_l4/reports/`. |
| `scripts/own_checks_fail.sh DIR` | Judges made-up check logs and requires each of six outcomes: listed and open, unlisted and failing, a row under which nothing failed, a listed failure followed by a crash without its completion line, a completion count that disagrees with the verdict lines, and a part that never ran. |
| `scripts/gds_merge_fail.sh DEF PLATFORM DIR` | Requires the GDS merge to fail with its message on a platform without cell layouts and on a layout with many top cells, and to merge a good DEF twice to the same file. |
| `scripts/bench_counter_fail.sh LANES DIR` | Builds copies of the testbench with one wrong counter value each and requires the small run to fail with the named error. |
| `make layout-gate-fail`, `make lane-gate-fail`, `make l4-gate-fail` | Runs a level's layout gate on copies of its final database with one bad input each (`scripts/gate_fail.sh`): a made-up marker in the last ECO round's router report, the route stage's or that round's report missing, a report line that belongs to no marker, the shift clock at 300 ps with 400 ps of hold uncertainty, and the shift clock held at 0. The gate must fail on each with its fault. |
| `make lane-floorplan-fail` | Requires the lane's floorplan check to fail its rules on utilization, keep-outs, pin edges and order, routing layers and scan segments, on a copy of the placed lane with one pin, one cell and one segment spoilt, read with settings that route signals to M7. |
| `make lane-equivalence-fail`, `make l4-equivalence-fail` | Requires each derivative level's proof to find the difference in a copy of its netlist with one NAND2 made a NOR2. |
| `make eco` | The change-by-metal procedure, for a change given as `ECO_RTL_PATCH` and `ECO_CHANGE`; without one, every eco target stops. None is pending. Its base is release 1.11's two-lane layout, whose final DEF (c517a2d0) `eco/base_def.sha256` holds. The one earlier change by metal, release 1.3's GOP_MAX, runs at that release's commit ab9fb10. |
| `make handoff` | The hand-off views of the layout under `build/malaita_rc/handoff/`: GDS, abstract LEF, netlist, SPEF, Liberty at SS and FF, SDC by mode for each grade; and the derivative's under `build/malaita_rc_l4/handoff/malaita_rc_l4/`: GDS with the lanes merged, LEF, both levels' netlists and SPEF, Liberty at SS and FF from both levels timed flat. |
| `make records` | The excerpts behind the run records: bank loop, worst paths, workload, placement by unit, hold-delay cells, hold at the macro inputs. `make l4-records` writes the derivative's pictures and path excerpts. |

CI holds every level to the same checks on its layout, as the table below
shows. Each time is that of one run of the check on a shared machine, on
release 1.10's two-lane layout, the lane's and release 1.11's top (final
DEF 00fc538d), with the thread counts of
`tools/tools.mk` (the two-lane block's floorplan check at 6 threads). The
early sign-offs start once their level is placed and run in the background
beside its remaining steps, so that only the lane's gate, floorplan check
and proof and the top's proof, about 1.5 minutes in all, lengthen the
derivative's side. A whole CI run on the release commit e1878fe, on a clean clone
with an empty home folder and beside the release run, passed 21 of 21
steps in 38 min 24 s, its three final DEFs byte for byte the release's.
It misses CI's aim of 30 minutes on this shared machine, and no run has
been timed alone.

| Check in CI | Two-lane block | Lane | Derivative top |
|---|---|---|---|
| Layout at full size through detailed routing and the routed ECO | to GDS | to its views | to GDS, two ECO rounds |
| Layout gate (`layout-gate`, `lane-layout-gate`, `l4-layout-gate`) | 21 s | 9 to 13 s | 20 to 24 s |
| Floorplan check (`check-floorplan`, `lane-check-floorplan`, `l4-check-floorplan`) | 7 s | 2 to 3 s | 6 to 8 s |
| Early sign-off on the placed DEF (`early`, `lane-early`, `l4-early`) | 4 min 54 s | 1 min 32 s, beside the top's synthesis | 3 min 24 s alone, 4 min 25 s beside the lane's, beside the top's route |
| Equivalence of the last netlist with the RTL (`equivalence`, `lane-equivalence`, `l4-equivalence`) | 25 s | 8 to 15 s | 55 s, the lanes as black boxes |
| Spare reach and SLVT share | outside CI (`make layout-checks`) | 5 s (`lane-checks`) | outside CI (`make l4-checks`) |
| Proof against release 1.4's RTL | yes | not applicable | not applicable |

The layout gate fails on a router violation in the report of any detailed
route that the final database descends from (the route stage and every ECO
round), on such a report that is missing or holds a line of no violation,
on an unrouted net, an illegal placement, an open supply, an unconstrained
endpoint in either mode, and on negative setup or hold slack in either mode
at either corner that `signoff/pending` does not list.

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the
ASAP7 platform. `build/` may be a link to a cache folder; nothing under it is
committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | The RTL of revision 2, one module per file, the lane count's configuration files in `rtl/config/`, and the SRAM and tie cell models in `rtl/models/` |
| `eco/` | The change-by-metal procedure for a next change: its planner, netlist simulation, layout stage and the base's recorded hash |
| `model/` | The C reference model, case generator and cycle estimate |
| `tb/` | The self-checking testbench |
| `tests/` | Test cases written by the model, the scan and latency testbenches |
| `formal/` | The proofs of the lane's surviving mutants |
| `constraints/` | `func.sdc` and `shift.sdc`, which read the grade's period from `CORE_PERIOD`, and the lane's `lane.sdc` and `lane_shift.sdc` |
| `flow/` | Layout stages, floorplan to GDS with the routed ECO, and the hand-off views; the derivative's lane in `flow/lane/` and top in `flow/l4/` |
| `scripts/` | The project's own checks, the record excerpts and the table generator; the derivative's in `scripts/l4/` |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | The sign-off configuration of each grade and of each level of the derivative, their common settings, the specification's limits, the pending list of open items, and the levels' design descriptions |
| `runs/` | The run table, the run records and `signoff.csv` |
