.. ============================================================================
.. release_1_8.rst : own checks' completion, top on corrected views, run
.. ============================================================================

==============================================
Run record: release 1.8
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit ad23f43 with an empty build
folder and the lock beside it (run 89). It laid out the two-lane block at
800 ps and signed it off under both grades with its own checks, then built
the lane to its views and signed it off, built the derivative's top to GDS
and signed it off, ran the derivative's own checks, and judged every own
check against signoff/pending. The sign-off lines and the run's last
line::

   SIGNOFF PASS malaita_rc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS propagation_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS malaita_rc_l4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sign-off malaita_rc_1250 PASS, malaita_rc PASS, propagation_lane PASS, malaita_rc_l4 PASS; own checks
     OPEN with l4-bank-reach.bank_reach_aim, l4-clock-report.clock_aim, l4-flat-timing.grant_split,
     l4-hold-cells.hold_cells_aim, l4-route-overflow.lane_overflow_aim, l4-route-overflow.top_overflow_aim,
     l4-spares.spare_share_aim, route-overflow.overflow_aim listed in signoff/pending; 29 items passed;
     nothing unlisted failed

The run took 128 min 39 s and ended with status 0. ``lock`` and ``record``
passed under all four configurations. Every final DEF, netlist and GDS is
byte for byte release 1.7's: the two-lane block's e3755ef7, 0371b1a6 and
f1f79f1f, the lane's 7ad4b831, db677d9a and b17ed0a8, and the top's
3859383c, 1ff65a6b and 91d1fa59 (SHA-256, first eight digits). All 28 own
checks printed their completion lines, 47 in all, ten of the checks
declaring from two to six parts. The eight items of signoff/pending failed,
each on its row, and every other item passed, among them the views'
agreement with flat timing (+0.0 to +12.0 ps at SS, +0.0 to +6.9 ps at FF,
against 0 to 25 ps allowed).

``.ci/run`` ran whole on a fresh clone of commit ad23f43 with an empty home
folder and a cleared environment, beside the release run: 10 passed, 0 failed, in 25 min 38 s, the top's final
DEF of its clean build byte for byte release 1.7's.

Release 1.8 makes every own check prove that it judged all of its items,
and tried the derivative's top on the lane's corrected views. That top did
not close, so release 1.7's top stays the released layout (section 3). No
function, RTL, pin, macro, ``LANES``, outline, grade, limit or testbench
changed, and no layout changed.

2  Own checks' completion
=========================

2.1  Rule
---------

Release 1.7's judge took a check's failing status to be its listed item's.
A check that printed a listed ``FAIL`` line and then crashed, stopped on a
missing input or skipped an item was so reported as open. Every own check
now ends, once it has judged all of its items, with a completion line::

   complete, verdicts: 2

The count is the number of verdict lines that the check set out to print,
taken from its own list of items, not from what it printed. A check of
several scripts or sessions first prints ``parts: N``, runs every part even
after one has failed, keeps the worst status, and ends each part with a
completion line of its own. A check judged by its exit status alone
(equivalence, scan flush, latency, the mutant proofs) prints a count of 0.
scripts/own_checks.py fails a target, whatever signoff/pending lists,
unless it printed exactly one completion line a part, each counting the
verdict lines since the one before, and no verdict line after the last.
Neither line holds PASS or FAIL, so neither is read as a verdict. Three
checks stopped at their first failing item (the flat clock report, the flat
hold-cell count and the spare map) and now judge the rest too. No limit,
item name or verdict changed.

2.2  Failing lines
------------------

``scripts/own_checks_fail.sh`` judges made-up logs and requires each of six
outcomes, the three of release 1.7 and three new ones::

   listed: exit 0: own_checks: OPEN check-a.spare_share_aim, listed: Spares at 1.64% against 1.2%.
   unlisted: exit 1: own_checks: FAIL check-a.spare_share_aim: spare_share_aim: FAIL, spares top 1.64%, aim 1.2% or less
   stale: exit 1: own_checks: FAIL row 'check-b.vt_share' in .../stale.pending, under which nothing failed
   crash: exit 1: own_checks: FAIL check-a: incomplete, no completion line, so it stopped before judging every item
   count: exit 1: own_checks: FAIL check-a: incomplete, set out to print 3 verdict lines and printed 2
   parts: exit 1: own_checks: FAIL check-a: incomplete, 1 of its 2 parts ended with a completion line

