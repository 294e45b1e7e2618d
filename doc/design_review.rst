.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

=============================
Malaita-RC design review
=============================

1  Scope
========

The plan was reviewed before any design work against the requirements and
the plan alone, and a second time by reading the plan against the
requirements. Each fault below was shown with a concrete failing case. The
plan was fixed, and every row names the testbench run or flow run that covers
it. The runs are those of the testbench described in the Malaita-RC
specification, section 9.

2  Findings
===========

The first review's findings are listed in table 1.

.. table:: Table 1. Findings of the first review

   ====== ======== ============================================================ ============================================================ ===================================================
   Id     Severity Failing case                                                 Fix                                                          Covered by
   ====== ======== ============================================================ ============================================================ ===================================================
   DR-01  serious  A bank-conflict stall froze the lanes while takes were still Takes are issued only into free slots of an eight-entry      Run ``adversarial`` (most anchor-pass cycles meet
                   in flight. The reply due in the first stalled cycle was      per-lane return table that is never clock-gated. Returns     a take and an add on one bank), checked bit-exactly
                   dropped and later replies paired with the wrong block.       are written by slot, so order and stalls do not matter.      against the model, with the bench's loss assertion.
   DR-02  serious  ``fp_ofs_ready`` held low for 100 cycles during the          Per-lane offset FIFOs with a registered almost-full that     Run ``stalls`` (random and 100-cycle ready-low
                   launched pass lost offsets.                                  holds the lane back. Ready inputs only reach flops.          periods on both streams during the launched pass).
   DR-03  serious  A core reset in mid-burst left the NoC sending stale beats   ``rst_n`` also resets the NoC port and the encoder's inputs. Run ``resets`` (core reset in mid-burst and
                   that were taken as the next run's summaries.                 RREADY, ARVALID and the stream valids fall with it.          mid-stream, then START in the first fabric cycle).
   DR-04  serious  The first AHB access after ``hresetn`` was lost, and a       ``hresetn`` resets the AHB slave directly, HREADYOUT is 1    Run ``resets`` (an access in the first cycle after
                   START in the first cycle after ``rst_n`` was dropped.        in reset, and a START that meets a core reset is held        each reset, alone and together, at minimum length).
                                                                                pending.
   DR-05  serious  A register write just after START was seen by the core       A shadow copy of the configuration is taken at START and     Run ``config_after_start``.
                   half old and half new.                                       held until the core acknowledges.
   DR-06  serious  In lockstep a bi-predicted block held all four lanes, and    Per-lane record FIFOs, requests held at their lanes, bank    Model cycle estimate, run ``workload`` (figures
                   a generated workload took 85,000 cycles against 80,000.      arbitration per cycle; the cycle model runs first.           rerun_cycles, lanes, stall_cycles).
   DR-07  serious  An I frame's half was never taken, and a P-frame record with Per-frame-type rules: B adds both lists, P takes and adds    Run ``scenecut`` (cuts at the first, a middle and
                   list 1 added into the half its own pass was taking.          list 0 only, I takes only.                                   the last frame; P records with list 1 and bi).
   DR-08  serious  Macro clock pins on an ordinary leaf moved it by 64 ps and   Each macro has its own leaf driver in its channel.           Clock report script at every corner and the
                   gave 136 ps of clock slew.                                                                                                sign-off clock checks.
   DR-09  minor    Two operations on one word in different halves wrote back a  Every operation writes one half through the bit write mask,  Run ``zerovec``.
                   stale other half.                                            and the bypass is keyed on word and half.
   DR-10  minor    No single skew K gives four banks for every 2x2 group at     Second skew M, with K and M tabulated for every width.       Model bank-table self-test, run ``width256``.
                   widths near multiples of 256 blocks.
   DR-11  minor    The throughput budget treated record supply and lane work    Budget per pair of buffer turns, max(128 + C, 2C).           As DR-06.
                   as independent.
   DR-12  minor    The crossbar was undercounted, so the outline was short.     Outline set from the first synthesis area.                   Cell count per unit in the run records.
   DR-13  minor    Hold buffers on the macro inputs were in no area budget.     Pair channels of at least 20 um, hold buffers budgeted.      Placement density and hold-buffer count in the run
                                                                                                                                             records.
   ====== ======== ============================================================ ============================================================ ===================================================

