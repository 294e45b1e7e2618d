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
clock) and 1.11 GHz (900 ps).

![Layout of malaita_rc](doc/layout.png)

**Release 1.4** is commit b72dfd5. It carries revision 2 (OPTIONS.GOP_MAX,
ID revision 0x0002) in the RTL, which release 1.3 had made by metal alone,
and lays the block out again from that RTL with every spare group free for
the next change. `make signoff` on a clean checkout of that commit built
the layout from RTL to GDS at 800 ps and ran the sign-off command under
both grades' configurations in 43 min 32 s: **SIGNOFF PASS** under
`malaita_rc_1250` and under `malaita_rc`, 29 checks passed each, record
among them, and every one of the project's own checks passed at 800 ps
(run record "Release 1.4" in `runs/`). Later commits change only documents
and run records.

Earlier releases stay buildable from their commits. Release 1.3 (ab9fb10)
rebuilds its base and applies its change by metal with `make signoff`, and
release 1.2 (c1be99d) passes the present lock as it stands; releases 1.1
(8c40ac2) and 1.0 (9e60109) lack the 1.25 GHz grade's limits, which are
copied in from main first, and their own configuration is unchanged:

```sh
git worktree add ../malaita-rc-1.3 ab9fb10     # release 1.3, or c1be99d for 1.2
cd ../malaita-rc-1.3 && make signoff

git worktree add ../malaita-rc-1.1 8c40ac2     # release 1.1, or 9e60109 for 1.0
cd ../malaita-rc-1.1
git show main:signoff/malaita_rc_1250.limits.toml > signoff/malaita_rc_1250.limits.toml
make signoff
```

## Targets and results

Every figure comes from the release run of commit b72dfd5 (run record
"Release 1.4"). "Sign-off" rows are from the sign-off command under the
grade named; the others name the project's own check, the flow or the
testbench run.

| Target | Limit | 1.25 GHz grade (800 ps) | 1.11 GHz grade (900 ps) | Source |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), functional mode | 800 ps / 900 ps | setup +56.1 ps (SS), hold +5.7 ps (FF) | setup +156.1 ps (SS), hold +5.7 ps (FF) | sign-off |
| Scan shift, 5 ns on both clocks in phase | 5 ns | setup +122.1 ps (SS, `rst_n` to `m_axi_rready` within one core period), hold +5.7 ps (FF) | setup +222.1 ps, hold +5.7 ps | sign-off |
| Revision 2 in the RTL | equal to release 1.3's patched RTL | proved both ways (`make revision-equivalence`) | same RTL | project's equivalence run |
| Power on the reference workload at TT | 150 mW / 135 mW | 130.1 mW (macros 90.7 mW, an estimate) | 122.6 mW (macros 87.2 mW) | sign-off |
| Spare cells | about 1% of cells, a complete group within about 20 um | 1,344 cells in 84 groups (1.6%), 164.3 um2, all free; 18.8 um at most | same | `make spare-reach` |
| Placed timing at SS before the tree | within about 5% of 800 ps | +45.3 ps at global placement | | flow |
| Global routing overflow | none | 7 gcells after the first route, 3 after its repair (open) | | flow |
| Accumulate loop in one cycle, no exception | 800 ps | worst bank 1 at +68.6 ps at SS and +374.5 ps at FF (flow timing), all 16 pass | | `make bank-loop` |
| Hold-delay cells | at their causes, none on an accumulate loop; aim 1,922 or fewer | 1,186 (556 at macro inputs), none on a loop | | `make records` |
| Rerun cycles x lanes, reference workload | at most 320,000 | 99,859 x 2 = 199,718 | same | testbench run `workload` |
| Record-buffer read to accumulator write | at most 22 cycles | 15 (B record), 19 (P record) | same | `make latency` |
| Clock insertion / skew, macros included | 380 ps / 60 ps at SS; aim 54 ps of skew | 271.4 / 50.4 ps at SS, 165.5 / 33.1 ps at FF | same tree | `make clock-report` |
| Clock-path slew, SS and FF, both modes | 75 ps; aim 67 ps | 59.2 ps at SS, 51.0 ps at FF | same tree | `make clock-slew` |
| Data slew, fanout, capacitance, port budgets | specification's limits | all pass | all pass | sign-off |
| SLVT share of cells | at most 32% | 13.6% of 85,928 | same | `make vt-share` |
| Outline, frozen | 1.6:1, at most 34,140 um2 | 233.712 x 146.070 um (1.600:1), 34,138 um2 | same | sign-off, `make check-floorplan` |
| Starting utilization | 62% (band 60% to 64%) | 62.3% (68.7% after scan, spares, taps and buffers) | same | `make check-floorplan` |
| Pin sides and pin map | AXI north, streams east, the rest west | all pins on their planned edge, layer, order and pitch | same | `make check-floorplan` |
| Scan | 16 balanced chains | 16 chains with the spare flops, 1 lockup latch beside its launching flop | same | `make scan-flush` |
| Routing layers, router violations | M1 to M7 signals, 0 | M2 to M7, 0 | same | flow, sign-off |
| Static IR drop per rail | at most 3% | VDD 0.70%, VSS 0.60% (estimates: macro power assumed) | VDD 0.67%, VSS 0.57% | sign-off |
| DRC, LVS | stock-block rules | 0 violations beyond stock-block rules, LVS clean | same | sign-off |
| Synthesized cells | about 83,000 (estimate; LANES set to come nearest) | 71,428 (85,928 placed with scan, spares, tree, taps and buffers) | same | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% / 98.1%; 30 of 30 and 20 of 20 | same | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (record among them) | SIGNOFF PASS, 29 checks passed | sign-off |

