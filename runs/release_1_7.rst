.. ============================================================================
.. release_1_7.rst : pending list, merge checks, lane views, release 1.7 run
.. ============================================================================

==============================================
Run record: release 1.7
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit 78d7bad with an empty build
folder and the lock beside it (run 83). It laid out the two-lane block at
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

The run took 108 min 42 s and ended with status 0. ``lock`` and ``record``
passed under all four configurations, the top's record against run 82's
figures. Every final DEF and netlist is byte for byte release 1.6's (table
2). Of the own checks, the eight items of table 1 failed, each on its
row, and every other item passed: the views' agreement with flat timing at
both corners, flat timing's slack, ``mutant-proofs`` and the two-lane
block's checks among them.

``.ci/run`` ran whole on a fresh clone of commit 78d7bad with an empty home
folder and a cleared environment, beside the release run: 10 passed, 0 failed, in 17 min 1 s. Its
clean build of the derivative gave the top's final DEF of release 1.6 and
the corrected views of the working build, byte for byte.

Release 1.7 lists every open miss of the project's own checks in
signoff/pending, makes the GDS merge's checks able to fail, and takes the
lane views' optimism to its cause. No function, RTL, pin, macro, ``LANES``,
outline, grade or testbench changed, and no layout changed.

2  Pending list
===============

2.1  Items and rows
-------------------

Each aim that release 1.6's Status called open is now a verdict line of the
check that measures it, beside the check's own verdict on its limits. The
rows of signoff/pending name the check and that item, with no colon, so
that the sign-off command leaves them to the project (table 1).

.. table:: Table 1. Rows of signoff/pending

   ======================================  ==============================================  ==========================
   Key                                     Figure                                          Limit or aim
   ======================================  ==============================================  ==========================
   l4-flat-timing.grant_split              grant inputs up to 249.8 ps, top 566.1 ps       115 / 533 / 225 ps
   l4-hold-cells.hold_cells_aim            6,588 hold-delay cells over both levels         2,200 or fewer
   l4-clock-report.clock_aim               insertion 347.1 ps, skew 56.9 ps at SS          340 and 54 ps
   l4-bank-reach.bank_reach_aim            farthest bank 146.0 um from the crossbar        140 um
   l4-spares.spare_share_aim               top 1.64% of its cells, lane 0.93%              1.2% or less
   l4-route-overflow.top_overflow_aim      16 gcells after global routing's repair         none
   l4-route-overflow.lane_overflow_aim     8 gcells after global routing's repair          none
   route-overflow.overflow_aim             3 gcells after global routing's repair          none
   ======================================  ==============================================  ==========================

The views' agreement with flat timing has no row, because it now passes
(section 4). The farthest bank is measured from the mean place of the
crossbar's named cells, (150.9, 53.6) um, to the middle of the bank's pin
edge, which gives release 1.6's 146 um. The overflow aims read each level's
stage table after the repair on global routes.

2.2  Judging the rows
---------------------

``make signoff`` keeps each own check's output and exit status, and
scripts/own_checks.py reads them. Its items are the verdict lines, a name,
a colon and PASS or FAIL, and the key of an item is the make target and
the name. A failing item with a row is open, one without a row fails, a
target that failed without a failing item fails as a whole, and a row
under which nothing failed fails, as the sign-off command treats its own
rows. ``make l4-checks`` and a lone ``make signoff-l4`` judge only the
rows of their own checks. The run ends with one line for every
configuration's verdict and the own checks' state, and fails only on what
the list does not hold.

``scripts/own_checks_fail.sh`` judges made-up logs of two checks, one with
a failing aim, against three lists, and shows each outcome::

   listed: exit 0: own_checks: OPEN check-a.spare_share_aim, listed: Spares at 1.64% against 1.2%.
   unlisted: exit 1: own_checks: FAIL check-a.spare_share_aim: spare_share_aim: FAIL, spares top 1.64%, aim 1.2% or less
   stale: exit 1: own_checks: FAIL row 'check-b.vt_share' in .../stale.pending, under which nothing failed

2.3  One list for the sign-off command
--------------------------------------

With signoff/pending in place the sign-off command stopped under every
configuration::

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

tb/pending held only its ``*`` row, which the lock allows the project to
drop, so it was removed. ``signoff lock`` and one ``signoff run --only
lock`` under each configuration, each with its own output folder, then
passed with the eight rows in place::

   PASS  lock         3 of 3 items passed, 0 s
           pass files: 0 of 76 locked files are missing or changed
           pass pending: 0 pending rows are not on the locked list
           pass limits: 0 locked limits files of this name are not included

