.. ============================================================================
.. release_1_9.rst : the top's runaway repair, placement regions, run
.. ============================================================================

==============================================
Run record: release 1.9
==============================================

1  Run
======

``make signoff`` ran on a fresh clone of commit 2a96250 with an empty build
folder and the lock beside it (run 99). It laid out the two-lane block at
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

The run took 157 min 10 s and ended with status 0; it ran beside the test
layouts of section 3 and a second CI run, and took longer than release
1.8's 128 min 39 s for it. ``lock`` and ``record`` passed under all four
configurations. Every final DEF, netlist and GDS is byte for byte release
1.7's: the two-lane block's e3755ef7, 0371b1a6 and f1f79f1f, the lane's
7ad4b831, db677d9a and b17ed0a8, and the top's 3859383c, 1ff65a6b and
91d1fa59 (SHA-256, first eight digits). All 28 own checks printed their
47 completion lines. The eight items of signoff/pending failed, each on its
row, with the figures of run 79, and every other item passed, among them
the views' agreement with flat timing (+0.0 to +12.0 ps at SS, +0.0 to
+6.9 ps at FF, against 0 to 25 ps allowed).

``.ci/run`` ran whole on a fresh clone of commit 2a96250 with an empty home
folder and a cleared environment, beside the release run: 10 passed, 0
failed, in 26 min 50 s, the top's final DEF of its clean build byte for
byte release 1.7's. It ran again on commit 0ea8a71, which takes the
synthesis summary's pattern from the tools' make include, at low priority
beside the release run: 10 passed, 0 failed, in 33 min 52 s, with the same
top.

Release 1.9 traced the runaway of the design repair on global routes
(section 2) and tried placement regions and guides for the derivative's
top (section 3). None kept the top's timing and routes, so the top on the
lane's corrected views did not close and release 1.7's top stays the
released layout (section 4). No function, RTL, pin, macro, ``LANES``,
outline, grade, limit or testbench changed, and no layout changed.

2  The runaway's cause
======================

Release 1.8's attempts on the corrected views (run record "Release 1.8",
section 3) ended where the design repair on global routes put in 110,000
to 145,000 buffers. ``make l4-repair-diag`` (scripts/l4/repair_diag.tcl)
now shows what that repair starts from. It routes the tree stage's
database globally as the route stage does, lists every net that breaks a
slew, capacitance or fanout limit, then runs the same repair and lists its
first thousand buffers in the order of their names. It was run on release
1.7's tree stage (run 89's build) and on run 87's, the netlist synthesized
on the corrected views.

2.1  Violations that the repair starts from
-------------------------------------------

.. table:: Table 1. Nets over a limit on the first global routes, by where they run

   ===========================================  =============  ==============
   Nets                                         Release 1.7's  Run 87's
                                                placement      placement
   ===========================================  =============  ==============
   From the gap beside the summary store        3              73
   (x = 96 to 101 um) to the record channel
   (x = 139 to 141 um), across record buffer 0
   From that gap to lane 1's ``rec_data`` pins  --             15
   beneath record buffer 0
   Others                                       1              4
   All nets (pins)                              4 (4)          92 (135)
   Worst slew (limit)                           81.8 ps (75)   439.9 ps (160)
   ===========================================  =============  ==============

Record buffer 0 carries no rows and closes M1 to M4, so those nets cross
its 33 um on M5 to M7. On run 87's placement the 73 nets across it have a
half-perimeter of 47.9 um on average and global-route guides of 251.6 um
(summed over the layers), against 39.8 and 165.3 um for release 1.7's
three. The worst is a port net whose buffer stands west of the record
buffer while its pin lies above it; a crossing net of the gap follows it::

   m_axi_araddr[17]: driver {output38567/Y (BUFx2_ASAP7_75t_R)} loads 1 hpwl 13.0 guides 238.7 pins (100.3, 186.4) to (110.2, 189.5): m_axi_araddr[17]  160.00  439.90 -279.90 (VIOLATED)
   net9394: driver {rebuffer9394/Y (BUFx4_ASAP7_75t_R)} loads 3 hpwl 43.2 guides 280.9 pins (96.6, 164.8) to (139.2, 165.4): rebuffer9382/A  160.00  297.08 -137.08 (VIOLATED)

