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
review, table 4), and runs 13 to 19 use that RTL. Commits 4f3b2e1 and
08b350d changed the RTL for the 1.25 GHz grade, with their reasons in the
run records "Trial at 800 ps" and "Release 1.2", and runs 22 and 28 on use
them. Run 35 passed under both grades' configurations. Release 1.3 drew
ID[15:0] from tie cells (commit e9bb670) and added GOP_MAX as a change by
metal on the base of commit c31adf2; runs 44 and 45 signed off the base, and
runs 47 to 49 the patched layout. Release 1.4 wrote GOP_MAX into the RTL
(commit 420c0bb), proved equal to release 1.3's patched RTL, and runs 50 on
use it. Release 1.5 removed the lane's unused parameter and declared its
scan segments (commit b720280), proved equal to release 1.4's RTL, and
runs 61 on use it, at four lanes from run 62. Release 1.6 changed no
RTL. Release 1.11 mended the register port (commit a1036ab), proved equal
to release 1.4's RTL with the mend applied to it, and runs 114 on use it.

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
   21  1.1 RTL at 800 ps (flow)  e8556b1  global route     -90.8 *      -350       --        41    --     13,078 Trial at 800 ps
   22  lane configuration copy   4f3b2e1  GDS                +44.4         0     +7.7        49     0     13,091 Release 1.2
       (flow)
   23  sign-off, run 22 ‡        4f3b2e1  timing, power      +50.6         0     +5.8        --    --         -- Release 1.2
   24  strip blockage, three     db594ee  GDS                +40.3         0     +4.9    0 to 8     0         -- Release 1.2
       boxes (flow) ¶
   25  macro clock feeds, wide   fb0a801  GDS                +57.1         0     +3.5         2     0     13,012 Release 1.2
       strip (flow)
   26  whole sign-off 1.25 GHz,  fb0a801  SIGNOFF FAIL       +61.9         0     +6.2        --     0     12,868 Release 1.2
       run 25 (gatesim)
   27  placement variants (flow) fb0a801  GDS                   --        --       --   2 to 19     0         -- Release 1.2
   28  valid outputs gated by    08b350d  GDS                +42.3         0     +6.4        18     0     13,007 Release 1.2
       rst_n, wide strip (flow)
   29  strip over banks 6 to 9   3c3c8a1  GDS                +49.5         0     +2.6         6     0     13,025 Release 1.2
       (flow), clock report FAIL
   30  skew guard 24 ps (flow),  9f186e5  GDS                +46.3         0     +5.5         9     0     13,061 Release 1.2
       slew FAIL
   31  hold 18 ps on routes      d9013dc  GDS                +43.5         0     +6.1         8     0     13,158 Release 1.2
       (flow), slew FAIL        
   32  design rules after hold   6f89386  GDS                +43.2         0     +7.1         9     0     13,171 Release 1.2
       repair (flow)
   33  whole sign-off 1.25 GHz,  6f89386  SIGNOFF PASS       +45.5         0     +5.1        --     0     13,027 Release 1.2
       --record, run 32
   34  whole sign-off 1.11 GHz,  6f89386  SIGNOFF PASS      +145.5         0     +5.1        --     0     13,027 Release 1.2
       --record, run 32
   35  make signoff, release 1.2 c1be99d  SIGNOFF PASS       +45.5         0     +5.1        --     0     13,027 Release 1.2
   36  spares, first base        bf58a00  GDS                +34.1         0     +7.5         2     0     13,330 Release 1.3
       (flow), reach FAIL
   37  first patch on run 36     bf58a00  ECO               -123.5    -9,473     +7.5        --     0     13,330 Release 1.3
       (flow)
   38  R1 margins, strip groups  05c58f6  GDS                +39.5         0     +6.3         8     0     13,239 Release 1.3
       (flow), clock FAIL
   39  skew guard 36 ps (flow)   05c58f6  global route       +41.1         0     +4.4        23    --     13,449 Release 1.3
       stopped on overflow
   40  feeds at 65 ps slew,      05c58f6  tree                  --        --       --        --    --         -- Release 1.3
       bound (flow), stopped
   41  delayed registers in the  05c58f6  GDS                +44.3         0     +5.8         3     0     13,237 Release 1.3
       window (flow)
   42  setup repair's hold       05c58f6  GDS                +39.3         0     +5.8         4     0     13,235 Release 1.3
       buffers out (flow), FAIL
   43  two passes over gates,    f96b1a1  GDS                +42.5         0     +5.0         3     0     13,232 Release 1.3
       the base (flow)
   44  whole sign-off 1.25 GHz,  c31adf2  SIGNOFF PASS       +47.7         0     +5.8        --     0     13,088 Release 1.3
       --record, base
   45  whole sign-off 1.11 GHz,  c31adf2  SIGNOFF PASS      +147.7         0     +5.8        --     0     13,088 Release 1.3
       --record, base
   46  patched, whole sign-off   b995173  SIGNOFF FAIL       +47.6         0     +5.9        --     0     13,088 Release 1.3
       1.25 GHz, electrical FAIL
   47  whole sign-off 1.25 GHz,  b119db2  SIGNOFF PASS       +47.6         0     +5.9        --     0     13,088 Release 1.3
       --record, patched
   48  whole sign-off 1.11 GHz,  b119db2  SIGNOFF PASS      +147.6         0     +5.9        --     0     13,088 Release 1.3
       --record, patched
   49  make signoff, release 1.3 ab9fb10  SIGNOFF PASS       +47.6         0     +5.9        --     0     13,088 Release 1.3
   50  folded RTL, 1.3's tree    420c0bb  tree               +40.5         0    +10.0        --    --     13,231 Release 1.4
   51  feeds by the driver,      188e30e  tree               +37.6         0     +9.8        --    --     13,262 Release 1.4
       ICGx5, placement repair
   52  macro gate ICGx8DC        188e30e  GDS                +41.8         0     +3.8         3     0     13,165 Release 1.4
   53  sign-off 1.25 GHz, run 52 188e30e  slack, clocks      +45.2         0     +5.3        --    --     13,165 Release 1.4
       ‡
   54  setup repair at placement 188e30e  tree               +44.2         0    +10.0        --    --     13,134 Release 1.4
       (4 threads)
   55  run 54 at 8 threads       188e30e  GDS                +40.1         0     +6.5         5     0     13,127 Release 1.4
       clock slew FAIL (latch)
   56  lockup latch by its flop  188e30e  GDS                +43.9         0     +6.5         9     0     13,161 Release 1.4
       spare reach FAIL
   57  spare cover, tree drive   c38f3cd  GDS                +52.0         0     +6.0         3     0     13,181 Release 1.4
   58  whole sign-off 1.25 GHz,  bf8d8ff  SIGNOFF PASS       +56.1         0     +5.7        --     0     13,037 Release 1.4
       --record
   59  whole sign-off 1.11 GHz,  bf8d8ff  SIGNOFF PASS      +156.1         0     +5.7        --     0     13,037 Release 1.4
       --record
   60  make signoff, release 1.4 b72dfd5  SIGNOFF PASS       +56.1         0     +5.7        --     0     13,037 Release 1.4
   61  make signoff, two-lane    c2cea0a  SIGNOFF PASS       +56.1         0     +5.7        --     0     13,037 Release 1.5
       block, both grades
   62  lane, whole sign-off      d8fa91f  SIGNOFF OPEN        +8.8         0     +9.7         8     0      3,225 Release 1.5
   63  derivative top, whole     f5b2e20  SIGNOFF FAIL       +38.3         0     +4.9        13     0      9,393 Release 1.5
       sign-off, no pending rows
   64  lane, --record            40ed4dd  SIGNOFF OPEN        +8.8         0     +9.7         8     0      3,225 Release 1.5
   65  derivative top, --record  40ed4dd  SIGNOFF OPEN       +38.3         0     +4.9        13     0      9,393 Release 1.5
   66  derivative, own checks    40ed4dd  flat, FAIL         +26.8         0     +5.3        --    --         -- Release 1.5
       over both levels
   67  make signoff, release 1.5 40ed4dd  PASS, OPEN         +56.1         0     +5.7        --     0     13,037 Release 1.5
       (two-lane; lane, top)
   68  lane, minimum budgets,    b264466  GDS                 +3.9         0     +6.2         2     0      3,174 Release 1.6
       leaves behind the grants
   69  lane, grant inputs 645 to b264466  GDS                 -9.4      -526     +6.2         3     0      3,173 Release 1.6
       660 ps, no leaf buffers
   70  lane, 648 ps and 9 fF,    b264466  GDS                 +3.9         0     +6.5         2     0      3,180 Release 1.6
       minimum budgets
   71  top around run 70's lane  b264466  GDS                -20.4       -51     +6.1        27     0      9,722 Release 1.6
   72  top around run 70's lane, b264466  global route       -51.8      -145     +4.3        31    --      9,736 Release 1.6
       chains by clock leaf
   73  lane as run 70, minimum   b264466  GDS                 -5.9      -301     +6.2         3     0      3,218 Release 1.6
       budgets of 0
   74  lane as run 70, release   b264466  GDS                -11.6       -13     +6.1         2     0      3,178 Release 1.6
       1.5 pins
   75  top, spares by area,      b264466  GDS                +11.3         0     +6.0        16     0      9,751 Release 1.6
       merge, release 1.5 lane
   76  derivative, own checks    0f5ae48  flat, FAIL          +8.1         0     +6.1        --    --         -- Release 1.6
       over both levels
   77  lane, whole sign-off      0f5ae48  SIGNOFF PASS        +8.8         0     +9.7         8     0      3,225 Release 1.6
   78  derivative top, --record  e9b3ab3  SIGNOFF PASS       +13.9         0     +4.3        16     0      9,601 Release 1.6
   79  make signoff, release 1.6 bedbcb0  SIGNOFF PASS       +56.1         0     +5.7        --     0     13,037 Release 1.6
       (two-lane; lane, top)
   80  derivative, own checks,   5f60f2b  flat, FAIL          +8.1         0     +6.1        --    --         -- Release 1.7
       corrected views
   81  lane, whole sign-off      5f60f2b  SIGNOFF PASS        +8.8         0     +9.7         8     0      3,225 Release 1.7
   82  derivative top, --record  5f60f2b  SIGNOFF PASS       +10.8         0     +4.3        16     0      9,601 Release 1.7
   83  make signoff, release 1.7 78d7bad  SIGNOFF PASS       +56.1         0     +5.7        --     0     13,037 Release 1.7
       (two-lane; lane, top)
   84  top, corrected views,     3edbd3e  global route       -86.9     -4679    -15.3        --    --      9,114 Release 1.8
       spares off feed registers
   85  top, release 1.7 netlist, 3edbd3e  GDS                -22.8       -39     +0.5        20     0      9,685 Release 1.8
       corrected views
   86  top as run 84, no design  fbe050b  GDS               -110.7     -1254     +4.6        13     0      9,475 Release 1.8
       repair on global routes
   87  top as run 84, feed       fbe050b  global route       -48.6     -1466    -17.2        --    --      9,225 Release 1.8
       registers clocked early
   88  top as run 85, feed       fbe050b  detailed route    -134.6     -8279     +4.3        18     0      9,760 Release 1.8
       registers clocked early
   89  make signoff, release 1.8 ad23f43  SIGNOFF PASS       +56.1         0     +5.7        --     0     13,037 Release 1.8
       (two-lane; lane, top)
   90  top, corrected synthesis, ad23f43  global route       -35.0      -266    -15.9        --    --      9,010 Release 1.8
       writer's tables at layout
   91  top, both units held in   b480a42  global route       +33.3         0    +10.0        --    --     10,311 Release 1.9
       boxes
   92  top, both units guided,   b480a42  global route       -62.2      -295     +9.7        --    --      9,458 Release 1.9
       released at 0.3
   93  top, register port held   b480a42  global route       +46.6         0    +10.0        --    --      9,671 Release 1.9
       in its box
   94  top, register port        b480a42  global route       -76.3     -4740     +4.0        39    --      9,964 Release 1.9
       guided, released at 0.3
   95  top, both units guided,   b480a42  detailed route    -423.5    -66009     -1.6        15     0     10,338 Release 1.9
       released at 0.5
   96  top, sequencer guided     b480a42  global route       -54.0      -103    +10.0        --    --      9,447 Release 1.9
       over buffer 0's two sides
   97  top, both units held, to  b480a42  scan stitch           --        --       --        --    --     10,231 Release 1.9
       the floorplan check
   98  top, data-flow guide of   b480a42  global route       -62.1      -728     +4.5       541    --     10,077 Release 1.9
       the sequencer
   99  make signoff, release 1.9 2a96250  SIGNOFF PASS       +56.1         0     +5.7        --     0     13,037 Release 1.9
       (two-lane; lane, top)
   100 top, arrangement A,       d439312  global route       +39.8         0     +4.6        17    --      9,648 Release 1.10
       corrected netlist
   101 top, arrangement B,       d439312  GDS                +39.3         0     +6.0         6     0      9,645 Release 1.10
       corrected netlist
   102 top, arrangement C,       d439312  GDS                +37.2         0     +6.1        12     0      9,723 Release 1.10
       corrected netlist
   103 top, release 1.7's        d439312  global route       -48.6     -1466    -17.2        44    --      9,225 Release 1.10
       floorplan, corrected
   104 top, arrangement B,       d439312  global route       +19.7         0     +4.0        18    --      9,594 Release 1.10
       release 1.7's netlist
   105 top, arrangement C,       d439312  global route        -2.4        -2     +4.2         8    --      9,579 Release 1.10
       release 1.7's netlist
   106 top, arrangement C,       d439312  global route       +44.4         0     +4.1        51    --      9,537 Release 1.10
       netlist at 890 ps
   107 top, arrangement D,       d439312  global route       +20.3         0     +4.0         8    --      9,549 Release 1.10
       corrected netlist
   108 top, arrangement D,       d439312  global route       +19.7         0     +4.0        68    --      9,486 Release 1.10
       release 1.7's netlist
   109 top, arrangement D,       d439312  global route       -11.2       -12     +4.1        13    --      9,666 Release 1.10
       netlist at 890 ps
   110 make l4-layout and own    d439312  GDS                +34.8         0     +6.3         8     0      9,560 Release 1.10
       checks, arrangement D
   111 make l4-floorplan-fail    d439312  first route           --        --       --        --    --         -- Release 1.10
   112 top from the tree stage,  d439312  SIGNOFF PASS       +32.0         0     +6.0        10     0      9,649 Release 1.10
       own checks, --record
   113 make signoff, 1.10        c5fa206  SIGNOFF PASS       +56.1         0     +5.7        --     0     13,037 Release 1.10
       (two-lane; lane, top)
   114 two-lane, mended RTL,     a1036ab  global route       +38.4         0     +5.3        20    --     13,189 Release 1.11
       release settings
   115 two-lane, strip from      99f82df  SIGNOFF PASS       +45.9         0     +5.5         9     0     13,047 Release 1.11
       70 um, both grades
   116 two-lane, strip at 35%    a1036ab  global route       +31.5         0     +6.0        12    --     13,165 Release 1.11
   117 top, mended RTL, own      a1036ab  sign-off           +46.4         0     +2.4        12     0      9,507 Release 1.11
       checks, --record
   118 make signoff, 1.11        f763703  SIGNOFF PASS       +45.9         0     +5.5        --     0     13,047 Release 1.11
       (two-lane; lane, top)
   119 top, bank 8's front gate  f763703  ECO route          +36.6         0    -22.8        --     0         -- Release 1.11
       one level up (trial)
   120 top, clock balance on     2774134  ECO route          +37.5         0     +6.1        --     0         -- Release 1.12
       1.11's routes (trials)
   121 top, balanced rounds,     81a4de0  SIGNOFF PASS       +39.4         0     +2.7        12     0      9,503 Release 1.12
       own checks, --record
   122 make signoff, 1.12        e1878fe  SIGNOFF PASS       +45.9         0     +5.5        --     0     13,047 Release 1.12
       (two-lane; lane, top)
   === ========================= ======== ============== ========= ========= ======== ========= ===== ========== ==============================

