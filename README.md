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

**Release 1.5** is commit 40ed4dd. It adds the four-lane derivative and
keeps the two-lane block as released: its RTL is proved equal to release
1.4's, and its synthesized netlist and final DEF are byte-identical to that
release's. `make signoff` on a clean clone of 40ed4dd, with an empty build
folder and the lock beside it, built and signed off all four
configurations (run 67, run record "Release 1.5"):

- **SIGNOFF PASS** `malaita_rc_1250` and `malaita_rc`, 29 checks passed
  each, every own check of the two-lane block passing;
- **SIGNOFF OPEN** `propagation_lane`, 23 passed, and `malaita_rc_l4`, 25
  passed, open only on the locked testbench's small run, whose counters
  are the two-lane block's own (`tb/pending`).

The run took 101 min 38 s and ended listing `l4-checks` as failed, on the
derivative's grant-loop split, the disagreement of its lane views with
flat timing and its top's spare share (see Status).

Later commits change only documents, run records and the generator of the
derivative's path excerpt.

Release 1.4 (b72dfd5) carried revision 2 (OPTIONS.GOP_MAX, ID revision
0x0002) in the RTL and laid the two-lane block out again from it; its run
gave SIGNOFF PASS under both grades (run record "Release 1.4").

Earlier releases stay buildable from their commits. The lock now holds the
derivative's two limits files, which no earlier release has, so they are
copied in from main first; releases 1.1 (8c40ac2) and 1.0 (9e60109) also
lack the 1.25 GHz grade's limits. Their own configurations are unchanged.
These rebuilds were not run again for release 1.5.

```sh
git worktree add ../malaita-rc-1.4 b72dfd5     # release 1.4, 1.3 (ab9fb10) or 1.2 (c1be99d)
cd ../malaita-rc-1.4
for file in malaita_rc_l4 propagation_lane; do
    git show main:signoff/$file.limits.toml > signoff/$file.limits.toml
done
make signoff                                   # 1.1 and 1.0: malaita_rc_1250.limits.toml too
```

## Targets and results

Every figure comes from the release run of commit 40ed4dd (run 67) or, for
the derivative's own checks over both levels, from run 66 on byte-identical
layouts (run record "Release 1.5"). The two-lane figures equal release
1.4's. "Sign-off" rows are from the sign-off command
under the configuration named; the others name the project's own check, the
flow or the testbench run.

