.. ============================================================================
.. release_1_6.rst : the derivative closed to sign-off, and the release 1.6 run
.. ============================================================================

==============================================
Run record: release 1.6
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit bedbcb0 with an empty build
folder and the lock beside it (run 79). It laid out the two-lane block at
800 ps and signed it off under both grades with its own checks, then built
the lane to its views and signed it off, built the derivative's top to GDS
and signed it off, and ran the derivative's own checks. The sign-off
lines::

   SIGNOFF PASS malaita_rc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS propagation_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc_l4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level's final DEF hashed to that of the runs that recorded its
figures: the two-lane block e3755ef7, release 1.4's; the lane 7ad4b831,
release 1.5's; the top 3859383c, run 78's. The run took 111 min 2 s and ended listing
``l4-checks`` as failed, on flat timing's grant-loop split and the views'
agreement with flat timing (sections 4.1 and 4.3). Every other own check
of both configurations passed, ``mutant-proofs`` among them.

``.ci/run`` ran whole on a fresh clone of commit e9b3ab3, whose files that
CI reads equal bedbcb0's, with an empty home folder and a cleared
environment: 10 passed, 0 failed, in 23 min 8 s, beside the release run.

Release 1.6 closes the four-lane derivative to SIGNOFF PASS at both levels
and keeps the two-lane block as released. No function, pin side, macro,
``LANES``, outline or grade changed, and the RTL did not change.

2  Testbench counters
=====================

The small run now reads ``LANES`` and compares RUN_CYCLES and STALL_CYCLES
with each configuration's own counts (Malaita-RC specification, table 29):
the two-lane values as before, and at four lanes the four-lane RTL's counts
of release 1.5. Every small run also checks that RUN_CYCLES brackets the
cycles that the testbench measures at the ports, as the workload run does,
and that STALL_CYCLES does not exceed RUN_CYCLES. The small case passes at
both lane counts::

   NOTE small: RUN_CYCLES 1144, measured at the ports 1128      (two lanes)
   NOTE small: RUN_CYCLES 1093, measured at the ports 1077      (four lanes)

``scripts/bench_counter_fail.sh`` builds copies of the testbench with one
wrong value each, and each check fails with its message at both lane
counts::

   fails as expected expected: small run 1: RUN_CYCLES 1093 and STALL_CYCLES 5, expected 1094 and 5
   fails as expected bracket: small run 1: RUN_CYCLES 1093 does not bracket the 1094 cycles seen at the ports
   fails as expected stall: small run 1: STALL_CYCLES 1094 exceeds RUN_CYCLES 1093
   fails as expected lanes: small run 1: no expected counters recorded for LANES 4

The derivative's rows left the testbench's pending list, which holds only
its ``*`` row again. The lane's mutant draw left three survivors. One, slot
0's present bit stuck at 1 in the ratio stage, releases slot 0 a cycle
early when a stall holds its record in the unpack or ratio stage after its
take has returned, and the width256 run missed it. That run now repeats its
case under two skewed bank maps, 0x0F and 0xF0, which put two corners of
every bundle on one bank, so the lanes stall on their bundle queues. The
results do not depend on the bank map, so the case's expected files hold.
The run catches the mutant at two and four lanes. The catch rests on one
or two such events a map, so a timing change in the lane could lose it.

The other two survivors change a lane data output only while its valid is
low: ``ofs_intra`` while ``ofs_valid`` is low (mutant 19) and
``upd_word[c]`` while ``upd_valid[c]`` is low (mutant 95). No test can see
them. ``make mutant-proofs`` proves both lanes equal to the unmutated lane
with those outputs compared only while qualified, proves the crossbar blind
to ``upd_word`` while ``upd_valid`` is low, and shows with taint bits that
offset-unit data loaded while ``ofs_valid`` is low never reach a valid
stage. The same miters compared in every cycle, and nearby faults that do
reach a qualified value, are shown to differ. The 14 proofs take 49 s at
three jobs (formal/lane_mutants). The two-lane block's own draw catches 30
of 30 and 20 of 20 with the new run.

