.. ============================================================================
.. rerun_workload.rst : rerun cycles of the reference workload
.. ============================================================================

==================================================
Run record: rerun cycles on the reference workload
==================================================

1  Run
======

Throughput is the number of rerun cycles that the block takes for the
reference workload, 63 passes over a window of 64 frames of 60 x 34 blocks
(the Malaita-RC specification, section 8.5). The target is 320,000 / L
cycles, 160,000 at the two lanes built, so the product of rerun cycles and
lanes must stay within 320,000 (section 8.6). The testbench measures rerun
cycles at the ports, from the first AXI address to the last accepted output
word, and prints them with the lane count and the STALL_CYCLES register as
FIGURE lines (section 9.2), which the sign-off reads as bench_rerun_cycles,
bench_lanes and bench_stall_cycles.

The figures come from the testbench's workload run (``+test=workload`` in
the bench runs of design.json) in the release run of commit 9e60109 (run
record "Closure and release 1.0"). After sign-off, ``make records`` built
and ran it in the clone of that commit, through its step
``make records-workload``, which also builds the reference model and runs
its cycle estimate beside the testbench. The sign-off of the same run read
the same three figures from its own bench run (bench_rerun_cycles 99859,
bench_lanes 2, bench_stall_cycles 32544).

The excerpt script stamped its output as below. Had the checkout's RTL,
testbench, cases, model or design.json differed from the commit, the stamp
would have named the changed folders.

.. code-block:: text

   run: +test=workload, commit 9e60109
   rerun 99859 x 2 lanes = 199718 against 320000
   model 101767 rerun, 35171 stall cycles

2  Figures
==========

The testbench printed the lines below, and table 1 sets them against the
model's estimate without merging, which is the crossbar that was built
(section 8.4), and against the target.

.. code-block:: text

   NOTE workload: RUN_CYCLES 99903, measured at the ports 99859, up to 8 bursts outstanding
   FIGURE rerun_cycles 99859
   FIGURE lanes 2
   FIGURE stall_cycles 32544
   BENCH PASS

.. table:: Table 1. Rerun cycles of the reference workload, two lanes

   ================================= ========= ======= =======
   Figure                            Testbench   Model  Target
   ================================= ========= ======= =======
   rerun cycles (bench_rerun_cycles)    99,859 101,767 160,000
   lanes (bench_lanes)                       2       2      --
   rerun cycles x lanes                199,718 203,534 320,000
   stall cycles (bench_stall_cycles)    32,544  35,171      --
   RUN_CYCLES register                  99,903      --      --
   ================================= ========= ======= =======

The product of 199,718 is 62.4% of the target. The model estimates 1.9%
more rerun cycles and 8.1% more stall cycles than the RTL takes. RUN_CYCLES
read 99,903, 44 cycles more than the ports saw, because it also counts the
geometry check before the first read and the drain after the last word.

3  Stall cycles and their cause
===============================

STALL_CYCLES counts the cycles in which the record buffer holds its next
word because a lane that the word feeds reports almost full, at five or more
of the eight entries of its record FIFO (section 8.3). A lane takes at most
one record a cycle and dispatch sends each lane at most one record a cycle,
so a lane falls behind in every cycle in which it leaves a waiting record
unread. The 128,520 records, 64,260 for each lane, needed at least 64,260
cycles. Of the remaining 35,599, dispatch stalled in 32,544, and in 3,055,
about 48 a pass, it neither sent records nor counted a stall.

For this record the testbench was built with a passive probe
(scripts/stall_causes.sv) bound into each lane. It counts the cycles in
which a lane held a record and took none, by the first reason that applied,
and the cycles in which the lane reported almost full. Table 2 gives its
counts.

.. table:: Table 2. Cycles in which a lane left a waiting record unread

   ==== ======= ============ ============ ========== =========== ====== ===========
   Lane Records Bundle queue Offset queue Take slots Second load   Lost Almost full
   ==== ======= ============ ============ ========== =========== ====== ===========
      0  64,260       14,398        1,009         89      10,455 25,951      16,505
      1  64,260       15,997          990        112      10,511 27,610      18,723
   ==== ======= ============ ============ ========== =========== ====== ===========

The reasons are listed in order of their share:

* Bundle queue, 56% and 58% of the lost cycles. The lane holds its
  pipeline because three bundles wait behind the head bundle at the
  crossbar, which grants one operation a bank per cycle. Bank conflicts
  between the lanes' corners and takes are therefore the main cause.
* Second load, 40% and 38%. A bi-predicted record of a B pass holds its
  lane for a second cycle (10,455 and 10,511 cycles).
* Offset queue, 4%. In the launched pass a lane also holds its pipeline
  while its offset FIFO toward the offset unit is almost full.
* Take slots, under 1%. All eight take slots of a P or I pass were in use.

The model attributes its stalls in the same way, by lane FIFO level at
dispatch, but does not split them by reason, so table 2 has no model
column.

4  Check seen to fail
=====================

The excerpt script fails when the product misses the target. With
``FIGURE rerun_cycles`` changed to 170,000 in a copy of the log, it reported
"170000 x 2 rerun cycles miss the target of 320000" and exited with 1. It
also fails when a FIGURE line, the RUN_CYCLES note or a lane's probe line
is missing.

5  Not checked
==============

The probe only reads lane signals, and the FIGURE lines of the probed run
equal those of the sign-off's run. Its split gives the first reason of each
lost cycle, and a lost cycle is not a stall cycle one for one, because a
FIFO fills over many cycles before dispatch stalls. The workload was run
with the AXI slave's fixed latency of 64 cycles only. The four-lane figure
of the specification's table 8 was not measured again.
