.. ============================================================================
.. index.rst : table of runs
.. ============================================================================

==================
Malaita-RC runs
==================

Every run that decided something is listed in table 1, failed ones too,
with its record where it has one. Setup slack is at SS, hold slack at FF,
both in ps. Flow figures are the layout flow's own timing; sign-off
figures come from the sign-off command on the final layout. The RTL is
frozen as of commit 600c35e, and a later RTL change needs a reason from a
report, a review or a failing test. Commit 0181f40 gated every macro clock
pin, with release 1.0's power report as its reason (the Malaita-RC design
review, table 4), and runs 13 to 19 use that RTL.

.. table:: Table 1. Runs

   === ========================= ======== ============== ========= ========= ======== ========= ===== ========== ==============================
   No  Run                       Commit   Stage reached  Setup WNS Setup TNS Hold WNS Overflow  DRC   Cell area  Record
                                                                                      (gcells)        (um2)
   === ========================= ======== ============== ========= ========= ======== ========= ===== ========== ==============================
   1   trial synthesis, L = 4    bb8596e  synthesis          -96 *        --       --        --    --   17,074 † Trial synthesis and LANES
   2   trial synthesis, L = 3    bb8596e  synthesis             --        --       --        --    --   13,801 † Trial synthesis and LANES
   3   trial synthesis, L = 2    bb8596e  synthesis             --        --       --        --    --   10,347 † Trial synthesis and LANES
   4   layout, L = 4 (flow)      600c35e  GDS                +14.6         0     +9.0       118     0     20,199 Layout of the two-lane netlist
   5   sign-off timing, L = 4    600c35e  timing checks      +29.8         0     +7.7        --    --         -- Layout of the two-lane netlist
   6   layout, L = 2 (flow)      58b7f4d  GDS                +16.7         0     +9.5        31     0     12,601 Layout of the two-lane netlist
   7   sign-off timing, L = 2    58b7f4d  timing checks      +23.3         0     +9.2        --    --         -- Layout of the two-lane netlist
   8   whole sign-off, L = 2     58b7f4d  SIGNOFF PASS       +23.3         0     +9.2        --     0     12,457 First whole sign-off
   9   make signoff, clean clone 09c7c97  SIGNOFF PASS       +23.3         0     +9.2        --     0     12,457 Sign-off from a clean checkout
   10  closure layout (flow)     b6a2933  GDS                +15.6         0    +10.2        36     0     13,079 Closure and release 1.0
   11  whole sign-off, --record  b6a2933  SIGNOFF PASS       +25.2         0     +9.7        --     0     12,935 Closure and release 1.0
   12  make signoff, release 1.0 9e60109  SIGNOFF PASS       +25.2         0     +9.7        --     0     12,935 Closure and release 1.0
   13  macro clock gates (flow)  0181f40  GDS                +18.1         0     +9.3        74     0     13,163 Release 1.1
   14  sign-off, run 13 ‡        0181f40  timing, power      +27.7         0     +9.2        --    --         -- Release 1.1
   15  gates balanced by the     0181f40  clock tree            --        --       --        --    --         -- Release 1.1
       tree builder (flow)
   16  endpoint hold repair      936cb50  GDS                +37.9         0     +6.0        57     0     12,925 Release 1.1
       (flow) §
   17  sign-off, run 16 ‡        936cb50  timing, power      +43.2         0     +5.2        --    --         -- Release 1.1
   18  setup margin 30 (flow)    936cb50  GDS                +43.2         0     +6.1        57     0     12,922 Release 1.1
   19  whole sign-off, --record  936cb50  SIGNOFF PASS       +52.7         0     +3.7        --     0     12,778 Release 1.1
   20  make signoff, release 1.1 8c40ac2  SIGNOFF PASS       +52.7         0     +3.7        --     0     12,778 Release 1.1
   === ========================= ======== ============== ========= ========= ======== ========= ===== ========== ==============================

\* Synthesis's own estimate with ideal clocks, before any layout repair.
† Standard cells only. Synthesis's own area figure also counts the macros
(8,955 um2), and earlier versions of this table gave that figure.
Overflow counts the congested gcells left after global routing.
Runs 10 and 11 used a copy of the working tree whose layout scripts and
constraints are those of commit b6a2933. Run 11 wrote runs/signoff.csv, so
its record check was not applicable.

‡ Sign-off's power, slack, electrical, clocks and constraint checks only
(--only); run 14 gave 121.8 mW and run 17 120.8 mW on the workload.
Runs 13 and 15 built the tree with the macro clock gates left on the clock
net. In run 15, on a placement without HB cells in repair, the tree builder
put some macro pins up to 68 ps ahead of the registers around them, for
79.9 ps of skew, so the gates now join the tree after it is built.
§ Run 16 used the working tree of commit 936cb50 with the setup margin at
5 ps. Its clock slew check failed on a leaf buffer that the scan order had
left without loads, which the flow now removes. Runs 13, 14, 16 and 17 used copies of the working tree, and run 19
wrote runs/signoff.csv, so its record check was not applicable.