The other four on run 87's placement are that port net, a net over lane 1,
a bank's clock-gate feed and a clock leaf net; release 1.7's one other is
lane 3's clock chain (81.8 ps against the clock path's 75 ps).

2.2  Where the repair's buffers go
----------------------------------

On release 1.7's placement the repair put in 6,087 buffers; on run 87's
it put in 114,028. On both, every one stands in a row and none over a
macro, and none (release 1.7) or 3 (run 87) of the first thousand sit on a
net that broke a limit: the repair first buffers nets that met their limits,
879 and 775 of the first thousand south of the lanes, about the banks and
the crossbar. What differs is how far it goes. On run 87's placement it
counts 69,476 nets as meeting their limits too narrowly for what routing
may add, and 57,391 long wires, against 891 and 3,662 on release 1.7's,
and it buffers them all: it grows the cells' area by 40.3%, until the rows
are full and it leaves its cells to detailed placement, 88,457 sites short.
The layout tool's lines are in "Tool log excerpts", section 3.2.

2.3  Candidates
---------------

Each was read or tried once on run 87's tree stage, with the route stage's
settings but the one named:

- *Buffers wanted over the lane band or the macros, where there are no
  sites*: ruled in as the trigger, not as the spread. The nets that break a
  limit cross record buffer 0, where no buffer can stand; but no buffer was
  placed over a macro, and all but 3 of the first thousand stand on other
  nets.
- *Routes detoured round the lanes through the two channels*: ruled out.
  No net over a limit runs in a lane channel; 88 of the 92 run along the
  top of the lane band, across record buffer 0.
- *A lane pin's capacitance or transition limit in the views*: ruled out.
  The 15 lane pins among them are lane 1's ``rec_data`` inputs, whose limit
  (159.8 ps) is the cells' 160 ps; their nets come from the gap under
  record buffer 0 like the rest.
- *The register block's fanout to all four lanes from the die's centre*:
  ruled out as a direct cause. None of the 92 nets is driven from the
  register port; its move east, with the sequencer, is what fills the
  crossing (section 3).
- *Congestion alone*: ruled out as enough. With one and a half times the
  route stage's layer adjustments on release 1.7's placement the repair put
  in 7,185 buffers. With half of them on run 87's placement it had not
  ended after 10 minutes, where the repairs that did not run away took
  under two, and it was stopped, so that trial shows nothing either way.
- *One severe violation*: ruled out. On release 1.7's placement with the
  port buffer of ``m_axi_araddr[17]`` moved 150 um away, the repair put in
  6,229 buffers.
- *An illegal starting placement*: ruled out. Detailed placement of run
  87's tree stage passes at 66.8%, and its placement check passes.
- *The repair's crosstalk model*: ruled out by release 1.8 (run record
  "Release 1.8", section 3.4: 129,006 buffers with it off).

In a trial of the same repair bounded to 68% of the rows, as
``DIAG_UTILIZATION=68`` bounds it, it stopped at 9,129 buffers, and the
pins over a slew or capacitance limit had grown from 133 to 279, up to
563.7 ps: on this placement it makes violations faster than it mends
them. The count of sites short is printed when the repair gives up
legalizing, once it has filled the rows. Every runaway ran on one netlist
whose placements put the units in the same place (runs 84, 87 and 90 and
the trials above), so nearly the same count came back each time (88,443 to
88,459); it measures the rows, not the buffers.

2.4  Cause
----------