| Target | Limit | 1.25 GHz grade (800 ps) | 1.11 GHz grade (900 ps) | Four-lane derivative (900 ps) | Source |
|---|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), functional mode | 800 ps / 900 ps | setup +56.1 ps (SS), hold +5.7 ps (FF) | setup +156.1 ps (SS), hold +5.7 ps (FF) | lane setup +8.8 ps, hold +9.7 ps; top +38.3 / +4.9 ps by the lane's Liberty; both levels flat +26.8 ps (SS) / +5.3 ps (FF) (`make l4-flat-timing`) | sign-off |
| Scan shift, 5 ns on both clocks in phase | 5 ns | setup +122.1 ps (SS, `rst_n` to `m_axi_rready` within one core period), hold +5.7 ps (FF) | setup +222.1 ps, hold +5.7 ps | top setup +153.7 ps, hold +4.9 ps; lane +2,939.9 / +9.7 ps | sign-off |
| Two-lane RTL against release 1.4 | equal | proved both ways (`make revision-equivalence`) | same RTL | not applicable | project's equivalence run |
| Power on the reference workload at TT | 150 mW / 135 mW; derivative 12.1 uJ per window | 130.1 mW (macros 90.7 mW, an estimate) | 122.6 mW (macros 87.2 mW) | 145.4 mW (lanes 4 x 5.8 mW), 9.45 uJ per window against 12.1 uJ | sign-off |
| Spare cells | about 1% of cells, a complete group within about 20 um | 1,344 cells in 84 groups (1.6%), 164.3 um2, all free; 18.8 um at most | same | top 1,344 cells in 84 groups (2.0%), 17.8 um at most; lane 198 in 9 groups (0.93%), 15.5 um at most (`make l4-spares`) | `make spare-reach` |
| Placed timing at SS before the tree | within about 5% of 800 ps | +45.3 ps at global placement |  | top +57.1 ps, lane +29.3 ps at global placement | flow |
| Global routing overflow | none | 7 gcells after the first route, 3 after its repair (open) |  | top 13 gcells, lane 8, after repair (open) | flow |
| Accumulate loop in one cycle, no exception | 800 ps | worst bank 1 at +68.6 ps at SS and +374.5 ps at FF (flow timing), all 16 pass |  | worst bank 6 at +66.9 ps at SS, all 16 pass (`make l4-bank-loop`) | `make bank-loop` |
| Hold-delay cells | at their causes, none on an accumulate loop; aim 1,922 or fewer | 1,186 (556 at macro inputs), none on a loop |  | top 1,389, lane 1,300 each copy, none on a loop (`make l4-hold-cells`) | `make records` |
| Rerun cycles x lanes, reference workload | at most 320,000 | 99,859 x 2 = 199,718 | same | 72,218 x 4 = 288,872 (at most 80,000 cycles) | testbench run `workload` |
| Record-buffer read to accumulator write | at most 22 cycles | 15 (B record), 19 (P record) | same | 15 (B record), 19 (P record) | `make latency` |
| Clock insertion / skew, macros included | 380 ps / 60 ps at SS; aim 54 ps of skew | 271.4 / 50.4 ps at SS, 165.5 / 33.1 ps at FF | same tree | 331.8 / 52.5 ps at SS, 210.0 / 42.1 ps at FF over both levels (`make l4-clock-report`) | `make clock-report` |
| Clock-path slew, SS and FF, both modes | 75 ps; aim 67 ps | 59.2 ps at SS, 51.0 ps at FF | same tree | 62.6 ps at SS, 56.3 ps at FF over both levels (`make l4-clock-slew`) | `make clock-slew` |
| Data slew, fanout, capacitance, port budgets | specification's limits | all pass | all pass | all pass at each level | sign-off |
| SLVT share of cells | at most 32% | 13.6% of 85,928 | same | 14.8% of 153,586 over both levels (`make l4-vt-share`) | `make vt-share` |
| Outline, frozen | 1.6:1, at most 34,140 um2 | 233.712 x 146.070 um (1.600:1), 34,138 um2 | same | 303.264 x 189.540 um (1.600:1), 57,481 um2; lane 67.824 x 68.040 um | sign-off, `make check-floorplan` |
| Starting utilization | 62% (band 60% to 64%) | 62.3% (68.7% after scan, spares, taps and buffers) | same | 62.0% at each level | `make check-floorplan` |
| Pin sides and pin map | AXI north, streams east, the rest west | all pins on their planned edge, layer, order and pitch | same | all pins on their planned edge, layer, order and pitch (`make l4-check-floorplan`) | `make check-floorplan` |
| Scan | 16 balanced chains | 16 chains with the spare flops, 1 lockup latch beside its launching flop | same | 16 chains of 1,572 to 1,573 flops, each through one lane segment (`make l4-scan-flush`) | `make scan-flush` |
| Routing layers, router violations | M1 to M7 signals, 0 | M2 to M7, 0 | same | top M2 to M7, lane M2 to M5, 0 | flow, sign-off |
| Static IR drop per rail | at most 3% | VDD 0.70%, VSS 0.60% (estimates: macro power assumed) | VDD 0.67%, VSS 0.57% | top 0.68% (limit 2%), lane 0.17% (limit 1%) | sign-off |
| DRC, LVS | stock-block rules | 0 violations beyond stock-block rules, LVS clean | same | 0 beyond stock-block rules, LVS clean, each level | sign-off |
| Synthesized cells | about 83,000 (estimate; LANES set to come nearest) | 71,428 (85,928 placed with scan, spares, tree, taps and buffers) | same | lane 17,197, top 41,999 (109,581 over all levels) | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% / 98.1%; 30 of 30 and 20 of 20 | same | open at both levels: not run while the small case fails | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (record among them) | SIGNOFF PASS, 29 checks passed | SIGNOFF OPEN: lane 23 passed, top 25 passed, open only on the small case's counters | sign-off |

## Status

**Two-lane block** (`malaita_rc_1250`, `malaita_rc`): closed, every target
of the table but one at both grades, as released in 1.4. The specification,
the reference model, the RTL at full size with revision 2, the testbench
(twelve runs, bit-exact against the model), constraints for the `func` and
`shift` modes at either grade's period, synthesis, the layout with spare
cells through a routed ECO stage to GDS, the hand-off views, the
change-by-metal procedure for a next change and the project's own checks
are in place. The outline and pin map are frozen. The testbench and the
test cases are locked.

**Four-lane derivative** (`propagation_lane`, `malaita_rc_l4`): both levels
are laid out from RTL to GDS at 900 ps and meet every timing, layout, power,
IR, DRC and LVS check of sign-off, and every own check but flat timing's
grant-loop split and its agreement with the top's view, and the top's spare
share. Both sign-off runs end OPEN, not PASS, on one cause: the locked
testbench's small run compares RUN_CYCLES and STALL_CYCLES with the
two-lane block's own counts (1,144 and 30), and four lanes count 1,093 and
5. The other eleven runs pass, the data of all twelve match the model, and
the items stand in `tb/pending` for both levels. The derivative's outline
is frozen at 303.264 x 189.540 um.

Open, or different from the requirements:

- Derivative: bench, gate simulation, coverage and mutants at both levels
  are open on the small case's counters, and the top's levels check is
  open because the lane's run is OPEN. Coverage and mutants therefore have
  no figure at four lanes.
