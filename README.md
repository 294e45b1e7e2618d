# Malaita-RC

Malaita-RC is the rate-control and GOP sequencing engine of a multi-channel
broadcast encoder. It reads the lookahead statistics of a window of up to 64
frames over a 256-bit AXI4 read master, decides frame types and mini-GOP
lengths, propagates reference importance backward through the window in
`LANES` propagation lanes and sixteen accumulator banks, and sends per-block
quantizer offsets and launch descriptors to the final-pass encoder. Software
controls it through an AHB-Lite register port. It is one flat ASAP7 block,
`malaita_rc`, with two lanes by default, about 87,500 placed cells and 19 SRAM
macros, in two speed grades from one RTL and one layout: 1.25 GHz (800 ps core
clock) and 1.11 GHz (900 ps).

![Layout of malaita_rc](doc/layout.png)

**Release 1.2** is commit c1be99d. `make signoff` on a clean checkout
of that commit, with an empty build folder, rebuilt the block from RTL to GDS
once, closed at 800 ps, and ran the sign-off command under both grades'
configurations: **SIGNOFF PASS** under `malaita_rc_1250` and under
`malaita_rc`, and every one of the project's own checks passed at 800 ps (run
record "Release 1.2" in `runs/`). `make handoff` then built the hand-off
views, with constraints for each grade. Later commits change only documents
and run records.

Earlier releases stay buildable from their commits. The lock now also holds
the 1.25 GHz grade's limits, which those commits lack, so the file is copied
in from main first; `signoff lock` then passes on both, and their own
configuration is unchanged:

```sh
git worktree add ../malaita-rc-1.1 8c40ac2     # release 1.1, or 9e60109 for 1.0
cd ../malaita-rc-1.1
git show main:signoff/malaita_rc_1250.limits.toml > signoff/malaita_rc_1250.limits.toml
make signoff
```

## Targets and results

Every figure comes from the release run of commit c1be99d, on the one
layout. "Sign-off" rows are from the sign-off command under the grade named;
the others name the project's own check or testbench run.

| Target | Limit | 1.25 GHz grade (800 ps) | 1.11 GHz grade (900 ps) | Source |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), functional mode | 800 ps / 900 ps | setup +45.5 ps (SS), hold +5.1 ps (FF) | setup +145.5 ps (SS), hold +5.1 ps (FF) | sign-off |
| Scan shift, 5 ns on both clocks in phase | 5 ns | setup +85.5 ps (SS, `rst_n` to `m_axi_rready` within one core period), hold +5.1 ps (FF) | setup +185.5 ps, hold +5.1 ps | sign-off |
| `scan_en` in shift, 0 to 1,250 ps after the test clocks | timed to every pin | 16,566 pins, setup +2,343.3 ps (SS), hold +23.5 ps (FF) | same paths | sign-off |
| Power on the reference workload at TT | 150 mW / 135 mW | 129.6 mW (macros 90.7 mW, an estimate) | 122.2 mW (macros 87.2 mW) | sign-off |
| Placed timing at SS before the tree | within about 5% of 800 ps | -22.0 ps (2.8%) | | flow |
| Global routing overflow | none | 12 gcells after the first route, 9 after its repair (open) | | flow |
| Accumulate loop in one cycle, no exception | 800 ps | worst bank 2 at +83.4 ps at SS, bank 1 at +388.1 ps at FF (flow timing), all 16 pass | | `make bank-loop` |
| Hold-delay cells | at their causes, none on an accumulate loop | 3,730, none on a loop | | `make records` |
| Rerun cycles x lanes, reference workload | at most 320,000 | 99,859 x 2 = 199,718 | same | testbench run `workload` |
| Record-buffer read to accumulator write | at most 22 cycles | 15 (B record), 19 (P record) | same | `make latency` |
| Clock insertion / skew, macros included | 380 ps / 60 ps at SS | 288.5 / 56.7 ps at SS, 175.6 / 34.9 ps at FF | same tree | `make clock-report` |
| Clock-path slew, SS and FF, both modes | 75 ps | 71.4 ps at SS, 54.1 ps at FF | same tree | `make clock-slew` |
| Data slew, fanout, capacitance, port budgets | specification's limits | all pass | all pass | sign-off |
| SLVT share of cells | at most 32% | 12.0% of 87,471 | same | `make vt-share` |
| Outline, frozen | 1.6:1, at most 34,140 um2 | 233.712 x 146.070 um (1.600:1), 34,138 um2 | same | sign-off, `make check-floorplan` |
| Starting utilization | 62% (band 60% to 64%) | 62.3% (67.3% after scan, taps and buffers) | same | `make check-floorplan` |
| Pin sides and pin map | AXI north, streams east, the rest west | all pins on their planned edge, layer, order and pitch | same | `make check-floorplan` |
| Scan | 16 balanced chains | 16 chains, 1 lockup latch, flushed | same | `make scan-flush` |
| Routing layers, router violations | M1 to M7 signals, 0 | M2 to M7, 0 | same | flow, sign-off |
| Static IR drop per rail | at most 3% | VDD 0.70%, VSS 0.60% (estimates: macro power assumed) | VDD 0.67%, VSS 0.57% | sign-off |
| DRC, LVS | stock-block rules | 0 violations beyond stock-block rules, LVS clean | same | sign-off |
| Synthesized cells | about 83,000 (estimate; LANES set to come nearest) | 71,611 (87,471 placed with scan, tree, taps and buffers) | same | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% / 98.1%; 30 of 30 and 20 of 20 | same | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 28 checks passed | sign-off |