The second review's cases are listed in table 2. Every case held for the plan.

.. table:: Table 2. Cases of the second review

   ====== ======== ============================================================ ============================================================ ===================================================
   Id     Severity Failing case                                                 Fix                                                          Covered by
   ====== ======== ============================================================ ============================================================ ===================================================
   SR-01  serious  Four-entry bank queues could receive seven updates before    The bank queues were removed. Each lane holds its requests   Runs ``adversarial`` and ``workload``, checked
                   the registered stall reached the lanes, losing an update.    in its own bundle FIFO until the crossbar grants them, so    bit-exactly, with the loss assertion.
                                                                                nothing is dropped whatever the arrival pattern.
   SR-02  serious  The anchor's offset map could not wait for the launch, and   The anchor's descriptor is sent and accepted before its own  Run ``stalls`` with the encoder-like sink, which
                   an encoder that needs the descriptor first kept the stream   pass, and its offsets leave during the pass.                 takes a frame's offsets only after its descriptor.
                   stopped.
   SR-03  serious  A fabric reset during START changed the shadow registers     Shadow registers have no reset and load only on a taken      Run ``resets`` (fabric reset at each hclk offset of
                   while the core captured them.                                START. After a fabric reset no START is taken until the      a START crossing).
                                                                                synchronized acknowledge is low.
   SR-04  serious  The first frame of a new channel never got an offset map or  OPTIONS.UNCODED_ANCHOR ends the run with a take-only pass    Run ``uncoded``.
                   a launch.                                                    over frame 0, launched alone as an I frame.
   ====== ======== ============================================================ ============================================================ ===================================================

The design was reviewed a third time after the first sign-off, by reading
the constraints, the flow, the run records and the layout picture as a chip
integrator would. The findings are listed in table 3. None of them needed a
change to the RTL.

.. table:: Table 3. Findings of the closure review

   ====== ======== ============================================================ ============================================================ ===================================================
   Id     Severity Failing case                                                 Fix                                                          Covered by
   ====== ======== ============================================================ ============================================================ ===================================================
   CR-01  serious  In shift mode the clk-to-hclk paths had a 900 ps bound and   The tester drives both clocks from one source, so shift      Sign-off timing of mode ``shift`` at SS and FF; the
                   no hold check, so the lockup-latch hop of chain 15 and       times them in phase with no bound or dropped check.          hop's slack in the run record "Closure and
                   ``scan_out[15]`` had no hold check in any mode.              ``scan_out[15]`` is budgeted against hclk in both modes.     release".
   CR-02  serious  The outline followed each synthesis and the pins were        The die is frozen at 233.712 x 146.070 um and a pin plan     The floorplan check (outline, utilization band, pin
                   placed again after placement, so the LEF changed with every  places every port once, before placement.                    map) and the die area goal of the sign-off command.
                   netlist.
   CR-03  medium   Neither Liberty nor the constraints limited fanout, and no   Both modes set 160 ps on data, 75 ps on clock paths and a    The sign-off command's electrical check and
                   transition target was set, so the flow repaired to the       fanout of 32, derived in the specification. The flow         ``make clock-slew`` at SS and FF in both modes.
                   library's 320 ps.                                            repairs to them and sizes the macro leaf drivers within
                                                                                68 ps.
   CR-04  medium   The deliverable lists ECO scripts, and none existed.         A routed ECO stage repairs design rules, setup and hold on   Every flow run, CI's included, passes through it
                                                                                the extracted database and reroutes what it touched.         and logs what it changed.
   CR-05  medium   CI ran no coverage after the RTL froze.                      Coverage joins CI's sign-off step.                           The CI run.
   CR-06  minor    The run records held no path report and no picture of the    Path excerpts and a placement picture coloured by unit;      The run records "Path reports" and "Placement by
                   floorplan by unit, and the README did not say that the       the README lists the merge among the differences.             unit", and the README.
                   update merge is not built.
   ====== ======== ============================================================ ============================================================ ===================================================

Release 1.0's sign-off power report, its netlist and its constraints were
then read against the requirements. The findings are listed in table 4. The
first one needed a change to the RTL, which the power report justifies.