The trigger lies in the placement: nets between the gap beside the
summary store, whose pins face east into it, and the record channel, where
the register port and the sequencer stood, cross record buffer 0 on M5 to M7
only, are routed round on long detours and break the slew limit by up to
280 ps. The spread from there to 114,028 buffers on nets that had no
violation lies inside the repair command: it counts 69,476 nets as too
narrow for what routing may add, and the rule by which it does so could not
be read from its reports or settings. The flow works round it by keeping
the placement from which it starts (section 3); no constraint was changed.

3  Floorplan against small netlist changes
==========================================

3.1  Regions and guides
-----------------------

Placement regions were added to the top's placement, in
runs/top_floorplan_regions.patch (which also holds the changes of runs 84
to 88). ``unit_regions`` names a box for each unit; global placement keeps
the unit's registers inside it (not the lane feed registers, which
placement moves to their lanes' pins, nor tie cells), and the boxes go
before legalization. With ``region_release`` set to an overflow, the boxes
are released once placement has spread the cells to that overflow and
placement goes on from there without them, as guides. The register port's
box is the rows above lane 0, the nearest to its west pins, (2.16, 139.0)
to (54.0, 187.38) um; the sequencer's is the gap between the summary store
and record buffer 0, above the ``pass_*`` pins of lanes 0 and 1, (89.0,
139.0) to (104.0, 187.38) um. A data-flow region (``flow_regions``) holds
only those registers of a unit that lie within a few cells of a macro's
pins; run 98 put the sequencer's registers within three cells of the
summary store's pins (50 on the corrected netlist, 42 on release 1.7's)
into the gap, and left the rest of the sequencer free.

3.2  Results on both netlists
-----------------------------

Each run laid out both netlists, the corrected views' and release 1.7's,
with every stage on the corrected views, the spare gap and the early feed
clock of release 1.8, at four threads (run 91 at six). Positions are the mean of the
unit's registers at the scan stitch stage. A first global route that
failed on congestion stopped the stage before its repair.