Release 1.7's judge, given the crash log, ended with status 0 and reported
the item as open. Two real checks were run on release 1.7's build with an
input taken away, each failing on an item that signoff/pending lists, and
the judge failed both::

   own_checks: FAIL l4-route-overflow: incomplete, 1 of its 2 parts ended with a completion line
   own_checks: FAIL l4-bank-reach: incomplete, no completion line, so it stopped before judging every item

Release 1.7's judge ended with status 0 on both and called them open.
Every own check was then run again on release 1.7's build with the new
scripts, and the judge, as ``make signoff`` calls it, gave the eight rows
of signoff/pending as open and nothing else failing.

3  Derivative top on the corrected views
========================================

3.1  Starting point
-------------------

Release 1.7's top was laid out on the lane model writer's own tables and
signed off on the corrected views, which are up to 4.7 ps more pessimistic
at ``pass_type`` setup and carry the 1 ps guard band. Its worst path by the
corrected views, at sign-off, ran from the feed register of ``pass_type``
into lane 2 with +10.8 ps. The register launches from a leaf at 339 ps,
the deepest level of the tree, and drives all four lanes' pins, which stand
in the two lane channels 75 um to either side of it, over 188 ps of
repeaters, into 501 ps of the lane's own logic::

   0.3389 ^ u_sequencer.pass_type[0]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)
   0.3911 ^ u_sequencer.pass_type[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
   0.5271 v g_lane[2].u_lane/pass_type[0] (propagation_lane)
   1.0658 ^ g_lane[2].u_lane/clk (propagation_lane)
  -0.5009    library setup time
   0.0108    slack (MET)

A spare group stood at (151.2, 141.2) um, on the free point that placement
gives the six feed registers, (151.5, 142.0) um.

3.2  Changes tried
------------------

Every change below went into the top's flow at once, on a copy of release
1.7's build with its lane:

- Synthesis and every stage of the top read the corrected, guard-banded
  lane Liberty.
- No spare group stands within 8 um of a lane feed register
  (``spare_feed_gap``). The nearest groups then stood 9.2 and 9.7 um away,
  every bin of the top's area still within reach of a group, with 71
  groups making 1.71% of the top's cells.
- After the tree is built, the lane feed registers of a leaf take their
  clock from the leaf or a level above it, straight or through a buffer
  beside them, wherever they come earliest while staying 2 ps after the
  earliest register or macro and delaying the latest register by 1 ps at
  most, so that the skew over both levels does not grow. The lanes hold
  these inputs for under 50 ps at FF, far less than their wires take.
- The routed repair also repairs hold at SS, where release 1.6 saw a scan
  input 0.33 ps short that the repair at FF did not mend.

The changes are kept as runs/top_on_corrected_views.patch, a difference to
the flow that applies to commit ad23f43.

3.3  Results
------------

The corrected views change the top's synthesis: 47,232 cells after the
macros' wrappers against 47,126. Global placement of that netlist put the
register block's 653 cells about (150, 157) um, where they stood at (42,
168) um, and the sequencer's at (159, 168) um against (92, 159) um. On
that placement the design repair on global routes ran away: it found 105
slew violations, then resized 82,668 cells and put in 145,390 buffers, and
the global route after it failed at 113% of the tracks. The layout tool's
lines are in "Tool log excerpts", section 3.1.

The same repair on release 1.7's placement put in 6,087 buffers. Table 1
gives each run.

.. table:: Table 1. The top on the corrected views, flow figures at the stage reached

   ===  =====================================  ===============  =========  ========  ========  ===========  ==========
   Run  Netlist and change                     Stage reached    Setup at   Hold at   Overflow  Setup at     Cell area
                                                                SS (ps)    FF (ps)   (gcells)  tree (ps)    (um2)
   ===  =====================================  ===============  =========  ========  ========  ===========  ==========
   75   release 1.7's top, writer's tables     GDS              +11.3      +6.0      16        +26.7        9,751
   84   corrected synthesis, spares off the    global route     -86.9      -15.3     --        +3.5         9,114
        feed registers, hold at both corners
   85   release 1.7's netlist, the rest as     GDS              -22.8      +0.5      20        --           9,685
        run 84
   86   as run 84, no design repair on         GDS              -110.7     +4.6      13        +3.5         9,475
        global routes
   87   as run 84, feed registers clocked      global route     -48.6      -17.2     --        +32.1        9,225
        early
   88   as run 85, feed registers clocked      detailed route   -134.6     +4.3      18        +12.4        9,760
        early
   90   run 84's netlist, release 1.7's        global route     -35.0      -15.9     --        +30.2        9,010
        flow on the writer's tables
   ===  =====================================  ===============  =========  ========  ========  ===========  ==========

