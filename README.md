# Malaita-RC

Malaita-RC is the rate-control and GOP sequencing engine of a multi-channel
broadcast encoder. It reads the lookahead statistics of a window of up to 64
frames over a 256-bit AXI4 read master, decides frame types and mini-GOP
lengths, propagates reference importance backward through the window in
`LANES` propagation lanes and sixteen accumulator banks, and sends per-block
quantizer offsets and launch descriptors to the final-pass encoder. Software
controls it through an AHB-Lite register port. It is one flat ASAP7 block,
`malaita_rc`, with a 1.11 GHz core clock, two lanes by default, about 86,000
placed cells and 19 SRAM macros.

![Layout of malaita_rc](doc/layout.png)

The block is **signed off**: `make signoff` on a clean checkout of commit
09c7c97 rebuilt it to GDS and gave SIGNOFF PASS, and every one of the
project's own checks passed (run record "Sign-off from a clean checkout" in
`runs/`). Later commits changed only documents, run records and comment lines.

## Targets and results

Figures come from the sign-off of commit 09c7c97, whose layout is identical to
that of commit 58b7f4d. "Sign-off" rows are from the sign-off command; the
others name the project's own check or the testbench run that measured them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), both modes | 900 ps | setup slack +23.3 ps (SS), hold slack +9.2 ps (FF) | sign-off |
| Rerun cycles x lanes, reference workload | at most 320,000 | 99,859 x 2 = 199,718 | testbench run `workload` |
| Record-buffer read to accumulator write | at most 22 cycles | 15 (B record), 19 (P record) | `make latency` |
| Clock insertion / skew, SS, macros included | 380 ps / 60 ps | 261.5 ps / 36.7 ps | `make clock-report` |
| SLVT share of cells | at most 32% | 5.9% | `make vt-share` |
| Outline and starting utilization | 1.6:1, 62% | 233.7 x 146.1 um (1.600:1), 61.9% | `make check-floorplan` |
| Scan | 16 balanced chains | 16 chains of 1,026 or 1,027 flops, 1 lockup latch | `make scan-flush` |
| Router violations | 0 | 0 | flow |
| Synthesized cells | about 83,000 (estimate; LANES set to come nearest) | 70,571 (86,129 placed with scan, tree, taps and buffers) | sign-off |
| Static IR drop per rail | at most 3% | VDD 1.24%, VSS 1.07% (estimates: macro power assumed) | sign-off |
| Port budgets, clock slew, DRC, LVS | specification's limits | all pass (0 DRC violations beyond stock-block rules; the kit has no antenna rules) | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% / 98.1%; 30 of 30 and 19 of 20 | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | sign-off |

## Status

Closed: every target of the table, with the specification, the reference
model, the RTL at full size, the testbench (ten runs, bit-exact against the
model), constraints for the `func` and `shift` modes, synthesis, the layout
through GDS, the hand-off views and the project's own checks. The RTL is
frozen: later RTL changes need a reason from a report, a review or a failing
test.

Open: nothing is pending in `signoff/`. The known limitations are listed in
the Malaita-RC integration notes, section 9. In short, figures through the
SRAM macros rest on their typical-only timing views and are estimates, as
are power and IR drop, which use the specification's assumed macro power, and
one mutant of the sequencer survives because it changes no port or register.

## Using the repository

| Command | What it does |
|---|---|
| `.ci/run` | The test command. It runs `make ci`: the sign-off command's lock, design, bench and mutant checks, the latency testbench, synthesis, the layout at full size through detailed routing, the layout gate, the early sign-off on the placed DEF, the floorplan check and the equivalence proof of the routed netlist against the RTL. It ends with `N passed, N failed`. |
| `make bench` | The testbench runs on the RTL. |
| `make synth`, `make layout` | Synthesis, then the layout stages to GDS under `build/malaita_rc/`. |
| `make handoff` | The hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode. |
| `make signoff` | Rebuilds from a clean checkout to GDS and runs the sign-off command and the project's own checks. |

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
| `flow/` | Layout stages, floorplan to GDS, and the hand-off views |
| `scripts/` | The project's own checks and the table generator |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | The sign-off configuration, the specification's limits and the pending list |
| `runs/` | The run table and the run records |
