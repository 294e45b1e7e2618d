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

   ========  ==================================  ==============================================
   Port      Requirement                         Relationship
   ========  ==================================  ==============================================
   clk       900 ps (1.11 GHz grade) or 800 ps   balanced tree shared with the NoC port and the
             (1.25 GHz grade), 5 ns in scan      final-pass encoder
             shift
   hclk      2.5 ns, 5 ns in scan shift          asynchronous to clk
   rst_n     active low, at least 16 clk         asserted asynchronously, released on a clk
             cycles                              edge, shared with the NoC port and the encoder
   hresetn   active low, at least 8 hclk         synchronous to hclk, as AHB defines
             cycles
   ========  ==================================  ==============================================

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

One layout serves both speed grades. ``make handoff`` builds the views of
table 2 from the final database of the layout and writes them under
build/malaita_rc/handoff/. None of them is kept under version control. The
timing models do not depend on the core period, and the constraints are
written once for each grade. The figures of this section were taken on the
layout of release 1.4, and the few that are still release 1.2's are marked
as such.

.. table:: Table 2. Hand-off views

   =========================  ============  ===========  ==========================================
   File                       View          Corner       Contents
   =========================  ============  ===========  ==========================================
   malaita_rc.gds             layout                     copy of the final GDS, with the standard
                                                         cells and macros merged
   malaita_rc.lef             abstract                   outline, pins and routing blockages
   malaita_rc.v               netlist                    copy of the final netlist, with the scan
                                                         chains stitched
   malaita_rc.spef            parasitics                 copy of the final extraction
   malaita_rc_ss.lib          timing model  SS           functional mode, both grades
   malaita_rc_ff.lib          timing model  FF           functional mode, both grades
   malaita_rc_func.sdc        constraints   SS and FF    functional mode at 900 ps (1.11 GHz),
                                                         references resolved
   malaita_rc_shift.sdc       constraints   SS and FF    scan shift mode of the 1.11 GHz grade,
                                                         references resolved
   malaita_rc_1250_func.sdc   constraints   SS and FF    functional mode at 800 ps (1.25 GHz),
                                                         references resolved
   malaita_rc_1250_shift.sdc  constraints   SS and FF    scan shift mode of the 1.25 GHz grade,
                                                         references resolved
   =========================  ============  ===========  ==========================================

4.1  Timing models
------------------

Each model is written in a session of its own, with the final database, the
final SPEF and the libraries of its corner only. With a second corner
loaded, the fast model would take the slow corner's clock-to-output times.
The session reads the functional constraints with the clock tree built and
without their ``set_driving_cell`` lines, because the model writer counts an
input's driver into every arc, the clock ports' included. Both models hold
the arcs of table 3, whose groups were counted by timing type in each model
of release 1.4.

.. table:: Table 3. Timing model arcs

   ==============================  ======  ===========================================
   Arc                             Groups  Pins
   ==============================  ======  ===========================================
   setup                           334     every input that a flop reads, rst_n
                                           included, against its clock
   hold                            333     the same inputs without rst_n
   clock to output, late and       284     the 142 outputs that a flop drives
   early
   combinational, late and early   8       rst_n to ``m_axi_arvalid``,
                                           ``m_axi_rready``, ``fp_ofs_valid``
                                           and ``fp_lch_valid``
   clock tree path, min and max    4       clk and hclk
   minimum period and pulse width  4       clk and hclk
   ==============================  ======  ===========================================

The combinational arcs are the paths by which the four valid outputs drop
as soon as rst_n falls (section 2). The 97 constant outputs have no arcs. They are the zero fields of both stream
words, the upper four bits of ``m_axi_arlen``, the five low bits of
``m_axi_araddr`` and the fixed AXI attributes (``m_axi_arid``,
``m_axi_arsize``, ``m_axi_arburst``, ``m_axi_arcache`` and
``m_axi_arprot``). ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are never read and
have no arcs either.

The models have the limits below, which each model's header repeats.