The whole runs of section 1 give the verdicts that the same layouts gave
before.

3  GDS merge
============

The two-lane block's merge, which also streams the lane, ended its checks
with ``sys.exit``, which KLayout turns into status 0. It now prints the
message and ends with status 1, as the derivative's merge does. Both
merges write the GDS without the write time in its library and cell
headers, so a DEF gives the same file every time. ``scripts/gds_merge_fail.sh``
merges the lane's DEF with a platform folder that lacks the cell layouts,
a layout file with 212 top cells in place of the DEF, and the good DEF
twice::

   no_cell_layouts: failed as expected: gds_merge: cells without layout: AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_R ...
   many_top_cells: failed as expected: gds_merge: expected one top cell, found 212
   good: merged twice to the same file, b17ed0a8

With release 1.6's merge script in place (``MERGE_SCRIPT``) the same run
fails::

   ERROR no_cell_layouts: the merge ended with status 0
   ERROR many_top_cells: the merge ended with status 0
   ERROR good: two merges of one DEF differ

The two-lane block's DEF and netlist hash as release 1.6's, and its GDS,
like every GDS of a release run before it, differed from release 1.6's only
in the write times. ``scripts/gds_same.py`` compares two GDS files record
by record without them (table 2).

.. table:: Table 2. Results of run 83 against release 1.6's (SHA-256, first eight digits)

   ==================  ============  ==========  ==========  ==========================================
   Level               File          Run 83      Run 79      Comparison
   ==================  ============  ==========  ==========  ==========================================
   two-lane block      final DEF     e3755ef7    e3755ef7    the same file
   two-lane block      netlist       0371b1a6    0371b1a6    the same file
   two-lane block      GDS           f1f79f1f    dfdffa7e    13,081,816 records equal without write times
   lane                final DEF     7ad4b831    7ad4b831    the same file
   lane                netlist       db677d9a    db677d9a    the same file
   lane                GDS           b17ed0a8    42a664ea    3,094,839 records equal without write times
   derivative top      final DEF     3859383c    3859383c    the same file
   derivative top      netlist       1ff65a6b    1ff65a6b    the same file
   derivative top      GDS           91d1fa59    72d00d9f    14,713,626 records equal without write times
   ==================  ============  ==========  ==========  ==========================================

The working build of runs 80 to 82 merged the same three GDS files to the
same hashes as run 83.

4  Lane views against flat timing
=================================

4.1  Term by term
-----------------

Release 1.6 found the top's timing by the lane's Liberty up to 3.3 ps
better than flat timing at SS, at ``pass_type`` setup of every lane, and
3.2 ps at FF, at the top's own paths and the lanes' ``scan_in``. Table 3
follows the worst path at SS, lane 0's ``pass_type[1]`` rising, through
both views, on release 1.6's layouts.

.. table:: Table 3. Lane 0 pass_type[1] setup at SS, flat and by the Liberty

   ==========================================  ==========================  ==========================
   Term                                        Flat                        By the lane's Liberty
   ==========================================  ==========================  ==========================
   data at the lane's pin, and its slew        526.50 ps, 14.90 ps         526.41 ps, 14.75 ps
   capture clock past the top's driver         1,069.59 ps at the lane's   1,068.19 ps at the pin
                                               first buffer (wire 5.91     (wire 4.25 ps), slew
                                               ps), slew 26.55 ps          22.96 ps
   capture latency from 1,068.19 ps, early     115.20 ps                   in the arc
   derate 0.95
   data inside the lane, late derate 1.05      587.88 ps                   in the arc
   register setup                              32.31 ps                    in the arc
   reconvergence credit                        13.02 ps, the top's tree    13.02 ps, the top's tree
   arc: data less latency plus setup           504.99 ps                   501.81 ps, the table at
                                                                           22.96 and 14.75 ps
   the lane alone at the same slews            504.62 ps                   same
   slews against the table's index range       not read                    clock 22.96 ps in 0 to
                                                                           154.1, data 14.75 ps in
                                                                           0 to 159.8
   slack                                       22.72 ps                    26.00 ps
   ==========================================  ==========================  ==========================