The testbench's changes against release 1.5 (``git diff 40ed4dd -- tb/``)
are the following::

   diff --git a/tb/pending b/tb/pending
   index 23eda5a..72e8ffc 100644
   --- a/tb/pending
   +++ b/tb/pending
   @@ -1,11 +1 @@
    *
   -propagation_lane:bench:run/test=small        the bench's small case expects the two-lane block's counters (RUN_CYCLES 1144, STALL_CYCLES 30); with four lanes the design reads 1093 and 5, and the bench is locked
   -propagation_lane:gatesim:synth/test=small    the same small-case counters on the synthesized netlist: 1093 and 5 against the two-lane block's 1144 and 30
   -propagation_lane:gatesim:final/test=small    the same small-case counters on the routed netlist: 1093 and 5 against the two-lane block's 1144 and 30
   -propagation_lane:coverage:run                coverage is not measured while the small case fails on its counters (1093 and 5 against 1144 and 30)
   -propagation_lane:mutants:run                 mutants are not drawn while the small case fails on its counters with no mutant on (1093 and 5 against 1144 and 30)
   -malaita_rc_l4:bench:run/test=small        the bench's small case expects the two-lane block's counters (RUN_CYCLES 1144, STALL_CYCLES 30); with four lanes the design reads 1093 and 5, and the bench is locked
   -malaita_rc_l4:gatesim:synth/test=small    the same small-case counters on the synthesized netlist: 1093 and 5 against the two-lane block's 1144 and 30
   -malaita_rc_l4:gatesim:final/test=small    the same small-case counters on the routed netlist: 1093 and 5 against the two-lane block's 1144 and 30
   -malaita_rc_l4:coverage:run                coverage is not measured while the small case fails on its counters (1093 and 5 against 1144 and 30)
   -malaita_rc_l4:mutants:run                 mutants are not drawn while the small case fails on its counters with no mutant on (1093 and 5 against 1144 and 30)
   diff --git a/tb/tb_malaita_rc.sv b/tb/tb_malaita_rc.sv
   index 2574a8b..092dd8b 100644
   --- a/tb/tb_malaita_rc.sv
   +++ b/tb/tb_malaita_rc.sv
   @@ -980,21 +980,64 @@ module tb_malaita_rc;
    
      // Counters of the small case with both streams always ready and the AXI
      // slave at its fixed latency. Each count is the design's own for this
   -  // stimulus, so a change in it shows a changed pipeline.
   -  localparam logic [31:0] SMALL_RUN_CYCLES          = 32'd1144;
   -  localparam logic [31:0] SMALL_STALL_CYCLES        = 32'd30;
   -  localparam logic [31:0] NO_REFERENCE_RUN_CYCLES   = 32'd1062;
   -  localparam logic [31:0] NO_REFERENCE_STALL_CYCLES = 32'd3;
   -
   -  task automatic expect_counters(input logic [31:0] run_cycles, input logic [31:0] stall_cycles,
   -                                 input string what);
   +  // stimulus, so a change in it shows a changed pipeline. The counts depend on
   +  // the number of lanes, which the LANES register gives: the two-lane values
   +  // are the two-lane block's, and the four-lane values are the counts of the
   +  // four-lane RTL as released in release 1.5 (1093 and 5; 1002 and 0).
   +  localparam logic [31:0] SMALL_RUN_CYCLES_2L          = 32'd1144;
   +  localparam logic [31:0] SMALL_STALL_CYCLES_2L        = 32'd30;
   +  localparam logic [31:0] NO_REFERENCE_RUN_CYCLES_2L   = 32'd1062;
   +  localparam logic [31:0] NO_REFERENCE_STALL_CYCLES_2L = 32'd3;
   +  localparam logic [31:0] SMALL_RUN_CYCLES_4L          = 32'd1093;
   +  localparam logic [31:0] SMALL_STALL_CYCLES_4L        = 32'd5;
   +  localparam logic [31:0] NO_REFERENCE_RUN_CYCLES_4L   = 32'd1002;
   +  localparam logic [31:0] NO_REFERENCE_STALL_CYCLES_4L = 32'd0;
   +
   +  // The expected counters for the lane count that LANES reads, the
   +  // references on or off. A lane count with no recorded counts is an error.
   +  task automatic expected_counters(input bit references, output logic [31:0] run_cycles,
   +                                   output logic [31:0] stall_cycles, input string what);
   +    logic [31:0] lanes;
   +    reg_read(REG_LANES, lanes);
   +    run_cycles   = 32'hFFFF_FFFF;
   +    stall_cycles = 32'hFFFF_FFFF;
   +    case (lanes)
   +      32'd2: begin
   +        run_cycles   = references ? SMALL_RUN_CYCLES_2L : NO_REFERENCE_RUN_CYCLES_2L;
   +        stall_cycles = references ? SMALL_STALL_CYCLES_2L : NO_REFERENCE_STALL_CYCLES_2L;
   +      end
   +      32'd4: begin
   +        run_cycles   = references ? SMALL_RUN_CYCLES_4L : NO_REFERENCE_RUN_CYCLES_4L;
   +        stall_cycles = references ? SMALL_STALL_CYCLES_4L : NO_REFERENCE_STALL_CYCLES_4L;
   +      end
   +      default:
   +        check_error($sformatf("%s: no expected counters recorded for LANES %0d", what, lanes));
   +    endcase
   +  endtask
   +
   +  // The counters against the expected counts, RUN_CYCLES against the cycles
   +  // that the bench measures at the ports (as in the workload case), and
   +  // STALL_CYCLES against RUN_CYCLES.
   +  task automatic expect_counters(input bit references, input string what);
   +    logic [31:0] run_cycles;
   +    logic [31:0] stall_cycles;
        logic [31:0] run_seen;
        logic [31:0] stall_seen;
   +    longint      at_ports;
   +    expected_counters(references, run_cycles, stall_cycles, what);
        reg_read(REG_RUN_CYCLES, run_seen);
        reg_read(REG_STALL_CYCLES, stall_seen);
        if (run_seen !== run_cycles || stall_seen !== stall_cycles)
          check_error($sformatf("%s: RUN_CYCLES %0d and STALL_CYCLES %0d, expected %0d and %0d",
                                what, run_seen, stall_seen, run_cycles, stall_cycles));
   +    at_ports = sb_end_cycle - sb_start_cycle + 1;
   +    if (!sb_done || longint'(run_seen) < at_ports
   +        || longint'(run_seen) > at_ports + 256 + 2 * case_height)
   +      check_error($sformatf("%s: RUN_CYCLES %0d does not bracket the %0d cycles seen at the ports",
   +                            what, run_seen, at_ports));
   +    if (stall_seen > run_seen)
   +      check_error($sformatf("%s: STALL_CYCLES %0d exceeds RUN_CYCLES %0d",
   +                            what, stall_seen, run_seen));
      endtask
    
      // every record set to no reference
   @@ -1022,7 +1065,7 @@ module tb_malaita_rc;
              reg_expect(writable[r].addr, config_words[i + 1] & writable[r].mask, "programmed value");
    
        run_case("small run 1");
   -    expect_counters(SMALL_RUN_CYCLES, SMALL_STALL_CYCLES, "small run 1");
   +    expect_counters(1'b1, "small run 1");
        check_accumulators(1, 0, "small run 1");
    
        // second run: sequence number 1, status while running
   @@ -1122,7 +1165,7 @@ module tb_malaita_rc;
        reg_read(REG_RUN_CYCLES, data);
        $display("NOTE small: RUN_CYCLES %0d, measured at the ports %0d", data,
                 sb_end_cycle - sb_start_cycle + 1);
   -    expect_counters(SMALL_RUN_CYCLES, SMALL_STALL_CYCLES, "small after errors");
   +    expect_counters(1'b1, "small after errors");
    
        // no references: the lanes get no jobs, so every accumulator stays zero,
        // and the frame types and descriptors are those of the case
   @@ -1134,7 +1177,7 @@ module tb_malaita_rc;
        if (sb_ofs_count != expect_ofs_count)
          check_error($sformatf("small without references: %0d offset words, expected %0d",
                                sb_ofs_count, expect_ofs_count));
   -    expect_counters(NO_REFERENCE_RUN_CYCLES, NO_REFERENCE_STALL_CYCLES, "small without references");
   +    expect_counters(1'b0, "small without references");
        for (int half = 0; half < 2; half++) begin
          for (int position = half; position < case_blocks; position += 3) begin
            read_accumulator(half, position, data);
   @@ -1202,6 +1245,23 @@ module tb_malaita_rc;
        check_accumulators(readback_stride(512), 0, name);
      endtask
    
   +  // Results do not depend on BANKMAP. Both skews put two corners of every
   +  // four-corner bundle on one bank, so the lanes stall on their bundle queues,
   +  // and some stalls hold the oldest record of a slot table in the unpack or
   +  // ratio stage after its take has returned.
   +  task automatic test_width256();
   +    logic [31:0] bankmaps [2];
   +    string       what;
   +    bankmaps = '{32'h0000_000F, 32'h0000_00F0};
   +    test_case("width256");
   +    foreach (bankmaps[i]) begin
   +      what = $sformatf("width256 with BANKMAP %h", bankmaps[i]);
   +      reg_write(REG_BANKMAP, bankmaps[i]);
   +      run_case(what);
   +      check_accumulators(readback_stride(512), i + 1, what);
   +    end
   +  endtask
   +
      task automatic test_adversarial();
        load_case("adversarial");
        program_case();
   @@ -1652,7 +1712,7 @@ module tb_malaita_rc;
          "adversarial":        test_adversarial();
          "scenecut":           test_case("scenecut");
          "zerovec":            test_case("zerovec");
   -      "width256":           test_case("width256");
   +      "width256":           test_width256();
          "uncoded":            test_case("uncoded");
          "gop_max": begin
            test_case("gop1");

3  Function checks at both levels
=================================

Sign-off's function checks were run at both derivative levels with the
changed testbench (table 1).

.. table:: Table 1. Function checks of the derivative

   ==========================  ===============================  ===============================
   Check                       propagation_lane                 malaita_rc_l4
   ==========================  ===============================  ===============================
   bench                       15 of 15 items passed            16 of 16 items passed
   coverage                    100% lines, 97.4% branches       99.0% lines, 98.1% branches
   mutants, all / control      29 of 30, 19 of 20               30 of 30, 20 of 20
   gate simulation             24 of 24 items passed            24 of 24 items passed
   ==========================  ===============================  ===============================

The lane's figures are those of its whole run on the unchanged lane (run
77) and the top's those of run 78, each on its final netlists for gate
simulation. The lane's mutant figures are those with the new width256 run;
before it the draw caught 28 of 30. The workload run still counts 72,218
rerun cycles at four lanes, and the lane's coverage misses three branches
of its 117.

4  Lane boundary
================

4.1  Grant loop
---------------

The flat check now holds the grant loop to the specification's split of
115 ps inside the launching lane, 533 ps at the top and 225 ps inside the
capturing lane. Flat timing of release 1.5 put 210 to 244 ps inside the
lane at the grant inputs, against the 225 ps for which the lane closes
alone. Read on lane 0's ``upd_grant[2]`` at SS, the 26.6 ps between flat
timing (244.1 ps) and the lane alone (217.5 ps) have three causes:

- the clock reference, 21.5 ps: flat, the share counts from the launching
  lane's mean clock arrival, late-derated over the top's tree with only
  6.4 ps given back for the common path, while the lane alone counts from
  its own;
- wire and slew, about 5 ps: 3.5 to 3.8 ps of the top's wire into the pin
  and 20 to 34 ps of slew there, against 2.4 ps and 13 ps from the driving
  cell of the lane's constraints;
- the capturing registers: the registers that the grants enable sit on
  free clock leaves, 18 to 30 ps ahead of the lane's mean.

The request outputs' real load is 4 to 9 fF, against the 5 fF of the
lane's constraints. Three changes were tried (table 2).

.. table:: Table 2. Grant-loop attempts

   ==============================================  ============  ==================================  ==============================
   Lane constraints and tree                       Lane alone    Flat, inside at the grant inputs    Outcome
   ==============================================  ============  ==================================  ==============================
   release 1.5: 648 ps outside, 5 fF, no leaf       +8.8 ps       210.2 to 244.1 ps, 20 of 20 over    kept in this release
   buffers
   660 ps, 10 fF, a buffer on each leaf behind      +3.9 ps       186.6 to 235.7 ps, 7 of 20 over     flat skew 77.4 ps at SS,
   the grants                                                     by 1 to 11 ps                       over the 60 ps limit
   645, 650, 655, 660 ps, 9 or 10 fF, no leaf       -9.4 to       not built                           lane misses setup, or stops
   buffers                                          -5.0 ps                                           on 11 congested gcells
   648 ps, 9 fF, derived minimum budgets            +3.9 ps       not built                           the top around it missed
                                                                                                      setup (section 4.2)
   ==============================================  ============  ==================================  ==============================

The buffers behind the grants moved those registers towards the mean and
brought 13 of the 20 grant inputs within 225 ps, but widened the lane's own
register spread from 20.7 to 53.6 ps, and the skew over both levels rose to
77.4 ps. Without them the lane closes alone only at 648 ps, the
specification's 225 ps inside, where flat timing puts the grant inputs
over their share again, because the 20 ps or so of the top tree's derates
that flat timing adds to the loop fall into it. The loop itself keeps
positive slack flat at SS, and the outputs and the top stay within their
shares (section 6). The split stays open.

4.2  Boundary hold and hold-delay cells
---------------------------------------

Every lane input and output keeps a minimum budget of 0 from the lane's
mean clock arrival in this release. Hold-delay cells were counted by group
at both levels, each cell followed to its endpoints and their path starts
(table 3).

.. table:: Table 3. Hold-delay cells by group

   ========================================  ===========  ===================  ============  ===================
   Group                                     Lane, 1.5    Lane, minimum        Top, 1.6      Top around that
                                             and 1.6      budgets tried                      lane, tried
   ========================================  ===========  ===================  ============  ===================
   from lane inputs (rec_data 775)           960          122                  --            --
   scan hops                                 323          19                   395           602
   scan enable                               7            1                    --            --
   internal                                  10           2                    35            157
   macro inputs                              --           --                   567           1,293
   from input ports                          --           --                   381           377
   from lane outputs, into lane inputs       --           --                   10, 0         24, 0
   total                                     1,300        144                  1,388         2,453
   ========================================  ===========  ===================  ============  ===================

A lane input can change no earlier than a top register's clock arrival,
its clock-to-output delay and the shortest wire to the pin. Flat timing at
FF puts that change 49.5 ps or more after the lanes' early mean arrival
(162.7 to 171.1 ps), since the top's launching registers are clocked 20 to
50 ps after the lanes'. Less about 20 ps for the derates on the top's part
of the tree, which the lane alone does not see, and 10 ps of margin,
rounded down to 5 ps and held to at most 50 ps, that gives minimum budgets
of 15 ps for ``rec_data``, ``ret_valid`` and ``ret_slot``, 20 ps for
``rec_valid`` and ``scan_in``, 40 ps for ``pass_*`` and 50 ps for
``cfg_*``, the grants, ``ret_value``, ``ofs_afull`` and ``rst_n``. With
them, with the lane's segments ordered again by clock leaf after setup
repair (628 to 179 leaf changes) and with hold margins of 5 to 6 ps on
scan hops and after routing, the lane closed alone at +3.9 ps of setup
and +6.2 ps of hold with 144 hold-delay cells at 73.4% utilization (660 ps
at the grants, with the leaf buffers of table 2), and at +3.9 and +6.5 ps
with 648 ps and no leaf buffers. Flat hold into the lanes then read +46.1
ps at FF against the released top.

The top laid out around that lane (its views, its spread south pins and
its insertion) missed setup by 20.4 ps at SS after the routed repairs,
with 27 gcells of overflow and 2,453 hold-delay cells, most of them at the
bank macros' inputs and on scan hops, and none on the lane boundary. With
the top's chains ordered by clock leaf as well, global routing stopped at
31 gcells. The same lane with minimum budgets of 0 missed setup alone by
5.9 ps, and with its release 1.5 pins by 11.6 ps. The cause of the top's
extra cells at the macro inputs was not found in this release, so the
lane and the top keep release 1.5's boundary, and the aim of about 2,200
hold-delay cells over both levels stays open at 6,588 (4 x 1,300 + 1,388).
The derivation above stays for the next attempt.

4.3  Views against flat timing
------------------------------

The agreement check compared the top's timing by the lane's Liberty with a
flat port table that took each lane pin's own slack property. At a lane
input that property can miss the worst path through the pin: at lane 1's
``rec_valid`` buffer it read 259.9 ps of hold where the worst path has
216.6 ps, against 208.4 ps from the view, so the view was 8 ps pessimistic
and not 51. The views' own arcs matched the lane alone (61.7 ps against
63.4 ps of hold for ``rec_valid`` at SS). The flat table now takes each
port's slack from a path search through its pins on both sides, with the
thresholds unchanged (never more than 5 ps optimistic, at most 25 ps
pessimistic). Release 1.5's views, which this release keeps, then agree
at both corners (table 5). Mixed with the views of another lane layout,
the check fails on 199 of 298 slacks, and the old method failed on 51.

.. table:: Table 5. The top's timing by the lane's views against flat timing

   ======  ======================================  ======================================
   Corner  Release 1.5, pin slack properties       Release 1.6, path search
   ======  ======================================  ======================================
   SS      -7.8 to +49.2 ps, 34 of 298 outside     -3.3 to +10.0 ps (lane 0 ``pass_type``
                                                   setup to lane 2 ``upd_grant`` hold)
   FF      -5.2 to +28.8 ps, 13 of 298 outside     -3.2 to +4.9 ps (the top's own setup
                                                   to lane 1 ``take_bank`` setup)
   ======  ======================================  ======================================

Release 1.5's readings of 5 to 8 ps optimism at ``ofs_afull`` setup and at
``take_half`` and ``upd_bank`` hold are gone with the path search. What
remains is up to 3.3 ps of optimism, at 114 of 298 slacks at SS and 38 at
FF, which the check, allowing none, fails at both corners. Its cause was not found in this release.

5  Top
======

5.1  Floorplan strip
--------------------

Release 1.5's overflow at the top lay in the 1.56 um strip between the
lane band and the record and summary macros, through which the record
wires reach lanes 0 and 1. Variants of the band and the bank row were
judged at a global route of the placement with the clock nets set aside,
where release 1.5 scores 11 gcells, 4 of them in the strip (table 4).

.. table:: Table 4. Floorplan variants at global route

   ==========================================================  ==============================
   Variant                                                     Overflowed gcells
   ==========================================================  ==============================
   release 1.5 places                                          11, 4 in the strip
   lanes 1 and 2 lowered by 2.16 um                            12, none in the strip
   lanes 1 and 2 lowered by 4.32 um                            31
   bank row 14 um in from each side (farthest bank 132 um)     18
   seven bank pairs and a stack at the east end                25 to 73
   ==========================================================  ==============================

Lowering the band clears the strip but squeezes the crossbar's region
under it, and any change of the bank row crowds that region further. The
best variant overflowed 316 gcells after repair in a whole layout, which
also carried other changes, so its own share was not isolated. The band
and the banks keep release 1.5's places, now read from the settings, and
the farthest bank stays 146 um from the crossbar. The overflow after
repair is 16 gcells: 9 in the crossbar's region over the middle bank pair,
6 at the record macros' edges and between them, and 1 in the strip.

5.2  Spares, merged GDS and scan
--------------------------------

The top's spare groups are now chosen from the area that its own cells
may take, with the lanes and macros and their halos left out, until every
point of it lies within 17 um of a group, and one group stands at the
centre of each control unit. That takes 70 groups of 1,120 cells, 1.64% of
the top's cells, against 84 groups and 2.03% on release 1.5's grid. The
20 um reach over that area sets the count, so 1% would leave parts of it
out of reach. A cover of only the places where cells stood at placement
failed the reach check later, at 26 to 28 um from a lane's corner and
from a late repair buffer.

The merged GDS held renamed copies of about 220 standard cells from the
lane's GDS. Each copy is now checked shape for shape and label for label
against the platform's cell, replaced by it and deleted, and each lane's
instances are checked against the lane's own GDS. The merge's checks had
ended with a plain exit, which KLayout turns into status 0 without the
message, so none of them could fail; they now print and end with status 1.
Both new checks were seen to fail, on an extra box in one lane copy of
``INVx1`` and on a first version of the merge that emptied the lane cell
(313 instances left of 262,448), which sign-off's LVS also caught. The
two-lane block's merge keeps its plain exits and is listed in section 7.

The top's chains keep their stitched order. Ordering them by clock leaf
between the lane segments, with a latch standing in for each segment,
cut the leaf changes from 3,635 to 1,336 and the hold cells at the tree
stage from 1,051 to 926, but the layouts that carried it overflowed 77 and
31 gcells after repair, so it was not kept.

6  Own checks
=============

The derivative's own checks over both levels (``make l4-checks`` and the
other targets of ``make signoff-l4``) give table 6.

.. table:: Table 6. Own checks of the derivative

   =========================================  ======================================================  ========
   Check                                      Result                                                  Verdict
   =========================================  ======================================================  ========
   lane insertion planned at the top          102.6 to 146.4 ps, as the lane's views                  pass
   flat timing, SS                            setup +8.1 ps, hold +19.5 ps; grant loop split missed   fail
   flat timing, FF                            setup +201.3 ps, hold +6.1 ps                           pass
   top by the lane's Liberty, SS / FF         setup +11.4 / +204.5 ps, hold +19.6 / +6.1 ps           pass
   views against flat timing, SS              -3.3 to +10.0 ps, 114 of 298 slacks optimistic          fail
   views against flat timing, FF              -3.2 to +4.9 ps, 38 of 298 slacks optimistic            fail
   insertion / skew, SS                       347.1 / 56.9 ps (func), 347.1 / 49.7 ps (shift)         pass
   insertion / skew, FF                       213.6 / 40.0 ps (func), 213.6 / 33.8 ps (shift)         pass
   clock-path slew, SS / FF                   64.8 / 56.6 ps                                          pass
   SLVT share                                 14.0% of 155,270 cells                                  pass
   hold-delay cells                           6,588 (top 1,388, 1,300 a lane), none on a loop         pass
   scan flush                                 16 chains of 1,571 to 1,572 flops, 1,644 bits each      pass
   spare reach, top / lane                    18.0 / 15.5 um                                          pass
   spare map, top / lane                      1.64% / 0.93% of cells                                  pass
   bank loops, SS                             worst bank 3, +80.6 ps (FF +428.9 ps)                                              pass
   mutant proofs                              14 of 14 as expected                                    pass
   =========================================  ======================================================  ========

The views' agreement would have passed with release 1.5's allowance of 5
ps of optimism; the check now allows none, as the specification says.

7  Open items
=============

The following stay open after this release, each with its best figure
and cause:

- The grant loop's split: the grant inputs take up to 249.8 ps flat
  against 225 ps, and one path 566.1 ps at the top against 533 ps, while
  every loop keeps at least +33.1 ps of slack at SS. Three attempts missed
  (table 2). ``make l4-flat-timing`` fails on it.
- The views against flat timing: up to 3.3 ps optimistic at SS (lane 0's
  ``pass_type`` setup) and 3.2 ps at FF (the top's own worst setup), and
  at most 10.0 ps pessimistic. The cause of the optimism was not found;
  the check fails at both corners since it allows none.
- Hold-delay cells: 6,588 over both levels against about 2,200, because
  the lane with derived minimum budgets (144 a lane) could not yet be
  carried by the top (section 4.2). The boundary keeps minimum budgets of
  0, which are about 49 ps pessimistic at FF.
- Scan order: the lane's segments keep release 1.5's order by clock leaf,
  in which segment 0 keeps its stitched order because ordering it cost a
  grant path its setup, and the top's chains keep their stitched order.
- Overflow after repair: 16 gcells at the top (13 in release 1.5) and 8 in
  the lane, in the places of section 5.1; detailed routing leaves no
  violation at either level. The farthest bank stands 146 um from the
  crossbar, against about 140 um.
- The top's spares are 1.64% of its cells, against about 1%, for the 20 um
  reach over its own area.
- The lane's setup margin stays +8.8 ps at SS and its utilization 75%
  after repair; the top's setup margin fell from +38.3 to +13.9 ps, the
  worst path a scan input into lane 1's segment. Flat setup at SS is
  +8.1 ps, into lane 2 from ``pass_type``, since the feed registers of
  ``pass_*`` lost their place to a spare group; keeping groups 8 um from
  them gave +32.3 ps in the flow but left a scan input 0.33 ps short of
  hold at SS, which the routed repair, working at FF, does not mend.
- Clock insertion and skew over both levels: 347.1 and 56.9 ps at SS,
  within the limits and above the aims of 340 and 54 ps.
- The top's settings carry the lane's insertion by hand; ``make
  l4-lane-insertion`` now fails when it drifts from the lane's views.
- The two-lane block's GDS merge still ends its checks with a plain exit,
  which returns status 0 in KLayout; its GDS passes sign-off's DRC and LVS.
- The mutant test of the width256 run catches its mutant on one or two
  events a bank map.
