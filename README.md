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

**Release 1.3** is commit ab9fb10. It is release 1.2's block laid out again
with 1,120 spare cells in its base layers, the base, and then changed by
metal alone: OPTIONS.GOP_MAX now limits the mini-GOP length, and ID reads
revision 0x0002. `make signoff` on a clean checkout of that commit rebuilt
the base from RTL to GDS, checked its DEF against the hash recorded at the
base's sign-off, applied the patch on spares, and ran the sign-off command
under both grades' configurations on the patched layout: **SIGNOFF PASS**
under `malaita_rc_1250` and under `malaita_rc`, with `frozen` passed (no
cell added, removed, resized or moved), and every one of the project's own
checks passed at 800 ps (run record "Release 1.3" in `runs/`). The base
alone, commit c31adf2, gave SIGNOFF PASS under both configurations as
well. Later commits change only CI's package list, the name of the
hand-off target (`make handoff` now builds the patched layout's views, which
the release commit builds with `make eco-handoff`), documents and run
records.

Earlier releases stay buildable from their commits. Release 1.2 (c1be99d)
passes the present lock as it stands; releases 1.1 (8c40ac2) and 1.0
(9e60109) lack the 1.25 GHz grade's limits, which are copied in from main
first, and their own configuration is unchanged:

```sh
git worktree add ../malaita-rc-1.2 c1be99d     # release 1.2
cd ../malaita-rc-1.2 && make signoff

git worktree add ../malaita-rc-1.1 8c40ac2     # release 1.1, or 9e60109 for 1.0
cd ../malaita-rc-1.1
git show main:signoff/malaita_rc_1250.limits.toml > signoff/malaita_rc_1250.limits.toml
make signoff
```

## Targets and results

Every figure comes from the release run of commit ab9fb10, on the patched
layout, unless the row names the base. "Sign-off" rows are from the
sign-off command under the grade named; the others name the project's own
check, the flow or the testbench run.

| Target | Limit | 1.25 GHz grade (800 ps) | 1.11 GHz grade (900 ps) | Source |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), functional mode | 800 ps / 900 ps | setup +47.6 ps (SS), hold +5.9 ps (FF) | setup +147.6 ps (SS), hold +5.9 ps (FF) | sign-off |
| Scan shift, 5 ns on both clocks in phase | 5 ns | setup +104.5 ps (SS, `rst_n` to `m_axi_arvalid` within one core period), hold +5.9 ps (FF) | setup +204.5 ps, hold +5.9 ps | sign-off |
| Change by metal on the base | no cell added, removed, resized or moved; base layers, clock tree, ports, pins, pin order and outline kept | 0, 0, 0, 0; 87 nets rerouted; all kept | same layout | sign-off `frozen` |
| Patched paths | within the period | worst +129.3 ps at SS, hold +15.9 ps at FF | | flow, `eco/apply.tcl` |
| Power on the reference workload at TT | 150 mW / 135 mW | 130.2 mW (macros 90.7 mW, an estimate) | 122.7 mW (macros 87.2 mW) | sign-off |
| Spare cells | about 1% of cells, a complete group within about 20 um | 1,120 cells in 70 groups (1.2%), 136.9 um2; 19.4 um at most on the base; 44 used by the patch, 57 groups still complete | same | `make spare-reach`, `make eco-checks` |
| Placed timing at SS before the tree | within about 5% of 800 ps | -61.3 ps (7.7%, open) at global placement, in the offset unit; routed +39.3 ps (flow) and +47.6 ps (sign-off) | | flow |
| Global routing overflow | none | 7 gcells after the first route, 3 after its repair (open) | | flow |
| Accumulate loop in one cycle, no exception | 800 ps | worst bank 5 at +59.4 ps at SS, bank 3 at +378.4 ps at FF (flow timing), all 16 pass | | `make bank-loop` |
| Hold-delay cells | at their causes, none on an accumulate loop | 2,116, none on a loop (aim 1,922 or fewer, open) | | `make records` |
| Rerun cycles x lanes, reference workload | at most 320,000 | 99,859 x 2 = 199,718 | same | testbench run `workload` |
| Record-buffer read to accumulator write | at most 22 cycles | 15 (B record), 19 (P record) | same | `make latency` |
| Clock insertion / skew, macros included | 380 ps / 60 ps at SS | 292.8 / 53.1 ps at SS, 177.2 / 34.8 ps at FF | same tree | `make clock-report` |
| Clock-path slew, SS and FF, both modes | 75 ps | 72.3 ps at SS, 52.5 ps at FF | same tree | `make clock-slew` |
| Data slew, fanout, capacitance, port budgets | specification's limits | all pass | all pass | sign-off |
| SLVT share of cells | at most 32% | 11.8% of 87,328 | same | `make vt-share` |
| Outline, frozen | 1.6:1, at most 34,140 um2 | 233.712 x 146.070 um (1.600:1), 34,138 um2 | same | sign-off, `make check-floorplan` |
| Starting utilization | 62% (band 60% to 64%) | 62.3% (68.9% after scan, spares, taps and buffers) | same | `make check-floorplan` |
| Pin sides and pin map | AXI north, streams east, the rest west | all pins on their planned edge, layer, order and pitch | same | `make check-floorplan` |
| Scan | 16 balanced chains | 16 chains with the spare flops, 1 lockup latch, flushed with 1,112 bits each | same | `make scan-flush` |
| Routing layers, router violations | M1 to M7 signals, 0 | M2 to M7, 0 | same | flow, sign-off |
| Static IR drop per rail | at most 3% | VDD 0.70%, VSS 0.60% (estimates: macro power assumed) | VDD 0.67%, VSS 0.57% | sign-off |
| DRC, LVS | stock-block rules | 0 violations beyond stock-block rules, LVS clean | same | sign-off |
| Synthesized cells | about 83,000 (estimate; LANES set to come nearest) | 71,579 for the base, 71,428 for the new RTL (87,328 placed with scan, spares, tree, taps and buffers) | same | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.0% / 98.1%; 30 of 30 and 20 of 20 | same | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (frozen and record among them) | SIGNOFF PASS, 30 checks passed | sign-off |