- ``scan_en`` and ``test_mode`` are held at 0, so they have no arcs.
  Shift-mode models, written for comparison on the layout of commit 09c7c97
  before release 1.0, added no arc. They lacked the arcs of
  ``m_axi_rready``, which test mode holds constant, and their other arcs lay
  within 1.4 ps of the functional ones, except the earliest clock-to-output
  of ``m_axi_arvalid``, which came up to 33 ps later. The functional models
  therefore serve shift timing at the chip, with the periods of the shift
  constraints, and no shift model is handed off. The comparison has not been
  repeated on a later layout.
- Setup and hold arcs include the block's derates. Clock-to-output and clock
  tree arcs have none, so the chip's own cell derate applies to them.
- The crossings between clk and hclk lie inside the block. Their bound of
  one core period (900 ps at 1.11 GHz, 800 ps at 1.25 GHz) and their dropped
  hold checks reach no port. The same bound on the wires of ``rst_n`` is not
  held either. Its arcs are the recovery check of the reset synchronizer
  against clk, written as a setup arc, and the combinational arcs to the
  four valid outputs.
- The minimum periods of the models (clk 748.1 ps at SS and 442.7 ps at
  FF, hclk 941.5 ps and 500.6 ps) include the paths through
  the macros, which rest on the macros' typical views. They are estimates.
  No port arc passes through a macro.

4.2  Constraints
----------------

Each grade's constraints are handed off as one file for each mode, which a
chip team's tools read alone. The mode's constraints are read at the grade's
core period on the final database with the clock tree built, at both
corners, so that every port budget resolves to a named register clock pin
near the mean clock arrival. The file is then written from the loaded
design. It no longer sources the sign-off command's helper, and it begins
with a ruled banner that names the mode and the core period and with
``set_units`` in ps and fF. Its driving cells name no library, so that a
session with only one corner's libraries reads them too.

``make handoff`` reads each file back into a session of its own with only the
hand-off netlist, the libraries of both corners and the SPEF. It compares
the worst setup and hold slack of each corner, the worst slack through every
port and register data pin, and the warnings of ``check_setup`` with those of
the session that wrote the file. A figure more than 1 ps apart, or a file that
still refers to the helper, fails the target. On release 1.4's layout both
files of each grade gave back all 53,709 figures within 1 ps, those of
table 4 among them. Each grade's files keep reports of their own, named
after the file (build/malaita_rc/reports/handoff_FILE_timing.txt and
_readback.txt).
OpenSTA read the functional file of the layout of commit 09c7c97, before
release 1.0, and that reading has not been repeated.

.. table:: Table 4. Read-back of the hand-off constraints

   =========================  ========  ===========  ===========  =================  ================
   File                       Grade     Mode         Layout       Worst setup at SS  Worst hold at FF
   =========================  ========  ===========  ===========  =================  ================
   malaita_rc_func.sdc        1.11 GHz  functional   release 1.4  152.0 ps           6.0 ps
   malaita_rc_shift.sdc       1.11 GHz  scan shift   release 1.4  218.6 ps           6.0 ps
   malaita_rc_1250_func.sdc   1.25 GHz  functional   release 1.4  52.0 ps            6.0 ps
   malaita_rc_1250_shift.sdc  1.25 GHz  scan shift   release 1.4  118.6 ps           6.0 ps
   =========================  ========  ===========  ===========  =================  ================

The files keep the block's own port environment, a BUFx4 driver on every
input and 5 fF on every output, which the chip replaces with its own. The
reference pins are cells of the final netlist, so the files are written again
whenever the layout changes.

4.3  Abstract
-------------

The abstract's SIZE is the frozen outline of 233.712 x 146.070 um. It has one
pin for each port, and each layer in use, M1 to M9 and the threshold
implants, is blocked over the whole outline apart from the pins. The chip
therefore routes around the block and joins its supplies at the M9 pins.
``make handoff`` checks that SIZE equals the outline, that every port has a
pin with shapes and that every signal pin lies on the outline's edge. The pin
map, with each interface's edge and order, is given in the Malaita-RC
specification, section 11.4.

4.4  Clock entry and insertion delay
------------------------------------

Both clocks enter on the west edge on M4, clk at y = 73.02 um and hclk at
y = 92.03 um. Table 5 gives the insertion delay from each clock pin, which
the chip's tree must balance against. It is the same in both grades. Earliest
and latest are the models' clock tree arcs at an ideal input edge, without
derates, and the earliest clk arc ends at a macro clock pin. The mean is the
register arrival midway between early and late, from which the port budgets
count.