Run 84 stopped where the global route failed, and its setup and hold are
those of the first global route. Run 85, on release 1.7's netlist, did not
run away. Its worst path is the one of section 3.1, now 22.8 ps short: the
feed register launched at 333 ps and its net took 224 ps to lane 0 over
nine repeaters, where release 1.7's took 188 ps over six::

   333.30 ^ u_sequencer.pass_type[1]$_SDFFE_PP1P_/CLK (SDFHx4_ASAP7_75t_SL)
   557.18 v g_lane[0].u_lane/pass_type[1] (propagation_lane)
  1062.23 ^ g_lane[0].u_lane/clk (propagation_lane)
  -500.84    library setup time
   -22.79    slack (VIOLATED)

Run 86 left slew to the routed repair. It routed at +14.9 ps and +3.0 ps
with no violation, but the routed repair then put in 549 buffers for 97
slew violations, whose new nets went to -90.1 ps in the first round (a
record buffer's ``step_column`` bit, behind an INVx1 of 71.7 ps and a
buffer of 68.7 ps on a long wire) and to -110.7 ps in the second. In run 87
the six feed registers of ``pass_type`` came from 345 to 304 ps and the
tree stage's setup rose from +3.5 to +32.1 ps, but the design repair on
global routes ran away again, with 114,028 buffers and 88,457 sites short.
In run 88 the same step moved them from 330 to 321 ps, and the design
repair on global routes put 7,978 buffers, in chains of BUFx2, on the
crossbar's return paths, of which one reached -134.6 ps::

   341.10 ^ g_bank[13].u_bank.ret_value[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   400.16 v g_bank[13].u_bank.ret_value[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   429.29 v rebuffer6672/Y (BUFx2_ASAP7_75t_SL)
   ...                      (seven buffers, three gates, six more buffers)
   973.84 ^ g_lane[3].u_lane/ret_value[14] (propagation_lane)
   -134.58   slack (VIOLATED)

3.4  Runaway
------------

On run 84's tree, the design repair on global routes was run alone with
other settings. With a longest unbuffered wire of 300 um it still put in
113,828 buffers. With the repair's coupling model off it put in 129,006.
Timing repair without the design repair closed setup to +11.2 ps on the
global routes and left 110 slew and capacitance violations. A design
repair on the placement's estimates, ahead of the global routes, changed
little and left 171. Each runaway reports the same count of sites short
(88,443 to 88,459) after its first row, on placements whose tree stage and
placement check passed, and none was seen on release 1.7's netlist. Run
90 laid out run 84's netlist with release 1.7's flow, on the writer's
tables. Its placement put the register block at the same place as run
84's, and its design repair on global routes ran away too, with 110,533
buffers, so the runaway follows the netlist's placement and not the views
that the layout reads. Its cause inside the repair was not found.

3.5  Outcome
------------

The top did not close on the corrected views in five runs (84 to 88), so release
1.7's top stays the released layout, built by release 1.7's flow from the
writer's tables and signed off on the corrected views. The derivative's
open aims keep their figures of run 79, measured on that same layout. The
next attempt should take the design repair on global routes out of the
runaway first, for instance by giving the register block and the
sequencer placement regions near their ports, and then keep the early
clock of the feed registers, which gained 28.6 ps at the tree stage.

4  Open
=======

Every open item stands in signoff/pending with its figure and cause, as in
release 1.7. Besides those:

- The top's layout still reads the writer's tables, up to 4.7 ps optimistic
  at ``pass_type`` setup, and signs off on the corrected views (+10.8 ps).
- Checks judged by their exit status alone print a count of 0, so their
  completion line shows only that the recipe reached its end, and such a
  check that fails cannot be held open.
- The completion count is of verdict lines, not of distinct items: the
  clock slew check prints five lines for one item.