## Status

Closed: every target of the table but three, at both grades. The
specification, the reference model, the RTL at full size, the testbench
(twelve runs, bit-exact against the model), constraints for the `func` and
`shift` modes at either grade's period, synthesis, the layout with spare
cells through a routed ECO stage to GDS, the change by metal on the base's
final database, the hand-off views and the project's own checks are in
place. The outline and pin map are frozen. The test cases are locked.

Open, or different from the requirements:

- Global routing ends with overflow: 7 gcells after the first route and 3
  after the repair on global routes, scattered single-track excesses.
  Detailed routing leaves no violation, and the change by metal reroutes
  only its 87 nets.
- Hold-delay cells are 2,116, down from release 1.2's 3,730 but above
  release 1.1's 1,922, which the review of 1.2 set as the aim. The excess is
  at the macro pins, whose 50 ps hold the skew window bounds. None lies on
  an accumulate loop.
- The clock checks pass with little room: skew 53.1 ps of 60 and clock-path
  slew 72.3 ps of 75 at SS.
- Global placement of the base read -61.3 ps at SS (7.7% of 800 ps, against
  about 5%), on the offset unit's result memory; release 1.2's netlist read
  -22.0 ps. The placement estimate moves by tens of ps between netlists that
  differ in a few cells (here the 32 revision ties), and the routed layout
  meets 800 ps with +47.6 ps at sign-off.
- The update merge ahead of the crossbar is not built. Measured on the
  workload, it merged under 1% of updates, gained no throughput and lay on
  the crossbar's longest path (Malaita-RC specification, section 8.4).
- `LANES` is 2, not the planned 4. The requirements accept 2 to 4 after trial
  synthesis, and 2 comes nearest the cell estimate (run record "Trial
  synthesis and LANES").
- Figures through the SRAM macros rest on their typical-only timing views and
  are estimates, as are power and IR drop, which use the specification's
  assumed macro power.
- The patch finds the base nets that it takes by random simulation, which
  proves nothing on its own; the sign-off command's equivalence and RTL
  checks and the project's own equivalence run prove the patched netlist
  against the new RTL. The project's own run renames the spare flops after
  the registers that they hold, in a copy of the netlist.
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
| `.ci/run` | The test command. It runs `make ci`: the sign-off command's lock, design, bench, mutant and coverage checks at 800 ps and the bench at 900 ps, the latency testbench, synthesis, the base layout at full size through detailed routing and the routed ECO stage, the layout gate, the early sign-off on the placed DEF, the floorplan check, the equivalence proof of the base's routed netlist against the base RTL, the change by metal on that base, the sign-off command's frozen check on it and the equivalence proof of the patched netlist against the new RTL. It ends with `N passed, N failed`. |
| `make bench` | The testbench runs on the RTL. |
| `make synth`, `make layout` | Synthesis, then the layout stages to GDS under `build/malaita_rc/`. |
| `make signoff` | Rebuilds the base from a clean checkout to GDS at 800 ps, checks its DEF against the recorded hash, applies the change by metal, and runs the sign-off command under both grades' configurations on the patched layout, then the project's own checks. |
| `make eco` | The change by metal on the base's final database, under `build/eco/`: the patched RTL copy, the plan on spares, the patched layout and its GDS. `make eco-checks` and `make eco-equivalence` run the own checks and the proof on it. |
| `make handoff` | The hand-off views of the released, patched layout under `build/eco/handoff/`: GDS, abstract LEF, netlist, SPEF, Liberty at SS and FF, SDC by mode for each grade. `make handoff-views` builds the same views of the base. |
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
| `rtl/` | The base RTL, one module per file, and the SRAM and tie cell models in `rtl/models/` |
| `eco/` | The change by metal: the RTL patch, the gate-level patch on spares, its planner and the layout stage |
| `model/` | The C reference model, case generator and cycle estimate |
| `tb/` | The self-checking testbench |
| `tests/` | Test cases written by the model, the scan and latency testbenches |
| `constraints/` | `func.sdc` and `shift.sdc`, which read the grade's period from `CORE_PERIOD` |
| `flow/` | Layout stages, floorplan to GDS with the routed ECO, and the hand-off views |
| `scripts/` | The project's own checks, the record excerpts and the table generator |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | The sign-off configuration of each grade, their common settings and the specification's limits |
| `runs/` | The run table, the run records and `signoff.csv` |