.. table:: Table 5. Insertion delay from the clock pins

   =======  ======  ==========  ==========  ==========
   Clock    Corner  Earliest    Mean        Latest
   =======  ======  ==========  ==========  ==========
   clk      SS      182.5 ps    228.1 ps    262.5 ps
   clk      FF      111.1 ps    141.0 ps    161.0 ps
   hclk     SS      208.5 ps    225.9 ps    246.9 ps
   hclk     FF      125.0 ps    135.8 ps    153.6 ps
   =======  ======  ==========  ==========  ==========

In release 1.2's models an input transition of 80 ps at the clock pin added
17 to 18 ps to the clk figures at SS and 10 ps at FF.

The 19 macros hang on the same clk tree, each macro clock pin behind a clock
gate of its own (ICGx8DC). The gates are hung so that the macro clocks lead
the registers around them (the Malaita-RC specification, section 10.2). Of
the 35 gates, 31 take their clock through a buffer, placed beside the gate,
halfway along its feed or beside the feed's driver, and 4 are fed directly.
With the block's derates, the project's clock report gives the clk tree
271.4 ps of insertion and 50.4 ps of skew at SS, macros included, against
the limits of section 2. In the same report the latest arrivals at the macro
clock pins average 229.9 ps at SS and 139.1 ps at FF, against 255.9 ps and
156.4 ps over all clk pins. The macros' clock pin loads come from their
typical views, so their arrivals are estimates. Buffers at the root of the
hclk tree bring its mean arrival to within 2.2 ps of that of clk at SS and
5.2 ps at FF (table 5), so that the two clocks, driven in phase in scan
shift, arrive together at the registers.

4.5  Port budgets
-----------------

The budget of each interface in each grade is given in the Malaita-RC
specification, section 12.1, table 18. Outside the block, only the scan port
budgets differ between the grades. Each grade's hand-off constraints hold its
budgets against the reference pins of section 4.2. A budget counts from the
mean clock arrival of table 5, so the interface registers of the NoC port and
the final-pass encoder must be clocked that long after the block's clk pin.

4.6  Supplies
-------------

The supply pins are VDD and VSS, vertical M9 straps 1.6 um wide at a pitch of
5.4 um each (42 for VDD, 43 for VSS). The models give VDD as 0.63 V at SS and
0.77 V at FF. The block's static IR drop stays within 3% on each rail, fed
over these pins. That analysis assumes 2.5 mW for each two-port 128x64
macro and 4 mW for each 64x256 macro, 52 mW for the 19 macros, and these
figures are estimates. Table 6 gives the power on the reference workload at
TT and the static IR drop that sign-off computed for each grade, with the
assumed macro power included. Each macro clock pin gets an edge only in a
cycle that uses its port, which keeps the macros' share down. The drop in
the chip grid above the block adds to the block's own, so the chip budget
must leave the block its 3%, or the block is analysed again to a smaller
share.

.. table:: Table 6. Power and static IR drop of each grade

   ===================================  ==========  ==========
   Figure                               1.11 GHz    1.25 GHz
   ===================================  ==========  ==========
   power on the reference workload, TT  122.6 mW    130.1 mW
   of which in the macros               87.2 mW     90.7 mW
   the specification's limit            135 mW      150 mW
   static IR drop, VDD                  0.67%       0.70%
   static IR drop, VSS                  0.57%       0.60%
   ===================================  ==========  ==========

4.7  Resets and test controls at the chip
-----------------------------------------

The chip drives the resets and test controls as table 7 gives. The reset
lengths and the sharing of ``rst_n`` are given in section 2.

.. table:: Table 7. Resets and test controls at the chip

   ==========  ========================================  ========================================
   Port        At the chip                               Arcs in the models
   ==========  ========================================  ========================================
   rst_n       asserted asynchronously, released on a    recovery against clk, no removal check
               clk edge
   hresetn     synchronous to hclk                       setup and hold against hclk
   test_mode   0 in functional operation, 1 throughout   none
               a scan test
   scan_en     0 in functional operation, 1 while the    none
               chains shift
   ==========  ========================================  ========================================

