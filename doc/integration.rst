.. ============================================================================
.. integration.rst : what the chip needs to integrate Malaita-RC
.. ============================================================================

============================
Malaita-RC integration notes
============================

1  Block
========

``malaita_rc`` is a flat ASAP7 hard block with 19 SRAM macros. It reads
lookahead statistics from DRAM through the NoC port, sends quantizer offsets
and launch descriptors to the final-pass encoder, and is controlled through
an AHB-Lite slave on the fabric. Its function, design and timing budgets are
given in the Malaita-RC specification, and its ports and registers in the
Malaita-RC interface.

2  Clocks and resets
====================

The chip provides the clocks and resets of table 1.

.. table:: Table 1. Clocks and resets to provide

   ========  ================================  ==============================================
   Port      Requirement                       Relationship
   ========  ================================  ==============================================
   clk       900 ps, 5 ns in scan shift        balanced tree shared with the NoC port and the
                                               final-pass encoder
   hclk      2.5 ns, 5 ns in scan shift        asynchronous to clk
   rst_n     active low, at least 16 clk       asserted asynchronously, released on a clk
             cycles                            edge, shared with the NoC port and the encoder
   hresetn   active low, at least 8 hclk       synchronous to hclk, as AHB defines
             cycles
   ========  ================================  ==============================================

The core clock tree from the block's clock pin to its registers and macros
must have at most 380 ps of insertion delay at SS and at most 60 ps of skew.
The NoC port's and the encoder's interface registers sit on the same balanced
tree, because the port budgets count from the mean clock arrival.

rst_n must also reset the NoC port's AXI interface and the encoder's stream
inputs. The block drops ARVALID, RREADY and both stream valids as soon as
rst_n falls, and these neighbours must drop their own side at the same time,
so that no beat or word of an interrupted run is delivered later. If either
neighbour needs a longer reset than 16 clk cycles, the longer length applies
to the shared rst_n.

The two resets may be asserted and released independently and in any order.
Their outcomes are given in the Malaita-RC interface, section 7.

3  Neighbours
=============

The NoC port must accept INCR read bursts of up to 16 beats of 32 bytes with
ARID 0 and return the data in order. The block has no write channels, and
the write side of its NoC port must be tied off. Throughput was estimated
with the first beat 64 core cycles after the address handshake and one beat
per cycle after it.

The final-pass encoder must accept launch descriptors without waiting for
offset words. It receives a frame's descriptor before any of the frame's
offset words, and it receives the offset words of a frame in any order.

4  Hand-off views
=================

``make handoff`` writes the views of table 2 under build/.

.. table:: Table 2. Hand-off views

   ===============  ============================================================
   View             Contents
   ===============  ============================================================
   GDS              final layout with the standard cells and macros merged
   LEF              abstract with the outline, pins and routing blockages
   Liberty          timing model of the block at SS and at FF
   netlist          final Verilog netlist with the scan chains stitched
   SPEF             extracted parasitics of the final layout
   SDC              constraints of the functional and scan shift modes
   ===============  ============================================================

Both macro types have a typical timing view only. Timing through them
carries a 10% derate, and the Liberty figures that rest on it are estimates.

5  Physical integration
=======================

The outline is a rectangle of 1.6:1 with its long edge north. The AXI pins
lie on the north edge, the stream pins on the east edge, and the AHB, clock,
reset, interrupt and scan pins on the west edge. The south edge has no pins.
The block routes signals and clocks on M1 to M7 and carries its power mesh
on M8 and M9. Its supply pins are the M9 straps, where the chip grid
connects.

The block keeps its static IR drop within 3% on each rail. That analysis
assumes 2.5 mW for each 128x64 macro and 4 mW for each 64x256 macro, which
are estimates. The drop in the chip grid above the block adds to the block's
own, so the chip budget must leave the block its 3%, or the block is
analysed again to a smaller share.

6  Test
=======

Full scan uses 16 chains, balanced to within one flop, on ``scan_in[15:0]``
and ``scan_out[15:0]``. In shift mode both clocks run at 5 ns, and
``scan_en`` and ``test_mode`` are 1. ``test_mode`` holds the core reset
synchronizer released, and ``scan_en`` opens every clock gate. The chains
invert, because the scan flops have only an inverted output, and a chain
that changes clock domain passes one lockup latch. The chain order is that
of the hand-off netlist. The RTL leaves ``scan_in`` unread and ties
``scan_out`` to 0, because the chains are stitched after placement. In
functional operation ``scan_en`` and ``test_mode`` must be tied to 0.

7  Software sequence
====================

A window is run with the steps below.

1. Check that STATUS.BUSY and STATUS.PENDING are 0.
2. Write SUMMARY_BASE, RECORD_BASE, FRAME_STRIDE, GEOMETRY, FRAMES, FACTORS,
   THRESHOLDS and BANKMAP, with K and M from the bank skew table of the
   Malaita-RC specification, section 5.1. Set OPTIONS.UNCODED_ANCHOR to 1 for
   the first window of a channel and to 0 otherwise.
3. Write 0x7 to IRQ_STATUS to clear it and 0x7 to IRQ_ENABLE.
4. Write 1 to CTRL to start the run.
5. Wait for ``irq``, then read IRQ_STATUS.
6. With DONE alone, the encoder has accepted every descriptor and offset
   word of the run. With DONE and ERROR, the run saw an AXI error or had an
   invalid configuration. With ABORTED, a core reset ended the run, which
   must be started again.
7. Read RUN_CYCLES and, if wanted, STALL_CYCLES.
8. Write the set bits back to IRQ_STATUS to clear them.

The configuration of the next window can be written while a run is in
progress, because a run uses the copy taken at its START.

8  Sign-off status
==================

The sign-off command passes every check on the layout recorded in the run
table (runs/), with the figures of its run record. The README holds the
table of targets against measured results.

9  Known limitations
====================

The points below were found by the project's own runs and by reading the
design. None of them breaks a limit of the specification.

- Timing through the SRAM macros, their power and so the static IR drop
  rest on typical-only views and on the specification's assumed macro
  power, and are estimates. The IR analysis feeds each rail over the block's
  M9 supply pins.
- The Liberty models hold the functional and the scan arcs together,
  because ``scan_en`` and ``test_mode`` are left free when they are written.
  The tool drops exceptions written with ``-to`` or ``-through``, so the
  models can be tighter than the block. The SDC copies source the sign-off
  command's helper for ``at_mean_arrival``.
- ``m_axi_arready`` is not registered at the boundary (see the Malaita-RC
  interface, section 1).
- The scan flush and the reset X-check simulate the routed netlist without
  delays. They prove the chain structure and the reset values, not the shift
  timing, which static timing covers.
- The testbench checks every accumulator of the small cases but samples 314
  of 4,080 positions in the reference workload and 1,024 of 4,096 at a width
  of 256 blocks. The reset runs use the small case, and an asynchronous
  reset asserted exactly on a clock edge is not simulated.
- One mutant of the sequencer survives: a state compare that only selects
  when six scoring registers are reset. Both versions reach scoring with the
  same values, so no port or register differs.
- The equivalence reference built from the RTL holds one unknown constant,
  which the proof takes as either value. The proof passes with it.
- The bank pair channels are 21.5 um against a floor of 20 um. A netlist
  about 5% smaller would need the floorplan set again.
