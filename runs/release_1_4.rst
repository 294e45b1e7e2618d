.. ============================================================================
.. release_1_4.rst : revision 2 in the base layers and the release 1.4 run
.. ============================================================================

==============================================
Run record: release 1.4
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit b72dfd5 with an empty
build folder and the lock beside it. It synthesized the RTL, ran every
layout stage to GDS at 800 ps, ran the sign-off command under
``malaita_rc_1250`` and then under ``malaita_rc``, and then the project's
own checks, in 2,612 s (43 min 32 s) on 8 layout threads. Both sign-off
runs gave SIGNOFF PASS with 29 checks passed, lock and record among them;
frozen, antenna, rebuilt, levels and faults were not applicable. Every own
check passed at 800 ps, the proof against release 1.3's RTL included. The
final DEF hashed to the value that ``eco/base_def.sha256`` records, and the
figures equal those of runs 58 and 59, the whole ``--record`` runs on the
layout of commit bf8d8ff, which wrote runs/signoff.csv. ``make handoff``
then built the ten hand-off views. CI (``.ci/run``) on a clean clone of
the same commit passed 9 of 9 steps in 18 min 38 s, run beside the
release run.

The release run's sign-off lines::

   SIGNOFF PASS malaita_rc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4 is what a block owner does when the masks are next remade.
Release 1.3 carried revision 2 (OPTIONS.GOP_MAX) as a change by metal on
spare cells, with the RTL change kept as a patch on a copy of ``rtl/``. The
change is now written into ``rtl/`` and the block is laid out again from
it, with every spare group free for the next change. Function, outline, pin
map, macros and their places, ``LANES``, modes, chains, limits and both
grades stay. The layout work went at the aims that a change by metal could
not reach: the hold-delay cells at the macro inputs (R1), the margin of the
clock checks (R6) and the placed timing (R7).

2  Revision 2 in the RTL
========================

GOP_MAX was written into ``ahb_regs``, the top and the ``sequencer`` as the
Malaita-RC specification, section 14.4, gives it (commit 420c0bb). The
project's equivalence run proves it equal to release 1.3's patched RTL
(``make revision-equivalence``, commit ef9da1c). That target takes ``rtl/``
and the patch from commit ab9fb10, applies the patch, synthesizes it and
proves that netlist against the present ``rtl/``, then proves the present
``rtl/``'s netlist against the release RTL. Both proofs gave EQUIVALENT.
With the AND3 in front of ``u_sequencer.gop_reached`` swapped for an OR3 in
a copy of the release netlist, the proof failed::

   make revision-equivalence REVISION_SWAP="_095785_ OR3x1_ASAP7_75t_R"
   Verdict: NOT-EQUIVALENT (exit 1), a difference at output m_axi_araddr[10]

The locked testbench passed its 12 runs at both grades. Coverage is 99.0%
of lines and 98.1% of branches, and the drawn mutants were caught 30 of 30
and 20 of 20 (one more proved equivalent). No drawn mutant fell on the
folded lines, so 18 were made by hand there and run on the locked bench.
Fifteen were caught, among them GOP_MAX written from the wrong data bits,
read back swapped, not copied to the shadow or the core's copy, and ID
revision 1. Three survived, and none changes behaviour:

- ``gop_reached`` without its register, and ``>=`` in place of ``==`` in
  its compare. A k-induction proof on a copy of the sequencer shows both
  equal to the design: the registered compare is current whenever a
  decision reads it, and the distance stays between 1 and the GOP length,
  given that ``cfg_gop_max`` holds still during a run. Both properties
  were seen to fail on a broken copy. The proof's files were not added to
  the project.
- ``cfg_gop_max`` read from the shadow in place of the core's copy. This
  is equal by reasoning only: START is refused while the core's start
  acknowledge is high, so the shadow cannot change during a run. It is
  not proved, and the fault that it stands for is one of clock-domain
  crossing, which the testbench cannot see.

Rerun cycles are 99,859 x 2 and the latency 15 and 19 cycles, as in
release 1.3.

3  Macro inputs and clock margins
=================================

R1 asked for the hold-delay cells at the macro inputs to be fixed at their
cause. Table 1 gives, for release 1.3's routed base and release 1.4's
layout at FF, how far each macro's clock arrived after the registers that
launch into it (``make records-macro-hold``, scripts/macro_hold.tcl).