.. table:: Table 2. Placement regions, both netlists (corrected / release 1.7's)

   ===  ========================  ==================  ================  ============  =============  ============  ==========================
   Run  Boxes                     Register port (um)  Sequencer (um)    First route:  Repair on      Congested     Outcome
                                                                        die over      global routes  gcells after
                                                                        100%          (buffers)      repair
   ===  ========================  ==================  ================  ============  =============  ============  ==========================
   89   none (release 1.7)        -- /                -- /              -- / 5.4%     -- / 6,087     -- / 16       released top
                                  (46.2, 168.0)       (98.1, 157.8)
   87   none                      (154.5, 155.7) /    (159.1, 165.2) /  7.3% / --     114,028 / --   -- / --       runaway
                                  --                  --
   91   both, held                (28.7, 157.6) /     (95.5, 166.8) /   31.6% /       -- / --        -- / --       first route failed on both
                                  (30.1, 156.6)       (95.7, 166.6)     31.7%
   92   both, guides to 0.3       (30.9, 162.4) /     (98.8, 154.7) /   8.1% /        -- / 7,172     -- / --       first route failed /
                                  (34.1, 153.8)       (96.7, 147.9)     8.3%                                       route after repair failed
   93   register port, held       (35.3, 159.2) /     (150.9, 142.6) /  12.6% /       -- / --        -- / --       first route failed on both
                                  (33.1, 158.9)       (155.4, 144.8)    10.7%
   94   register port, guide      (38.0, 156.1) /     (154.2, 152.8) /  7.0% /        9,430 / 8,546  39 / --       over 30 gcells, stopped /
        to 0.3                    (38.3, 154.5)       (154.6, 151.4)    6.6%                                       stopped by hand
   95   both, guides to 0.5       (38.7, 162.6) /     (72.4, 140.5) /   7.0% /        5,662 / 5,751  15 / 7        routed at -423.5 /
                                  (30.4, 163.3)       (71.5, 141.0)     7.3%                                       -46.9 ps
   96   register port; sequencer  (40.0, 160.6) /     (158.9, 152.2) /  8.5% /        -- / 8,251     -- / --       first route failed /
        over gap and channel;     (37.5, 164.5)       (163.9, 153.2)    9.0%                                       784 gcells, stopped
        guides to 0.3
   98   register port; the        (37.5, 153.6) /     (162.4, 151.0) /  7.4% /        6,835 / 6,188  541 / 21      over 30 gcells, stopped /
        sequencer's registers     (37.1, 153.6)       (155.6, 149.0)    6.4%                                       routed at -1.5, ECO -169.4
        near the summary
        store's pins in the
        gap; guides to 0.3
   ===  ========================  ==================  ================  ============  =============  ============  ==========================

Every region holds the two units within 10 um of the same point on both
netlists, where without them the register port moved 109 um. Only run 95
also met the other two aims of the floorplan fix: its repair put in 5,662
and 5,751 buffers (7% under release 1.7's 6,087), and its routes left 15 and
7 congested gcells after the repair, against 16. But its timing fell short
by far. Its tree stage ended at -41.6 and -13.9 ps, against release 1.7's
+26.7 ps, on grant loops between lanes 0 and 1, at the top of whose channel
the sequencer now stood; the repair on global routes then strung long-wire buffers on
those loops, and detailed routing ended at -423.5 ps on the corrected
netlist and -46.9 ps on release 1.7's::

   232.79  416.63 ^ g_lane[1].u_lane/upd_bank[15] (propagation_lane)
   ...                      (ten buffers, five gates, five buffers, four gates, four buffers)
    30.43 1196.81 v max_length61923/Y (BUFx3_ASAP7_75t_R)
    ...                     (four more long-wire buffers)
    39.87 1377.86 v load_slew42345/Y (BUFx6f_ASAP7_75t_R)
     3.85 1381.71 v g_lane[0].u_lane/upd_grant[1] (propagation_lane)
  -423.50   slack (VIOLATED)

Run 98 came nearest. Its first global routes were the best of any top so
far, +14.1 and +8.2 ps with 8 and 7 congested gcells, against release
1.7's -12.6 ps and 17, and its repair put in 6,835 and 6,188 buffers (12%
and 2% over release 1.7's). On release 1.7's netlist the repair left 21
congested gcells and -16.8 ps, and detailed routing ended at -1.5 ps with
no router violation; the routed ECO's two rounds, which put in 181 and 189
cells, then took it to -76.7 and -169.4 ps, as in run 86 of release 1.8. On the corrected netlist the
setup repair ended 14.4 ps short on ``pass_type[1]`` into lane 1, and the
global routes after the repairs left 541 congested gcells and -62.1 ps,
on long buffer chains between the register port in the corner above lane
0 and the sequencer in the record channel, 125 um apart across the summary
store and record buffer 0::

   Startpoint: u_regs.core_config[69]$_SDFFE_PP0P_
   ...
    47.73  947.50 v max_length63503/Y (BUFx2_ASAP7_75t_SL)
    ...                     (six more buffers)
     4.49 1134.81 v g_lane[0].u_lane/cfg_width[10] (propagation_lane)
   -62.05   slack (VIOLATED)

A whole global route in place of the incremental one after the repairs
left 343 congested gcells and -45.1 ps, so the congestion is the
placement's and not the incremental route's.

Held boxes (runs 91 and 93) cost the most: their first global routes were
1.00 to 1.59 million um long against release 1.7's 0.83 million, the
register port held above lane 0 sent 1,656 nets across the edge of that
corner where the router counts 1,388 tracks, and the sequencer held in the
gap sent 3,405 across the record channel's edge with 1,787. Guides lost
less, but moved the sequencer: to the record channel (run 94, whose layout
held 11,035 long-wire and slew buffers against release 1.7's 8,237, the
excess about record buffer 0 and the record channel) or to the top of the
channel between lanes 0 and 1 (run 95). Release 1.7's placement had the
sequencer's registers spread from x = 25 to 226 um (5th to 95th
percentile), over both sides of record buffer 0, where no one box can hold
them.

3.3  Floorplan check
--------------------

The patch gives the top's floorplan check one rule for each region of
``unit_regions``: every register that global placement held in it still
lies inside its box at the scan stitch stage. Guides, which release their
cells, and the data-flow region have no rule, and the rule fails on them. Run 97 laid out the corrected netlist with both boxes
held, to the scan stitch stage. The register port's rule passed and the
sequencer's failed, since legalization had pushed 15 of its registers out
of the full gap across record buffer 0::

   ok   region_u_regs          621 of 621 cells of u_regs inside (2.2, 139.0) to (54.0, 187.4) um
   FAIL region_u_sequencer     646 of 661 cells of u_sequencer inside (89.0, 139.0) to (104.0, 187.4) um {u_sequencer.address_stride\[17\]$_DFFE_PP_ at (138.8, 151.5)} ...

Its ``make l4-region-fail`` moved one register of the register port 20 um
east of its box in a copy of that database, and the check failed that
region::

   region_fail: u_regs.aborted$_SDFF_PP0_ of u_regs moved to x = 74.0 um, 20 um east of its region
   FAIL region_u_regs          620 of 621 cells of u_regs inside (2.2, 139.0) to (54.0, 187.4) um {u_regs.aborted$_SDFF_PP0_ at (74.0, 150.7)}
   l4-region-fail: the floorplan check failed the moved cell's region, as it must

3.4  Outcome
------------

No region or guide both holds the two units and keeps the top's timing and
routes on both netlists. Run 95 met the fix's three aims, but its tree
stage fell from release 1.7's +26.7 ps to -41.6 and -13.9 ps on the grant
loops; run 98 held the units and started from the best routes,
but its repair raised the corrected netlist's congestion from 8 to 541
gcells. So the floorplan fix does not land. Release 1.7's netlist laid out with
run 98's guides routed at -1.5 ps by the flow and ended at -169.4 ps after
the routed ECO, so release 1.7's top would not pass with the fix either. The regions, the guides, the data-flow regions, the
check's rules and their failing target stay in
runs/top_floorplan_regions.patch.

4  The derivative top on the corrected views
============================================

The top did not close on the corrected views, in this second attempt
either, so release 1.7's top stays the released layout, built from the
writer's tables and signed off on the corrected views. On the corrected
netlist the best layout of this release, run 98, ended its first global
route at +14.1 ps with 8 congested gcells, but the repairs on the global
routes took it to -62.1 ps and 541 gcells, on paths between the register
port in the corner above lane 0 and the sequencer in the record channel
(section 3.2). The best figure of any top on the corrected views stays
run 85's: release 1.7's netlist, routed and repaired at -22.8 ps on
``pass_type``. What limits it is the placement of the units around record
buffer 0: the corrected netlist places them east of it, and no region or
guide tried here puts them back, or holds the register port west with the
sequencer east, without losing the grant loops or the routes. The
derivative's open aims keep their figures of run 79, which run 99 measured
again on the same layout (section 1); no row of signoff/pending was added
or dropped.

5  Open
=======

Every open item stands in signoff/pending with its figure and cause, as in
release 1.8. Besides those:

- The top's layout still reads the writer's tables, up to 4.7 ps
  optimistic at ``pass_type`` setup, and signs off on the corrected views.
  The top laid out on the corrected views did not close (section 4).
- The design repair on global routes spreads from a few nets over a limit
  to tens of thousands of buffers by a rule inside the command that was not
  found (section 2.4).
- Checks judged by their exit status alone print a count of 0, and the
  completion count is of verdict lines, not of distinct items, as in
  release 1.8.
