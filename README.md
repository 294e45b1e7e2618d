# Malaita-RC

Malaita-RC is the rate-control and GOP sequencing engine of a multi-channel
broadcast encoder. It reads the lookahead statistics of a window of up to 64
frames over a 256-bit AXI4 read master, decides frame types and mini-GOP
lengths, propagates reference importance backward through the window in
`LANES` propagation lanes and sixteen accumulator banks, and sends per-block
quantizer offsets and launch descriptors to the final-pass encoder. Software
controls it through an AHB-Lite register port. It is one flat ASAP7 block,
`malaita_rc`, with a 1.11 GHz core clock, two lanes by default, about 84,700
placed cells and 19 SRAM macros.

![Layout of malaita_rc](doc/layout.png)

**Release 1.1** is commit 8c40ac2. `make signoff` on a clean checkout of that
commit, with an empty build folder, rebuilt the block from RTL to GDS and
gave **SIGNOFF PASS**, and every one of the project's own checks passed (run
record "Release 1.1" in `runs/`). `make handoff` then built the hand-off
views from the same build. Release 1.1 gates every macro clock pin by its
port's access, which takes the workload's power from 193.4 mW to 120.9 mW,
repairs hold at the endpoint pins, which cuts the hold-delay cells from
6,555 to 1,922, and times `scan_en` in shift mode. Later commits change only
documents and run records.

**Release 1.0** is commit 9e60109, with the figures of the run record
"Closure and release 1.0". The current lock adds the testbench and its cases
exactly as they were in 1.0, and `signoff lock` passes on that commit under
it, so release 1.0 is rebuilt and signed off as before:

```sh
git worktree add ../malaita-rc-1.0 9e60109
cd ../malaita-rc-1.0 && make signoff
```

## Targets and results

Every figure comes from the release run of commit 8c40ac2. "Sign-off" rows
are from the sign-off command; the others name the project's own check or
the testbench run that measured them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), functional mode | 900 ps; setup not below release 1.0's +25.2 ps | setup slack +52.7 ps (SS), hold slack +3.7 ps (FF) | sign-off |
| Scan shift, 5 ns on both clocks in phase | 5 ns | setup slack +777.6 ps (SS, the rst_n recovery path), hold slack +3.7 ps (FF) | sign-off |
| `scan_en` in shift, 0 to 1,250 ps after the test clocks | timed to every pin | 16,490 pins, setup +2,388.7 ps (SS), hold +17.7 ps (FF) | sign-off |
| Power on the reference workload at TT | at most 135 mW | 120.9 mW (macros 87.2 mW, an estimate) | sign-off |
| Hold-delay cells | at most half of release 1.0's 6,555, none on an accumulate loop | 1,922, none on a loop | `make records` |
| Chain 15's lockup-latch hop and `scan_out[15]` | setup and hold in shift | into the latch setup +2,315.9 ps (SS), hold +31.8 ps (FF); out of it +2,234.4 / +2,530.3 ps; `scan_out[15]` +1,815.6 / +53.7 ps (flow timing) | `make records` |
| Accumulate loop in one cycle, no exception | 900 ps | worst bank 7 at +75.4 ps at SS (flow timing), all 16 banks pass | `make bank-loop` |
| Rerun cycles x lanes, reference workload | at most 320,000 | 99,859 x 2 = 199,718 | testbench run `workload` |
| Record-buffer read to accumulator write | at most 22 cycles | 15 (B record), 19 (P record) | `make latency` |
| Clock insertion / skew, SS, macros included | 380 ps / 60 ps | 272.0 ps / 50.7 ps | `make clock-report` |
| Clock-path slew, SS and FF, both modes | 75 ps | 71.2 ps at SS, 61.3 ps at FF | `make clock-slew` |
| Data slew, fanout, capacitance, port budgets | specification's limits | all pass | sign-off |
| SLVT share of cells | at most 32% | 8.6% | `make vt-share` |
| Outline, frozen | 1.6:1, at most 34,140 um2 | 233.712 x 146.070 um (1.600:1), 34,138 um2 | sign-off, `make check-floorplan` |
| Starting utilization | 62% (band 60% to 64%) | 61.9% | `make check-floorplan` |
| Pin sides and pin map | AXI north, streams east, the rest west | 580 pins on their planned edge, layer, order and pitch | `make check-floorplan` |
| Scan | 16 balanced chains | 16 chains of 1,026 or 1,027 flops, 1 lockup latch | `make scan-flush` |
| Routing layers, router violations | M1 to M7 signals, 0 | M2 to M7, 0 | flow, sign-off |
| Static IR drop per rail | at most 3% | VDD 0.67%, VSS 0.57% (estimates: macro power assumed) | sign-off |
| DRC, LVS | stock-block rules | 0 violations beyond stock-block rules, LVS clean | sign-off |
| Synthesized cells | about 83,000 (estimate; LANES set to come nearest) | 70,423 (84,738 placed with scan, tree, taps and buffers) | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% / 98.1%; 30 of 30 and 20 of 20 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | sign-off |

## Status

Closed: every target of the table. The specification, the reference model,
the RTL at full size, the testbench (ten runs, bit-exact against the model),
constraints for the `func` and `shift` modes with design-rule limits,
synthesis, the layout through a routed ECO stage to GDS, the hand-off views
and the project's own checks are in place. The outline and pin map are
frozen with the RTL. The testbench and its cases are locked.

Open, or different from the requirements:

- The update merge ahead of the crossbar is not built. Measured on the
  workload, it merged under 1% of updates, gained no throughput and lay on
  the crossbar's longest path (Malaita-RC specification, section 8.4).
- `LANES` is 2, not the planned 4. The requirements accept 2 to 4 after trial
  synthesis, and 2 comes nearest the cell estimate (run record "Trial
  synthesis and LANES").
- Figures through the SRAM macros rest on their typical-only timing views and
  are estimates, as are power and IR drop, which use the specification's
  assumed macro power.
- Two thirds of the remaining hold-delay cells pad macro inputs, which hold
  for 50 ps after their clock. The macro clocks lead the registers around
  them only as far as the skew limit and the feed slew allow (run record
  "Release 1.1", section 3).
- The flow times both corners in one session, in which the timer drops the
  fast corner's arcs of the RVT XOR2 and XNOR2 cells, so the flow's hold at
  up to 140 endpoints read up to 9 ps optimistic on release 1.0's layout.
  Sign-off, one corner at a time, is not affected.
- The other known limitations are listed in the Malaita-RC integration
  notes, section 9. Nothing is pending in `signoff/`.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command. It runs `make ci`: the sign-off command's lock, design, bench, mutant and coverage checks, the latency testbench, synthesis, the layout at full size through detailed routing and the routed ECO stage, the layout gate, the early sign-off on the placed DEF, the floorplan check and the equivalence proof of the routed netlist against the RTL. It ends with `N passed, N failed`. |
| `make bench` | The testbench runs on the RTL. |
| `make synth`, `make layout` | Synthesis, then the layout stages to GDS under `build/malaita_rc/`. |
| `make signoff` | Rebuilds from a clean checkout to GDS and runs the sign-off command and the project's own checks. |
| `make handoff` | The hand-off views from the final database: GDS, abstract LEF, netlist, SPEF, Liberty at SS and FF, SDC by mode. |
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
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Layout stages, floorplan to GDS with the routed ECO, and the hand-off views |
| `scripts/` | The project's own checks, the record excerpts and the table generator |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | The sign-off configuration, the specification's limits and the pending list |
| `runs/` | The run table, the run records and `signoff.csv` |