``scan_en`` reaches every scan flop and stage clock gate through its own
buffer tree. Shift mode gives it an input budget of 0 to 1,250 ps against the
core clock's mean arrival in both grades (the Malaita-RC specification,
section 10.6), and sign-off times it to all of those pins (16,566 on release
1.2's layout), with both the shift and the capture paths at 5 ns. On release
1.4's layout the shift constraints of the 1.25 GHz grade, read at both
corners in the session that writes them, give ``scan_en`` a worst setup slack
of +2,548.8 ps and a worst hold slack of +19.2 ps. The chip must therefore
move ``scan_en`` no later than 1,250 ps after the test clocks' edge at the
block's pins and never before it. The scan chains are described in section
6.

5  Physical integration
=======================

The outline is a rectangle of 1.6:1 with its long edge north. The block
routes signals and clocks on M1 to M7 and carries its power mesh on M8 and
M9. The outline's size and the pins are given with the abstract in section
4.3, and the supply pins in section 4.6.

6  Test
=======

Full scan uses 16 chains, balanced to within one flop, on ``scan_in[15:0]``
and ``scan_out[15:0]``. In shift mode both clocks run at 5 ns from one
source, and ``scan_en`` and ``test_mode`` are 1. ``test_mode`` holds the core
reset synchronizer released and opens the macros' clock gates, and
``scan_en`` opens every stage clock gate. The
chains invert, because the scan flops have only an inverted output. Chain 15
passes from core flops through one lockup latch to the fabric's flops, so
``scan_out[15]`` is launched by hclk. The chain order is that of the hand-off
netlist. The RTL leaves ``scan_in`` unread and ties ``scan_out`` to 0,
because the chains are stitched after placement.

7  Software sequence
====================

A window is run with the steps below.

1. Check that STATUS.BUSY and STATUS.PENDING are 0.
2. Write SUMMARY_BASE, RECORD_BASE, FRAME_STRIDE, GEOMETRY, FRAMES, FACTORS,
   THRESHOLDS and BANKMAP, with K and M from the bank skew table of the
   Malaita-RC specification, section 5.1. Set OPTIONS.UNCODED_ANCHOR to 1 for
   the first window of a channel and to 0 otherwise, and OPTIONS.GOP_MAX to
   the longest mini-GOP wanted (1 to 3 frames), or to 0 for the default of
   four.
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

The sign-off configurations of both grades, 1.25 GHz at 800 ps and 1.11 GHz
at 900 ps, give SIGNOFF PASS on the release layout of commit b72dfd5,
which is laid out from the RTL of revision 2 with every spare group free.
The figures are in its run record and the run table (runs/). Release 1.3's
layout, the base of commit c31adf2 changed by metal, gave SIGNOFF PASS
under both with frozen passed. The README holds the table of targets
against measured results.

A miss of the project's own checks stands in signoff/pending, one row each
under the name of the check and its item, with its figure, the limit or
aim, the cause and the run that measured it. ``make signoff`` and ``make
l4-checks`` read that list: a listed miss is reported as open, and an
unlisted miss or a row under which nothing failed fails the run.

Every own check ends with a completion line, ``complete, verdicts: N``,
once it has judged all of its items, N being the number of verdict lines
that it set out to print. A check of several scripts or sessions first
prints ``parts: N``, runs every part even after one has failed, and ends
each part with a completion line of its own. A check whose completion
lines are missing, too few, or disagree with the verdict lines before them
fails the run whatever the list holds, so that a check that crashed,
stopped on a missing input or skipped an item is never taken as open.

9  Known limitations
====================

The points below were found by the project's own runs and by reading the
design. None of them breaks a limit of the specification.

- Timing through the SRAM macros, their power and so the static IR drop
  rest on typical-only views and on the specification's assumed macro
  power, and are estimates. The IR analysis feeds each rail over the block's
  M9 supply pins.
- The Liberty models are functional, with ``scan_en`` and ``test_mode`` at
  0, and hold none of the block's exceptions (section 4.1). The hand-off
  constraints fix each port budget to one register clock pin of the final
  netlist. Read in OpenSTA rather than the layout tool's timer, the
  functional files of the layout of commit 09c7c97, before release 1.0, gave
  hold slack at FF about 3 ps smaller (6.6 against 9.5 ps). The reading has
  not been repeated since.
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
- Global routing of the release layout ends with 3 overflowed gcells
  after the repair on global routes (7 before it), where
  the layout flow aims at none (listed in signoff/pending). Detailed
  routing ends with no violations.

10  Revisions and spare cells
=============================

ID[15:0] gives the revision, which names the function, as table 8 lists.
Revision 2 came first as the change by metal of release 1.3, made on spare
cells of that release's base, and is in the base layers from release 1.4.

.. table:: Table 8. Revisions

   ========  ============================================  ===================================
   ID[15:0]  Function                                      Layouts
   ========  ============================================  ===================================
   0x0001    without OPTIONS.GOP_MAX (bits 2:1 read 0)     releases 1.0 to 1.2 and the base
                                                           of release 1.3
   0x0002    with OPTIONS.GOP_MAX                          release 1.3 by metal on that base,
                                                           release 1.4 in the base layers
   ========  ============================================  ===================================

The layout of release 1.4 holds the spare groups of the Malaita-RC
specification, section 14.1, whose tables 22 and 23 give their contents and
count. Every group is free, with its inputs tied low and its outputs open,
and the revision ties are kept, so that a later change by metal can set a
new revision. ``make spare-reach`` writes the map of every group, with its
place and the spares that it holds free, to
build/malaita_rc/reports/spare_map.txt.

11  Four-lane derivative
========================

The four-lane derivative, ``malaita_rc_l4``, is the block with four
propagation lanes at 900 ps (Malaita-RC specification, section 15). Its
ports, clocks, modes, port budgets, reset and test controls, register map
and software sequence are those of the two-lane block, and the cell keeps
the module name ``malaita_rc``. ID and LANES read as for the two-lane
block, LANES giving 4. Its outline is 303.264 x 189.540 um, with the pins on
the same edges and in the same order. Inside, the four lanes are one
hardened block placed four times, so the chip sees one flat cell.

Release 1.10 drew the derivative's floorplan again, with the record
buffers at the east end of the north band. The 323 AXI pins on the north
edge keep their order and pitch but now run from x = 206.508 to 299.244
um, over the record buffers, each 101.232 um east of its place on release
1.9's top. That is the largest move of any pin. The side pins keep their
places. The hand-off LEF and the pin map in
build/malaita_rc_l4/reports/pin_map.txt give the places.

``make handoff`` also writes the derivative's views of table 9 under
build/malaita_rc_l4/handoff/malaita_rc_l4/.

.. table:: Table 9. Hand-off views of the derivative

   ==========================  ============  ======  ==========================================
   File                        View          Corner  Contents
   ==========================  ============  ======  ==========================================
   malaita_rc_l4.gds           layout                the top's GDS with the four lanes merged
   malaita_rc_l4.lef           abstract              outline, pins and routing blockages
   malaita_rc_l4.v             netlist               the top's netlist, each lane an instance
                                                     of propagation_lane
   propagation_lane.v          netlist               the lane's netlist
   malaita_rc_l4.spef          parasitics            the top's extraction
   propagation_lane.spef       parasitics            the lane's extraction, for each instance
   malaita_rc_l4_ss.lib        timing model  SS      functional mode, both levels timed flat
   malaita_rc_l4_ff.lib        timing model  FF      functional mode, both levels timed flat
   ==========================  ============  ======  ==========================================

The derivative gives SIGNOFF PASS at both levels. Its constraints for the
chip are the two-lane block's at 900 ps, whose hand-off files (section 4.2)
name the two-lane netlist's register pins, so they are not written for the
derivative. The lane's Liberty views carry the corrected tables and the 1
ps guard band of the Malaita-RC specification, section 15.9, and the top's
timing by them agrees with both levels timed flat at every lane port,
never optimistic and at most 21.1 ps pessimistic at SS and 7.0 ps at FF. The aims that the
derivative's own checks still miss are listed in signoff/pending, each
with its figure and cause.