- Derivative: the grant loop closes flat with +55.5 ps at SS, but the
  lane's request outputs take 80 to 94 ps inside the lane against the
  plan's 60 ps (a scan flop, the inverter after its QN, the port buffer
  and the clock derate), and some grant inputs take up to 244 ps against
  220 ps. The lane's constraints give the top 533 ps, not 590 ps. `make
  l4-flat-timing` fails on this split.
- Derivative: the top's timing by the lane's Liberty differs from flat
  timing by more than the check allows at 34 of 298 port slacks at SS: up
  to 49 ps pessimistic on hold at lane inputs, and 5 to 8 ps optimistic at
  `ofs_afull` setup and `take_half` and `upd_bank` hold. Both are positive
  flat.
- Derivative: the top's spares are 2.0% of its cells, against about 1%, to
  keep every cell within 20 um of a group; the lane's are 0.93%.
- Derivative: global routing ends with 13 overflowed gcells at the top and
  8 in the lane after repair; detailed routing leaves no violation. At the
  top the tightest gcells (123% at (86.6, 141.4) um, mostly M2) lie in the
  1.56 um strip between the lanes' north edge and the summary store and
  record buffers, where the record wires reach lanes 0 and 1; in the lane
  they lie at the middle of the south edge (89%), where 296 pins at
  0.192 um meet. The farthest bank stands 146 um from the crossbar,
  against about 140 um.
- Derivative: the lane's setup slack at SS is +8.8 ps, and its utilization
  is 75% after repair, which leaves little room for a change by metal on M2
  to M5. The lane's floorplan is judged by its floorplan stage's
  utilization band only; the derivative's floorplan check runs at the top.
- Derivative: the lane's `pass_*` inputs leave the top 200 ps; the six
  sequencer registers that drive them are placed between the lanes.
- Two-lane block: global routing ends with overflow: 7 gcells after the
  first route and 3 after the repair on global routes, at the east end of
  the crossbar's strip, one track over each. Detailed routing leaves no
  violation.
- Two-lane block: 556 hold-delay cells remain at macro inputs, on banks
  whose write registers no feed within the skew window can lead by enough.
  The count of 1,186 meets the aim of 1,922 or fewer, and none lies on a
  loop.
- The tree stage's upsizing of clock buffers reads the placement estimate,
  which put every net under 58 ps on a layout whose routed tree reached
  71.0 ps; the routed ECO's own pass reads extracted slew. Neither raised a
  buffer on the release layout.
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
- The other known limitations are listed in the Malaita-RC integration
  notes, section 9. `tb/pending` holds only its `*` row.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command. It runs `make ci`: the sign-off command's lock, design, bench, mutant and coverage checks at 800 ps and the bench at 900 ps, the latency testbench, synthesis, the layout at full size through detailed routing and the routed ECO stage, the layout gate, the early sign-off on the placed DEF, the floorplan check, the equivalence proof of the routed netlist against the RTL, and the proof of the RTL against release 1.4's; side by side with these, the derivative's lane to its views and its top through detailed routing to GDS, with each level's floorplan, spare and layout gate checks. It ends with `N passed, N failed`. |
| `make bench` | The testbench runs on the RTL. |
| `make revision-equivalence` | The proof that the two-lane block's `rtl/` equals release 1.4's, both ways. |
| `make synth`, `make layout` | Synthesis, then the layout stages to GDS under `build/malaita_rc/`. |
| `make signoff` | Rebuilds the two-lane layout from a clean checkout to GDS at 800 ps and runs the sign-off command under both grades' configurations and the project's own checks, then `make signoff-l4`: the lane to its views and its sign-off, the derivative's top to GDS and its sign-off, and the derivative's own checks. |
| `make lane-views`, `make l4-layout` | The derivative's lane from RTL to its LEF, GDS, netlist, SPEF and Liberty at SS, TT and FF under `build/propagation_lane/`, and its top to GDS under `build/malaita_rc_l4/`. |
| `make l4-checks` | The derivative's own checks over both levels, flat: the lane insertion that the top plans, timing and the grant loop, the top's timing by the lane's Liberty against flat timing, insertion and skew, clock slew, SLVT share, hold-delay cells, scan flush and spares. |
| `make mutant-proofs` | The proofs that the lane's two surviving mutants change outputs only while their valids are low (`formal/lane_mutants/`). |
| `scripts/bench_counter_fail.sh LANES DIR` | Builds copies of the testbench with one wrong counter value each and requires the small run to fail with the named error. |
| `make eco` | The change-by-metal procedure, for a change given as `ECO_RTL_PATCH` and `ECO_CHANGE`; without one, every eco target stops. None is pending. |
| `make handoff` | The hand-off views of the layout under `build/malaita_rc/handoff/`: GDS, abstract LEF, netlist, SPEF, Liberty at SS and FF, SDC by mode for each grade; and the derivative's under `build/malaita_rc_l4/handoff/malaita_rc_l4/`: GDS with the lanes merged, LEF, both levels' netlists and SPEF, Liberty at SS and FF from both levels timed flat. |
| `make records` | The excerpts behind the run records: bank loop, worst paths, workload, placement by unit, hold-delay cells, hold at the macro inputs. `make l4-records` writes the derivative's pictures and path excerpts. |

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
| `signoff/`, `designs/` | The sign-off configuration of each grade and of each level of the derivative, their common settings, the specification's limits, and the levels' design descriptions |
| `runs/` | The run table, the run records and `signoff.csv` |