\* Synthesis's own estimate with ideal clocks, before any layout repair. Run
21 gives the placed figure and the overflow of a global route without its
repair.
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
¶ Runs 24 and 27 each hold several layouts that differ in one setting,
compared in the run record "Release 1.2", table 1. Runs 33 and 34 wrote
runs/signoff.csv, so their record checks were not applicable, and run 35
gives the 1.25 GHz grade's figures (the 1.11 GHz grade's are in the record). Runs 21 to 32 used the
working tree of the commit named, before or after it was committed. The
layouts of runs 30 and 31 passed every own check, and their sign-off runs,
stopped after the electrical check, found 48 and 49 pins over the slew
limit at the outputs of delay cells.
Runs 36 to 43 used the working tree of the commit named, before or after it
was committed, and run 37 the working tree's first patch on run 36's layout.
Runs 44, 45, 47 and 48 wrote runs/signoff.csv, so their record checks were
not applicable. Run 46 was stopped once its electrical check had failed.
Runs 50 to 57 used the working tree of the commit named, before the flow's
changes were committed in c38f3cd; their setup and hold are the flow's own
at the stage reached, and overflow is the count after the repair on
global routes. Run 53 checked slack, electrical and clocks only. Runs 58
and 59 wrote runs/signoff.csv, so their record checks were not
applicable; run 60 passed its record check under both grades.
Runs 62 to 66 are of the four-lane derivative at 900 ps; their setup is at
SS and hold at FF of the level named, and run 66 times both levels flat.
Runs 62 and 63 used the working tree of the commit named, before its
files were committed. Run 63 failed on the small run's counters before
they were listed, and on its record check before run 65 wrote
runs/signoff.csv. Runs 64 and 65 ran on the layouts built from commit
f5b2e20's files, whose final DEFs the files of commit 40ed4dd rebuild byte
for byte, and wrote runs/signoff.csv, so their record checks were not applicable. Run 66
fails on the grant loop's split and on the agreement with the top's
views, not on slack. Run 67 gave SIGNOFF PASS under both grades of the
two-lane block, whose figures its row gives, and SIGNOFF OPEN under both
levels of the derivative, with the figures of runs 64 and 65.
Runs 68 to 75 used working trees of commit b264466 with the changes that
the run record "Release 1.6" describes, and give the flow's own setup and
hold at the stage reached and the overflow after the repair on global
routes; runs 68 to 70, 73 and 74 are lanes alone and runs 71, 72 and 75
tops. Run 69 holds four lanes that differ in the grant inputs' budget, and
its row gives the worst; one of them stopped at global routing on 11
congested gcells. Run 75's layout is the one that this release keeps.
Runs 76 to 79 are on the layouts that release 1.6 keeps: runs 77 and 78 on
build folders whose final DEFs run 79 rebuilt byte for byte, run 78 writing
runs/signoff.csv, so its record check was not applicable. Run 79 gave
SIGNOFF PASS under all four configurations, with the two-lane block's
figures in its row; the lane's and the top's are those of runs 77 and 78.
Runs 80 to 82 used the build folder of release 1.6's layouts, whose final
DEFs run 79 built, with the lane views and checks of the working tree of
commits 5f60f2b to 51ed33d; run 80 ran ``make l4-flat-timing``, whose agreement of the
views with flat timing passed at both corners and whose grant-loop split
failed at SS, and run 82 wrote runs/signoff.csv, so its record check was
not applicable. Run 83 gave SIGNOFF PASS under
all four configurations, with the two-lane block's figures in its row and
the lane's and the top's those of runs 81 and 82, and ended with the own
checks open on signoff/pending's eight rows alone.
Runs 84 to 88 are tops on the lane's corrected views, on copies of release
1.7's build with the working tree of the commit named and the changes of
the run record "Release 1.8", section 3; their setup is the flow's own at
SS and hold at FF at the stage reached. Runs 84 and 87 stopped where the
design repair on global routes ran away and the global route after it
failed, and give the figures of the first global route. Run 88 was
stopped after detailed routing. Run 89 gave SIGNOFF PASS under all four configurations, on release 1.7's
layouts byte for byte, and ended with the own checks open on
signoff/pending's eight rows alone. Run 90 ran beside run 89 on a
copy of its lane, with release 1.7's top flow and run 84's netlist, and was
stopped once its design repair on global routes had run away.
Runs 91 to 98 are tops with placement regions or guides for the register
port and the sequencer, on copies of release 1.8's build with commit
b480a42 and runs/top_floorplan_regions.patch, at four threads. Each laid
out both the corrected views' netlist and release 1.7's; the row gives the
corrected netlist's flow figures at the stage reached, those of the tree
stage where the first global route failed (runs 91, 92, 93 and 96), and
table 2 of the run record "Release 1.9" gives both netlists. Runs 94 and 98
stopped where the repaired global routes left over 30 congested gcells.
Run 97 placed the corrected netlist with both boxes held, up to the scan
stitch stage, for the floorplan check's region rules. Run 99 gave SIGNOFF PASS under
all four configurations, on release 1.7's layouts byte for byte, and ended
with the own checks open on signoff/pending's eight rows alone.
Runs 100 to 110 and 112 are tops on the floorplans of the run record
"Release 1.10", sections 2 and 3, on a copy of release 1.9's build with
commit d439312 and the working tree that became commits cfcba10 to
c5fa206; runs 100 to 109 ran at four threads. Runs 100 and 103 to 109 stop
at the repaired global routes and give their figures there, run 103 those
of its first global route, whose repair had run away in release 1.9. Run
110 laid out arrangement D with the flow and ran the own checks, which
read 75.1 ps of skew over both levels. Run 111 is ``make
l4-floorplan-fail``. Run 112 laid the top out again from the tree stage,
with the lane clock chains that start beside their tree net, ran the own
checks and gave SIGNOFF PASS under ``malaita_rc_l4`` with ``--record``.
Run 113 is the release run.
Runs 114 to 117 laid out the two-lane block and the derivative's top from
the mended RTL, on copies of release 1.10's build; runs 114 and 116 stop
where the repaired global routes left over 10 congested gcells, with the
flow figures there. Run 115 signed off under both grades with
``--record`` and ran the two-lane block's own checks. Run 117 ran the
top's sign-off without the lane's run beside it, so its ``levels`` check
failed and every other passed, and ran the derivative's own checks. Run
118 is the release run. Run 119 is a trial on run 117's routed top, with
the flow's timing of its extracted wires.
Run 120 holds three trials of the routed repair rounds on release 1.11's
routed top, in the working tree of commit 2774134, each in a build folder
of its own; the figures are those of the last trial, after its second
round, compared in the run record "Release 1.12", table 1. Run 121 laid
the top out with the balanced rounds in a copy of release 1.11's build,
ran the derivative's own checks and gave SIGNOFF PASS under
``malaita_rc_l4`` with ``--record``; its figures are sign-off's, its
overflow the flow's after the repair on global routes. Run 122 is the
release run.