## Status

Closed: every target of the table but one, at both grades. The
specification, the reference model, the RTL at full size, the testbench (ten
runs, bit-exact against the model), constraints for the `func` and `shift`
modes at either grade's period, synthesis, the layout through a routed ECO
stage to GDS, the hand-off views and the project's own checks are in place.
The outline and pin map are frozen. The testbench and its cases are locked.

Open, or different from the requirements:

- Global routing ends with overflow: 12 gcells after the first route and 9
  after the repair on global routes, scattered, each one track over the
  adjusted capacity with free tracks left. Release 1.1 had 57, most in the
  crossbar's strip above banks 6 to 9, which a placement blockage now
  spreads. Six other placements and a full second global route left between
  0 and 18 after the repair, so the target stays open (run record "Release
  1.2", section 3). Detailed routing leaves no violation.
- Hold-delay cells rose to 3,730 from release 1.1's 1,922, because global
  routes now keep 18 ps of hold, where 10 ps left the ECO to place delay
  cells among finished cells past the slew limit. None lies on an
  accumulate loop.
- The update merge ahead of the crossbar is not built. Measured on the
  workload, it merged under 1% of updates, gained no throughput and lay on
  the crossbar's longest path (Malaita-RC specification, section 8.4).
- `LANES` is 2, not the planned 4. The requirements accept 2 to 4 after trial
  synthesis, and 2 comes nearest the cell estimate (run record "Trial
  synthesis and LANES").
- Figures through the SRAM macros rest on their typical-only timing views and
  are estimates, as are power and IR drop, which use the specification's
  assumed macro power.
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
| `.ci/run` | The test command. It runs `make ci`: the sign-off command's lock, design, bench, mutant and coverage checks at 800 ps and the bench at 900 ps, the latency testbench, synthesis, the layout at full size through detailed routing and the routed ECO stage, the layout gate, the early sign-off on the placed DEF, the floorplan check and the equivalence proof of the routed netlist against the RTL. It ends with `N passed, N failed`. |
| `make bench` | The testbench runs on the RTL. |
| `make synth`, `make layout` | Synthesis, then the layout stages to GDS under `build/malaita_rc/`. |
| `make signoff` | Rebuilds from a clean checkout to GDS at 800 ps and runs the sign-off command under both grades' configurations, then the project's own checks. |
| `make handoff` | The hand-off views from the final database: GDS, abstract LEF, netlist, SPEF, Liberty at SS and FF, SDC by mode for each grade. |
| `make records` | The excerpts behind the run records: bank loop, worst paths, workload, placement by unit, hold-delay cells. |

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the
ASAP7 platform. `build/` may be a link to a cache folder; nothing under it is
committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | The RTL, one module per file, and the SRAM models in `rtl/models/` |
| `model/` | The C reference model, case generator and cycle estimate |
| `tb/` | The self-checking testbench |
| `tests/` | Test cases written by the model, the scan and latency testbenches |
| `constraints/` | `func.sdc` and `shift.sdc`, which read the grade's period from `CORE_PERIOD` |
| `flow/` | Layout stages, floorplan to GDS with the routed ECO, and the hand-off views |
| `scripts/` | The project's own checks, the record excerpts and the table generator |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | The sign-off configuration of each grade, their common settings and the specification's limits |
| `runs/` | The run table, the run records and `signoff.csv` |