.. table:: Table 1. Macro inputs at FF

   ==============================================  ================  ================
   Figure                                          Release 1.3 base  Release 1.4
   ==============================================  ================  ================
   macro input pins                                3,096             3,096
   mean lead of the launching register's clock     -14.3 ps          -5.1 ps
   over the macro's
   hold-delay cells on their worst hold paths      1,184             556
   ==============================================  ================  ================

A macro input holds for 50 ps after the clock. The bank's write registers
sit behind their own clock gate and leaf, and each macro gate hung on a
register leaf of the tree, with the macro clock 10 to 29 ps after those
registers at FF. Hung on the leaves themselves, the gates also loaded
them: on release 1.3's base the latest register moved from 275 to 298 ps at
SS, which set the skew, so the window left the macros no room to lead.
Three changes fixed that:

- A feed may now take its buffer beside the feed's own driver, where the
  buffer and not the feed drives the wire to the gate, so the registers on
  that feed come no later.
- The macro gate is an ICGx8DC. An ICGx5 gave a bank's 25 fF clock pin
  70 ps of slew by itself, so every choice failed the feed's slew bound
  and the chooser ranked by slew alone. That first run put macros from
  209 to 376 ps at SS and took 3,014 hold-delay cells.
- The window is 44 ps at the estimate, 10 ps inside the 54 ps aimed at.

The macros now lead the registers around them by 4 to 40 ps at SS at the
tree stage, and the tree stage adds 1,146 hold-delay cells where the
method of release 1.3 added 2,236 on the same RTL (run 50). What is left sits at the
write ports of banks 1, 4, 9 and 14, which still come 8 to 14 ps after
their write registers at FF, because no feed within the window brings them
earlier.

R6 asked for skew and clock-path slew at 90% of their limits. The routed
tree has 50.4 ps of skew at SS and 33.1 ps at FF, and clock-path slew of
59.2 ps at SS and 51.0 ps at FF in both modes, both on hclk; clk's worst
is 56.4 ps. On the way, a routed layout failed the own slew check at
120.4 ps on the lockup latch of chain 15, whose clock leaf stood 190 um
away after the scan reorder. The latch now moves beside the flop that
launches into it and takes that flop's leaf. A later layout of the same
flow read 71.0 ps on a net of the tree itself that the placement estimate
had put under 58 ps. The tree stage raises a clock buffer whose net passes
58 ps at the estimate, and the routed ECO one whose extracted net passes
62 ps; neither found a net to raise on the release layout, so its 59.2 ps
comes without them.

4  Placement, spares and overflow
=================================

R7. Global placement read -74.6 ps at SS on the new RTL. The report shows
the cause: ``u_offsets.g_path[0].difference_value[1]``, a weak scan flop,
stood 92 um from its four loads and drove 19 fF unbuffered, with 275 ps of
slew and 157 ps from clock to output. Slew repair after placement alone
made it -108.0 ps, with the crossbar's read paths behind chains of its
smallest buffers. Design repair followed by setup repair after global
placement gives +45.3 ps (runs 54 and 57), and the scan stage then reads
+29.0 ps.

Spares. The grid of 23 um left cells near macros and the die's edge up to
20.0 um from a complete group, and the own check failed there (run 56). The
spare stage now adds a site wherever a cell stands more than 16 um from
every site, or at the nearest point around it that may take one. The
layout has 84 groups of 16, 1,344 cells (1.6% of 85,928 placed cells,
164.3 um2, 1.3% of the cell area), and every cell has a complete group
within 18.8 um (14.3 um at the 99th percentile, 7.1 um on average).
``make spare-reach`` writes the map of the groups for the next change,
and ``eco/base_def.sha256`` now holds the hash of this layout's final DEF,
which a next change by metal must find before it plans anything::

   e3755ef7678fe8a3c4fc998231c65f5c2df3b480018633f6ef5fa2264c13056d