Wire, derates and clock latency agree between the two to 0.4 ps, and no
reconvergence credit is taken inside the lane, since the launching
register is in the top. The lane timed alone at the same slews gives the
flat arc, so the difference lies in the table. Swept over the table's
index grid, the lane alone stands 2.87 to 2.90 ps above the table at every
point. The writer's session, timed by its own path search at each table's
first index (slews of 0 and each output's first load), agrees within
0.01 ps at every hold arc and all but four setup arcs. Those are the setup
tables of ``pass_type``, whose paths run about 585 ps through the target
adders (table 4), and the late clock-to-output tables of some ``upd_value``
bits lie up to 1.1 ps below the search.

.. table:: Table 4. Largest shortfalls of the writer's tables at SS

   ================  ============  =====  ====  ========  ========  ==========
   Pin               Arc           Group  Edge  Table     Search    Correction
   ================  ============  =====  ====  ========  ========  ==========
   pass_type[0]      setup         late   rise  488.06    492.79    4.73
   pass_type[1]      setup         late   fall  496.11    500.32    4.21
   pass_type[1]      setup         late   rise  504.29    507.25    2.96
   pass_type[0]      setup         late   fall  499.29    502.23    2.94
   upd_value[4]      clock to Q    late   rise  237.85    238.95    1.10
   upd_value[5]      clock to Q    late   rise  233.97    235.03    1.06
   ================  ============  =====  ====  ========  ========  ==========

At FF the largest shortfall is 0.93 ps (``pass_type[1]`` setup). The cause
of the writer's shortfall on those arcs was not found inside the writer,
whose method the project cannot see.

The FF optimism had another cause. Flat, the lanes' 15,124 registers move
the mean clock arrival from which the top's port budgets count, and the
constraints' reference went to ``g_lane[1].u_lane/record_mem[7][63]``, 3.2
ps later than the top's own ``u_reader.beat_data[220]`` at FF. The top's
own paths from its ports (``m_axi_arready`` to ``u_reader.chunk_left[3]``,
246.5 against 249.7 ps) and the lanes' ``scan_in`` took the difference.

4.2  Fix
--------

The views' session now measures every constraint, clock-to-output and
feedthrough arc after writing the model (1,800 at each corner), and
flow/lane/view_margin.py raises each table that falls short of the search
by its shortfall: 525 tables at SS, 513 at FF, most by less than 0.1 ps.
Against flat timing the corrected views then stood within 0.5 ps of
optimism at SS, where tables are read between their indices at the
slews and loads that the top gives, which one table an arc cannot hold.
That figure rounded up is the guard band of 1 ps on every constraint,
clock-to-output and feedthrough arc, derived in the Malaita-RC
specification, section 15.9. The flat check's model session records the
register that the top's own timing takes, and the flat session counts the
port budgets from it.

The top's layout reads the writer's own tables, which are byte for byte
release 1.6's, so the top's layout is unchanged. Sign-off, the flat checks
and the hand-off read the corrected views. No hold repair was needed: the
least hold slack at the lanes' ports by the corrected views is 16.4 ps at
FF.

.. table:: Table 5. The top's timing by the lane's views against flat timing

   ==========================================  =================  =================  =================
   Views                                       SS                 FF                 Check
   ==========================================  =================  =================  =================
   release 1.6                                 -3.3 to +10.0 ps,  -3.2 to +4.9 ps,   fail
                                               114 of 298 out     38 of 298 out
   tables corrected, no guard band             -0.5 to +10.0 ps   -3.2 to +4.9 ps    fail
   corrected, 1 ps, the top's own reference    +0.0 to +12.0 ps   +0.0 to +6.9 ps    pass (run 80)
   ==========================================  =================  =================  =================

.. table:: Table 6. The derivative top's timing, before and after

   ==========================================  ===============  ===============
   Figure                                      Release 1.6      Release 1.7
   ==========================================  ===============  ===============
   sign-off setup at SS                        +13.9 ps         +10.8 ps
   sign-off hold at FF                         +4.3 ps          +4.3 ps
   the top by the views, setup at SS           +11.4 ps         +7.4 ps
   the top by the views, hold at FF            +6.1 ps          +6.1 ps
   both levels flat, setup at SS / hold at FF  +8.1 / +6.1 ps   +8.1 / +6.1 ps
   ==========================================  ===============  ===============

The lane's whole sign-off on the same build (run 81) passed 28 checks with
its record check, and the top's (run 82, ``--record``) passed 29, of which
only the setup slack moved.

5  Open
=======

Every open item stands in signoff/pending with its figure and cause (table
1). Besides those:

- The top's layout repair ran against the writer's tables, up to 4.7 ps
  optimistic on ``pass_type`` setup, and closes by sign-off's corrected
  views with +10.8 ps. A next layout of the top should read the corrected
  views.
- A target that fails with a listed item and also with an unlisted fault
  that prints no verdict line is reported by its listed item alone.
- Make deletes the writer's TT model once the corrected TT view is built,
  since no rule names it; the TT view is read only for power.