## Status

Closed: every target of the table but one, at both grades. The
specification, the reference model, the RTL at full size with revision 2,
the testbench (twelve runs, bit-exact against the model), constraints for
the `func` and `shift` modes at either grade's period, synthesis, the
layout with spare cells through a routed ECO stage to GDS, the hand-off
views, the change-by-metal procedure for a next change and the project's
own checks are in place. The outline and pin map are frozen. The testbench
and the test cases are locked.

Open, or different from the requirements:

- Global routing ends with overflow: 7 gcells after the first route and 3
  after the repair on global routes, at the east end of the crossbar's
  strip, one track over each. Detailed routing leaves no violation.
- 556 hold-delay cells remain at macro inputs, on banks whose write
  registers no feed within the skew window can lead by enough. The count
  of 1,186 meets the aim of 1,922 or fewer, and none lies on a loop.
- The tree stage's upsizing of clock buffers reads the placement estimate,
  which put every net under 58 ps on a layout whose routed tree reached
  71.0 ps; the routed ECO's own pass reads extracted slew. Neither raised a
  buffer on the release layout.
- The update merge ahead of the crossbar is not built. Measured on the
  workload, it merged under 1% of updates, gained no throughput and lay on
  the crossbar's longest path (Malaita-RC specification, section 8.4).
- `LANES` is 2, not the planned 4. The requirements accept 2 to 4 after trial
  synthesis, and 2 comes nearest the cell estimate (run record "Trial
  synthesis and LANES").
- Figures through the SRAM macros rest on their typical-only timing views and
  are estimates, as are power and IR drop, which use the specification's
  assumed macro power.
- The proof of revision 2 against release 1.3 needs that release's commit
  in the clone's history; CI fetches it into a shallow clone. One hand
  mutant on the new lines (GOP_MAX taken from the shadow) is equal by
  reasoning only.
- The flow times both corners in one session, in which the timer drops the
  fast corner's arcs of the RVT XOR2 and XNOR2 cells, so the flow's hold can
  read optimistic there. Sign-off, one corner at a time, is not affected.
- The latency testbench counts cycles at its own 900 ps clock, and the scan
  flush runs at the shift period; both are zero-delay simulations.
- The other known limitations are listed in the Malaita-RC integration
  notes, section 9. Nothing is pending in `signoff/`.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command. It runs `make ci`: the sign-off command's lock, design, bench, mutant and coverage checks at 800 ps and the bench at 900 ps, the latency testbench, synthesis, the layout at full size through detailed routing and the routed ECO stage, the layout gate, the early sign-off on the placed DEF, the floorplan check, the equivalence proof of the routed netlist against the RTL, and the proof of the RTL against release 1.3's patched RTL. It ends with `N passed, N failed`. |
| `make bench` | The testbench runs on the RTL. |
| `make revision-equivalence` | The proof that `rtl/` equals release 1.3's RTL with its patch, both ways. |
| `make synth`, `make layout` | Synthesis, then the layout stages to GDS under `build/malaita_rc/`. |
| `make signoff` | Rebuilds the layout from a clean checkout to GDS at 800 ps and runs the sign-off command under both grades' configurations, then the project's own checks. |
| `make eco` | The change-by-metal procedure, for a change given as `ECO_RTL_PATCH` and `ECO_CHANGE`; without one, every eco target stops. None is pending. |
| `make handoff` | The hand-off views of the layout under `build/malaita_rc/handoff/`: GDS, abstract LEF, netlist, SPEF, Liberty at SS and FF, SDC by mode for each grade. |
| `make records` | The excerpts behind the run records: bank loop, worst paths, workload, placement by unit, hold-delay cells, hold at the macro inputs. |

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the
ASAP7 platform. `build/` may be a link to a cache folder; nothing under it is
committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | The RTL of revision 2, one module per file, and the SRAM and tie cell models in `rtl/models/` |
| `eco/` | The change-by-metal procedure for a next change: its planner, netlist simulation, layout stage and the base's recorded hash |
| `model/` | The C reference model, case generator and cycle estimate |
| `tb/` | The self-checking testbench |
| `tests/` | Test cases written by the model, the scan and latency testbenches |
| `constraints/` | `func.sdc` and `shift.sdc`, which read the grade's period from `CORE_PERIOD` |
| `flow/` | Layout stages, floorplan to GDS with the routed ECO, and the hand-off views |
| `scripts/` | The project's own checks, the record excerpts and the table generator |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | The sign-off configuration of each grade, their common settings and the specification's limits |
| `runs/` | The run table, the run records and `signoff.csv` |