.. table:: Table 4. Findings of the power and area review

   ====== ======== ============================================================ ============================================================ ===================================================
   Id     Severity Failing case                                                 Fix                                                          Covered by
   ====== ======== ============================================================ ============================================================ ===================================================
   PR-01  serious  Sign-off's power check gave 193.4 mW on the workload, 159.3  Every macro clock pin has a clock gate of its own, enabled   Sign-off's power check; the testbench, bit-exact
                   mW of it in the macros, about 107 mW of that the macro clock by its port's access and opened by ``test_mode``. The gates  with unchanged latency and rerun cycles; sign-off's
                   pins' energy on every edge, while a bank's enables were high hang on the tree after it is built.                          equivalence checks; ``make clock-report`` and
                   about 32% of the cycles.                                                                                                  ``make clock-slew``; the floorplan check's gate
                                                                                                                                             rule.
   PR-02  serious  6,555 hold-delay cells (7.6% of the cells), mostly upstream  Hold is repaired in front of each endpoint pin. Scan chains  ``make records`` (hold cells by endpoint kind and
                   of logic on shared segments, three of them (154 ps) on the   are ordered by clock leaf, the fabric clock is delayed to    on each bank's loop), ``make bank-loop`` and sign-
                   worst accumulate loop path.                                  the core's, macro clocks lead the registers around them, and off's hold checks.
                                                                                the flow's margins follow the measured difference to sign-
                                                                                off.
   PR-03  medium   Both modes held ``scan_en`` by case analysis, so no sign-off ``scan_en`` is free in shift mode, with a budget of 0 to     Sign-off's timing of mode ``shift`` at SS and FF,
                   path timed it, and the integration notes quoted a side       1,250 ps derived from the tester's timing.                   quoted in the integration notes.
                   model's figure.
   PR-04  minor    The routed ECO kept 3 ps of hold, while the flow read hold   The ECO keeps 6 ps. The earlier stages keep 10 ps, which the The run record "Release 1.1".
                   up to 5.8 ps above sign-off's at some endpoints of the       measured drift from estimates to extraction supports.
                   release 1.0 layout.
   ====== ======== ============================================================ ============================================================ ===================================================

The 1.25 GHz speed grade and a review of release 1.1 brought the items of
table 5. Each is covered as the last column gives, in the run record
"Release 1.2" unless another record is named.

.. table:: Table 5. Items of the 1.25 GHz grade and the review of release 1.1

   ====== ======== ============================================================ ============================================================ ===================================================
   Id     Severity Failing case                                                 Fix                                                          Covered by
   ====== ======== ============================================================ ============================================================ ===================================================
   SG-01  serious  The block had one grade at 900 ps. A 1.25 GHz grade needs    Section 13 of the specification gives the grade. The         Sign-off under both configurations on the one
                   its own period, crossing bound, scan budgets and power       constraints take the period from ``CORE_PERIOD``, and each   layout, from a clean checkout.
                   budget, from the same RTL and layout.                        grade has its own sign-off configuration.
   SG-02  serious  Placed at 800 ps, the release 1.1 RTL missed by 90.8 ps,     Each lane keeps its own copy of the run configuration.       The run record "Trial at 800 ps", tables 1 and 3;
                   on the register block's configuration to lane 1's intra x F  Placed timing then misses by 18.2 ps (22.0 ps on the release the testbench, bit-exact at 900 and 800 ps;
                   product.                                                     netlist).                                                    sign-off's equivalence checks.
   SG-03  medium   Global routing of release 1.1 left 57 overflowed gcells,     A partial placement blockage spreads the crossbar's bank     The route stage's overflow count and gate; sign-off's
                   most in a strip above banks 6 to 9 where the lanes' update   ports over more rows.                                        routing check. Zero overflow after the repair on
                   values fan out to all 16 banks.                                                                                           global routes is not reached and stays open.
   SG-04  serious  With the strip spread, macro clock gates hung on late        A gate may take its clock through a buffer, placed beside    ``make clock-report``, ``make clock-slew`` and
                   leaves, skew reached 65.4 ps at SS with the macros, and the  it or halfway to its feed, and every choice keeps registers  sign-off's electrical and hold checks.
                   ECO's displaced hold cells broke the slew limit.             and macros within the skew window and the fanout limit.
   SG-07  serious  At 800 ps the gate-level runs failed: the valid outputs read The four valid outputs are gated by ``rst_n`` as well as by   Sign-off's gate-level runs under both grades.
                   high at the first clk edge, which meets the power-on reset,  the synchronized reset.
                   before the synchronizer had cleared.
   SG-08  medium   Hold repaired to 10 ps on global routes read -6.0 ps once    Global routes keep 18 ps of hold, and design rules are       Sign-off's electrical check.
                   extracted, and the ECO's delay cells, placed among finished  repaired after hold repair.
                   cells, broke the slew limit at 48 pins.
   SG-05  minor    The path reports still showed release 1.0 at 900 ps.         Made again from the release 1.2 run at 800 ps, with the      The run records "Path reports" and "Accumulator
                                                                                loop record.                                                 loop in one cycle".
   SG-06  minor    The endpoint hold repair was one procedure of about 400      Split into collect, price, choose, insert, verify, outcome   Byte-identical stage results with the old and new
                   lines.                                                       and report steps.                                            procedure.
   ====== ======== ============================================================ ============================================================ ===================================================

The spare cells, the change of function by metal and the review of release
1.2 brought the items of table 6. Each is covered as the last column gives,
in the run record "Release 1.3".

.. table:: Table 6. Items of release 1.3 and the review of release 1.2

   ====== ======== ============================================================ ============================================================ ===================================================
   Id     Severity Failing case                                                 Fix                                                          Covered by
   ====== ======== ============================================================ ============================================================ ===================================================
   R1     medium   Hold-delay cells rose from 1,922 to 3,730, because global    Every macro input gets its own delay chain, the routed ECO   ``make records`` (hold-delay cells by endpoint
                   routes kept 18 ps of hold, after the routed ECO's delay      places its cells on free sites beside their pins, and global kind), sign-off's hold and electrical checks at
                   cells broke the slew limit. The misses came from two 5 fF    routes keep 4, 6 and 9 ps at scan inputs, flop pins and      both grades, ``make bank-loop``. The count is
                   macro pins behind one delay cell, which design repair then   macro inputs, the 99th percentiles of the measured           2,116, above release 1.1's 1,922, and the aim stays
                   sized into a buffer.                                         difference between global-route and extracted hold.          open.
   R2     minor    ``scan_in`` and ``scan_out`` had half a core period in shift In shift mode the scan data ports take the tester's 0 to     Sign-off's constraint, port budget and timing
                   mode while ``scan_en``, driven by the same tester, had 0 to  1,250 ps (specification, section 10.6).                      checks in mode ``shift`` at both grades.
                   1,250 ps.
   R3     medium   Global routing of release 1.2 ended with 9 overflowed gcells The spares stay out of the crossbar's strip, with groups     The route stage's overflow count: 7 after the first
                   after repair. The spares must not add to it.                 along its edges instead.                                     route and 3 after its repair on the base; the
                                                                                                                                             change reroutes only the nets that it touches. Zero
                                                                                                                                             stays open.
   SP-01  serious  Macro clock gates hung on nets of the tree delayed the       Each choice of feed counts the registers below it in the     ``make clock-report`` and ``make clock-slew`` on
                   registers below them, up to 31 ps past the tree's latest,    skew window, and every gate is chosen once more with the     the base and the patched layout.
                   and the skew with the macros reached 69.8 ps at SS.          others in place.
   SP-02  serious  Setup repair padded hold with buffers on shared nets, and    Those buffers are taken out after setup repair, and hold is  ``make records`` (no delay cell on a loop) and
                   two landed on bank 3's accumulate loop.                      repaired at the endpoints.                                   ``make bank-loop``.
   SP-03  serious  A first patch compared the distance with nmax in the         The new RTL registers the compare a cycle ahead, which the   Sign-off's slack check at both grades on the
                   decision's own cycle, on spares far from the sequencer, and  decision state allows, and the patch takes a spare flop for  patched layout, and the testbench, bit-exact on the
                   missed setup at 800 ps by 123.5 ps behind a loaded full      it.                                                          new cases.
                   adder.
   SP-04  serious  The patch's long wires, driven by the subtractor's full      Spare buffers stand beside those sources, and the patch      Sign-off's electrical check at both grades on the
                   adders and a register, reached 275 ps of slew, and five      takes ports after their buffers.                             patched layout.
                   ports fed spare gates ahead of their input buffers.
   ====== ======== ============================================================ ============================================================ ===================================================

Release 1.4 and the review of release 1.3 brought the items of table 7.
Each is covered as the last column gives, in the run record "Release 1.4".

.. table:: Table 7. Items of release 1.4 and the review of release 1.3

   ====== ======== ============================================================ ============================================================ ===================================================
   Id     Severity Failing case                                                 Fix                                                          Covered by
   ====== ======== ============================================================ ============================================================ ===================================================
   R1     medium   Hold-delay cells stood at 2,116, 1,161 of them at macro      Macro gates take feeds through a buffer beside the feed's    ``make records-macro-hold`` and ``make records``
                   inputs, whose clock came 14.3 ps after their launching       driver, so the registers on the feed come no later, and are  (hold-delay cells by endpoint kind), sign-off's
                   registers at FF on average.                                  ICGx8DC cells; the window for the macros' lead is 44 ps at   hold check at both grades, ``make bank-loop``.
                                                                                the estimate.                                                1,186 cells, 556 at macro inputs, none on a loop.
   R3     medium   Global routing of release 1.3's base ended with 3 overflowed None this release; the remaining gcells are located.         The route stage's count: 7 after the first route
                   gcells after repair.                                                                                                      and 3 after repair, at the strip's east end. Zero
                                                                                                                                             stays open.
   R4     serious  Revision 2 existed only as a patch on a copy of rtl/, so     GOP_MAX is written into rtl/, and eco/ keeps only the        ``make revision-equivalence`` (both ways, seen to
                   rtl/ was not the function that ships.                        procedure for a next change.                                 fail on one swapped cell), the locked testbench,
                                                                                                                                             coverage and mutants.
   R5     minor    The path, loop and placement-by-unit records still showed    Made again from the release 1.4 layout.                      The run records "Path reports" and "Accumulator
                   release 1.2's layout.                                                                                                     loop in one cycle", ``make records``.
   R6     medium   Clock skew with the macros was 53.1 of 60 ps and clock-path  As for R1, and feeds are held to 62 ps of slew at the        ``make clock-report`` and ``make clock-slew``: skew
                   slew 72.3 of 75 ps at SS, the worst at a macro gate's feed.  estimate; tree buffers and the routed ECO raise a buffer     50.4 ps at SS and 33.1 ps at FF, slew 59.2 ps at SS
                                                                                whose net passes 58 or 62 ps.                                and 51.0 ps at FF in both modes.
   R7     medium   Global placement read -61.3 ps at SS on release 1.3's base,  Design and setup repair follow global placement. The cause   The placement stage's report: +45.3 ps at SS.
                   explained only as estimate noise.                            was a weak scan flop 92 um from its loads, with 275 ps of
                                                                                slew.
   RL-01  serious  After the scan reorder, chain 15's lockup latch stood 190 um The latch moves beside the flop that launches into it and    ``make clock-slew``; the chain 15 hops in the run
                   from its clock leaf, with 120.4 ps of slew.                  takes that flop's leaf.                                      record "Path reports".
   RL-02  medium   A layout of the new flow left a cell 20.0 um from the        The spare stage adds a site wherever a cell stands more than ``make spare-reach``: 18.8 um at most.
                   nearest complete spare group, and the reach check failed.    16 um from every site.
   ====== ======== ============================================================ ============================================================ ===================================================

The review of the four-lane derivative's plan brought the items of table 8.
DR-18 was found when the testbench first ran at four lanes, DR-19 when
the grant loop was first timed flat over both levels, and DR-20 when the
top's timing by the lane's views was compared with flat timing. Each is
covered as the last column gives, in the run records "Release 1.5" to
"Release 1.7".

.. table:: Table 8. Items of the four-lane derivative

   ====== ======== ============================================================ ============================================================ ===================================================
   Id     Severity Failing case                                                 Fix                                                          Covered by
   ====== ======== ============================================================ ============================================================ ===================================================
   DR-14  serious  A hard lane fills its whole outline. Four lanes at 62%       Each level is held to 62% by the usual count, a lane counted The floorplan stage of each level (62.0% and
                   inside, the SRAMs and the top's cells put the planned 43,300 at its full outline at the top, and the lanes stand in a     62.0%), make l4-check-floorplan, and the top's
                   um2 core at 77%, and the lane row could not fit between the  band above the corner bank stacks (specification, section    layout and placement pictures in the run record
                   record macros and the banks.                                 15.3).                                                       "Release 1.5".
   DR-15  serious  The grant loop was given up to 40% of the period inside the  The grant loop is budgeted as one path, the other ports from The lane's sign-off with its port budgets, and make
                   lane at each end, which left 153 ps at the top for about 200 the RTL, and no stall port exists (specification, section    l4-flat-timing: the grant loop flat at SS against
                   um of wire and the arbitration. A stall port was listed that 15.2). The lane's outputs take 115 ps, not 60 ps, so the top the plan's split (open: 80 to 94 ps inside the lane
                   does not exist, and inputs that do not land in registers     gets 533 ps.                                                 at the outputs).
                   were missed.
   DR-16  serious  The lane's chain segments are stitched inside it, so its LEF The lane's RTL declares four segments, tied low until        make revision-equivalence (both ways against
                   and Liberty gain scan pins that its RTL does not declare,    stitching, connected in the lane loop and named as inserted  release 1.4, seen to fail on one swapped cell) and
                   and the top has nothing to connect them to.                  at both levels.                                              make l4-scan-flush through all 16 chains.
   DR-17  serious  A 3% drop limit at each level let a lane cell see 4%.        2% at the top and 1% inside the lane, in the specification's Sign-off's IR check at each level: 0.17% in the
                                                                                limits.                                                      lane, 0.68% at the top.
   DR-18  medium   The testbench's small run checked RUN_CYCLES and             Expected counts selected by the LANES register, the two-lane The small run at two and four lanes on the RTL and
                   STALL_CYCLES against the two-lane block's own counts, so it  values unchanged. Every small run also brackets RUN_CYCLES   both netlists, coverage and mutants at both levels
                   failed at four lanes (1,093 and 5 against 1,144 and 30),     by the cycles seen at the ports and holds STALL_CYCLES at    (run record "Release 1.6"), and
                   although the plan said that the bench runs unchanged.        most RUN_CYCLES.                                             scripts/bench_counter_fail.sh.
   DR-19  serious  The grant loop's 60 ps inside the lane at the request        The specification's split of 115, 533 and 225 ps, which make make l4-flat-timing at SS: outputs at most 92 ps,
                   outputs cannot be met: a scan flop with only QN, its         l4-flat-timing holds (specification, section 15.2).          the top at most 566 ps, the grant inputs up to 250
                   inverter, the port buffer and the derate take about 113 ps.                                                               ps, every loop with positive slack (open, run
                                                                                                                                             record "Release 1.6").
   DR-20  medium   The top's timing by the lane's Liberty read up to 3.3 ps     Every arc is measured in the writer's session and a table    make l4-flat-timing: the views against flat timing
                   better than flat timing at ``pass_type`` setup, so the top's that falls short is raised, with a guard band of 1 ps on     from +0.0 to +12.0 ps at SS and +0.0 to +6.9 ps at
                   sign-off could pass where the layout fails. The model        every constraint, clock-to-output and feedthrough arc. Flat  FF (run record "Release 1.7").
                   writer's setup tables there fall up to 4.7 ps short of its   timing counts the top's port budgets from the top's own
                   own session's path search.                                   reference register (specification, section 15.9).
   ====== ======== ============================================================ ============================================================ ===================================================

The top's floorplan was drawn again in release 1.10, after the design
repair on global routes ran away in releases 1.8 and 1.9 on a netlist
about a hundred cells from release 1.7's. The items of table 9 are the
failing cases of that change. Each is covered as the last column gives, in
the run record "Release 1.10".

.. table:: Table 9. Items of the derivative's floorplan in release 1.10

   =====  ========  ============================================================  ============================================================  ===================================================
   Id     Severity  Failing case                                                  Fix                                                           Covered by
   =====  ========  ============================================================  ============================================================  ===================================================
   DR-21  serious   The 64x256 macros cut the north band into four pockets        SB stands at the band's west end and RB0 and RB1 at its east  make l4-check-floorplan (sequencer_region,
                    joined only over macros. On the netlist synthesized on the    end around their record channel, so that one region of rows   limit_crossings), and make l4-floorplan-fail on
                    corrected views the sequencer spread over all four, 73 nets   holds the sequencer, the register port and the AXI reader     release 1.7's floorplan: five regions and 89
                    crossed RB0 on detours of five times their half-perimeter,    (specification, section 15.4).                                crossing nets.
                    and the repair put in 114,028 buffers.
   DR-22  serious   Arrangements that stack the macros or add a strip under them  The height budget of section 15.4 leaves 36.78 um for the     Table 32 of the specification and the route stage's
                    have no height. Banks, lanes and macros take 148.44 of the    crossbar's region and the strip, so the floorplan is drawn    overflow on the three inputs of the run record.
                    core's 185.22 um.                                             in the band's width.
   DR-23  medium    A floorplan rule judged by the outcome, such as the repair's  A rule of the floorplan check judges the floorplan before     The check on the released top and on the three
                    buffer count or the final slack, refuses a top that signs     repair: the units' regions of rows and the nets over a limit  inputs of section 2 of the run record.
                    off and passes one whose next netlist runs away.              on the first global route.
   DR-24  serious   Relative criteria pass a fragile floorplan. Release 1.9's     The check's two rules are absolute, and the floorplan is      The table of section 2 of the run record, with
                    regions held the units within 10 um of one point on both      judged on three inputs: release 1.7's netlist, the one        every grant and bank loop read at the tree stage.
                    netlists, while the layout lost the grant loops or the        synthesized on the corrected views and one synthesized at
                    routes.                                                       890 ps.
   DR-25  medium    Pins published for a floorplan that is not released send the  The integration notes and the hand-off LEF change only with   The integration notes, section 11, and make handoff
                    chip's integrator to the wrong AXI pins.                      the released top, and give the largest move of any pin.       on the release run.
   =====  ========  ============================================================  ============================================================  ===================================================

Release 1.11 mends two faults of the register port that tests showed, and
the plan's account of the crossings with them. Table 10 gives the failing
cases, each covered by a test of the testbench that fails on release
1.10's RTL (run record "Release 1.11").

.. table:: Table 10. Items of the register port in release 1.11

   =====  ========  ============================================================  ============================================================  ===================================================
   Id     Severity  Failing case                                                  Fix                                                           Covered by
   =====  ========  ============================================================  ============================================================  ===================================================
   DR-26  serious   A core reset 11 to 17 clk cycles after a run's last word      The core's run results have no reset and hold while rst_n is  The sweep of core resets after DONE in test=resets,
                    cleared the core's run results before the fabric took them,   low, so the fabric takes the run's own results whatever the   with an AXI error, an invalid configuration and
                    and the fabric set DONE without ERROR, with RUN_CYCLES and    core reset does (specification, sections 10.4 and 10.5).      neither, checking ERROR and both counters after
                    STALL_CYCLES 0. The plan's argument for the crossing held                                                                   every DONE.
                    only for a reset before the acknowledge fell.
   DR-27  medium    A DBG_ADDR write in the hclk cycle after another replaced     A write is also ignored while a taken readback waits for its  The back-to-back DBG_ADDR test in test=small.
                    the address of a readback that was queued but not yet         launch (Malaita-RC interface, section 6.2).
                    launched.
   =====  ========  ============================================================  ============================================================  ===================================================

Release 1.12 mends a regression of the derivative top's clock that the
release 1.11 layout showed. Table 11 gives it, with the check that failed
on that layout (run record "Release 1.12").

.. table:: Table 11. Items of the derivative top's clock in release 1.12

   =====  ========  ============================================================  ============================================================  ===================================================
   Id     Severity  Failing case                                                  Fix                                                           Covered by
   =====  ========  ============================================================  ============================================================  ===================================================
   DR-28  medium    The routed repair of the derivative's top raised a leaf       Each routed round balances the top's clock pins on the        make l4-clock-report, which failed on release
                    clock buffer for 0.6 ps of slew over its target. The raise    extracted wires, and a clock buffer is raised for slew only   1.11's top and passes on release 1.12's.
                    routed the net above it again, which came out with 72 ps of   over 64 ps (specification, section 15.5).
                    slew, and every gated branch below it arrived 8 ps later, so
                    the clock over both levels spread over 70.8 ps at SS against
                    the limit of 60 ps.
   =====  ========  ============================================================  ============================================================  ===================================================