R3. Global routing leaves 7 overflowed gcells after the first route and 3
after its repair (release 1.3's base: 7 and 3). The three lie at the east
end of the crossbar's strip (x 154 um, y 52 to 58 um), one horizontal track
over capacity each, on wires that leave the strip for banks 10 to 15.
Detailed routing leaves no violation. Zero overflow stays open, after three
attempts in earlier releases.

5  Release 1.3 and release 1.4
==============================

Table 2 puts release 1.3's patched layout and release 1.4 side by side.
Sign-off figures come from the sign-off command (1.3: runs 47 and 48; 1.4:
runs 58 and 59, equal to the release run 60), the others from the project's
own checks or the flow. Slacks are in ps.

.. table:: Table 2. Release 1.3 and release 1.4

   ============================================== ============================ ============================
   Figure                                         Release 1.3 (patched)        Release 1.4
   ============================================== ============================ ============================
   placed cells, cell area                        87,328, 13,088 um2           85,928, 13,037 um2
   utilization (sign-off)                         68.9%                        68.7%
   setup func SS / TT / FF, 800 ps                +47.6 / +145.9 / +192.3      +56.1 / +153.6 / +195.8
   setup shift SS, 800 ps                         +104.5                       +122.1
   hold func FF / SS, 800 ps                      +5.9 / +18.8                 +5.7 / +21.8
   hold shift FF, 800 ps                          +5.9                         +5.7
   setup func SS / TT / FF, 900 ps                +147.6 / +245.9 / +292.3     +156.1 / +253.6 / +295.8
   setup shift SS, 900 ps                         +204.5                       +222.1
   hold func FF / SS, 900 ps                      +5.9 / +18.8                 +5.7 / +21.8
   hold shift FF, 900 ps                          +5.9                         +5.7
   power, 800 ps (mW)                             130.2                        130.1
     macros / clock / registers / logic / leakage 90.7 / 9.1 / 19.0 / 11.3 /   90.7 / 9.1 / 19.1 / 11.3 /
                                                  2.6                          2.6
   power, 900 ps (mW)                             122.7                        122.6
     macros / clock / registers / logic / leakage 87.2 / 8.2 / 17.1 / 10.2 /   87.2 / 8.1 / 17.2 / 10.2 /
                                                  2.6                          2.6
   IR drop VDD / VSS, 800 ps                      0.70% / 0.60%                0.70% / 0.60%
   IR drop VDD / VSS, 900 ps                      0.67% / 0.57%                0.67% / 0.57%
   hold-delay cells                               2,116                        1,186
     scan inputs / D pins / other / macro pins    590 / 331 / 34 / 1,161       326 / 302 / 2 / 556
   clock insertion / skew at SS                   292.8 / 53.1 ps              271.4 / 50.4 ps
   clock insertion / skew at FF                   177.2 / 34.8 ps              165.5 / 33.1 ps
   clock-path slew SS / FF, both modes            72.3 / 52.5 ps               59.2 / 51.0 ps
   placed timing at SS (global placement)         -61.3 ps (base)              +45.3 ps
   overflow, first route / repaired               7 / 3 (base)                 7 / 3
   worst loop bank at SS / FF                     bank 5, +59.4 / bank 3,      bank 1, +68.6 / bank 1,
                                                  +378.4                       +374.5
   spares                                         1,120 in 70 groups, 44 used, 1,344 in 84 groups, all
                                                  57 groups complete           free, 18.8 um at most
   SLVT share                                     11.8% of 87,328              13.6% of 85,928
   wire length                                    588,625 um                   571,223 um
   rerun cycles x lanes                           99,859 x 2                   99,859 x 2
   latency B / P                                  15 / 19                      15 / 19
   CI                                             20 min 35 s, 11 steps        18 min 38 s, 9 steps
   ============================================== ============================ ============================

6  Not run or open
==================

- Zero global-route overflow stays open (3 gcells after the repair).
- Hold-delay cells remain at 556 macro pins, on banks whose write registers
  no feed within the skew window can lead.
- The upsizing of tree buffers reads the placement estimate, which put
  every net under 58 ps on a layout whose routed tree then reached 71.0 ps;
  the routed ECO's pass is the one that reads extracted slew.
- Figures through the SRAM macros rest on typical-only views and are
  estimates, as are power and IR drop.
- The release proof needs release 1.3's commit in the clone's history, and
  a shallow clone fetches it first.
- One hand mutant on the folded lines is equal by reasoning alone, not by
  proof.
- Sign-off's RTL check settled 1,537 of its 52,958 compare points, the
  lanes' ``product_high`` registers among them, on 20,000 random cycles
  rather than by proof. Its equivalence check and the project's own proof
  of the routed netlist against the RTL are complete.
- The hand-off flow wrote both grades' constraint reports to one file per
  mode, so the 1.11 GHz read-back was overwritten by the 1.25 GHz one.
  Each file now keeps reports named after it, and both grades read back
  all 53,709 figures within 1 ps.
