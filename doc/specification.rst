.. ============================================================================
.. specification.rst : function, design and verification of Malaita-RC
.. ============================================================================

========================
Malaita-RC specification
========================

1  Overview
===========

Malaita-RC is the multi-pass rate-control and GOP sequencing engine of the
broadcast encoder. It is one flat ASAP7 block, ``malaita_rc``, with 19 SRAM
macros. The core runs on ``clk`` at 1.11 GHz (900 ps) or 1.25 GHz (800 ps), by
speed grade (section 13). Software reaches the block through an AHB-Lite
register port on the 400 MHz fabric clock ``hclk``. For a window of up to 64
frames, the block reads the lookahead engine's frame summaries and block
records from DRAM over a 256-bit AXI4 read master. It decides the frame types,
propagates the importance of each block backward through the window into 16
accumulator banks, and then launches the window's first mini-GOP. The launch
sends the anchor's per-block quantizer offsets and one descriptor per frame to
the final-pass encoder on two 64-bit streams.

The number of propagation lanes is the top-level parameter ``LANES`` (L),
which is allowed from 2 to 4 and is 2 in this design (section 8.1). The
value is the parameter's default, because the block is built without
overrides, and software reads it from the LANES register. A lane handles one
single-list block per cycle, and a bi-predicted block takes two lane cycles.
At two lanes the block has about 72,000 synthesized standard cells.

The ports, registers and output words are specified in the Malaita-RC
interface.

2  Data formats
===============

2.1  Block record
-----------------

The lookahead engine writes one 64-bit record for each block of 16x16 samples.
The records of frame f start at RECORD_BASE + f x FRAME_STRIDE in raster
order, and block (x, y) is record p = y x W + x of its frame. Four records
share a 256-bit beat, record k of a beat in bits 64k+63 to 64k, and a frame of
B = W x H blocks takes ceil(B/4) beats. Records past B in the last beat are
ignored. The fields of a record are listed in table 1.

.. table:: Table 1. Block record

   =======  ===========  ==================================================
   Bits     Field        Format
   =======  ===========  ==================================================
   15:0     intra        intra cost, unsigned
   31:16    inter        inter cost, unsigned
   33:32    list select  0 list 0, 1 list 1, 2 bi-predicted, 3 no reference
   41:34    mv0.x        signed, 8 bits
   48:42    mv0.y        signed, 7 bits
   56:49    mv1.x        signed, 8 bits
   63:57    mv1.y        signed, 7 bits
   =======  ===========  ==================================================

Vectors are in quarter samples of the lookahead picture, and 64 units make one
block. An x component reaches about two blocks either way and a y component
one block.

2.2  Frame summary
------------------

The summary of frame f is one 256-bit beat at SUMMARY_BASE + 32 x f, for f
from 0 to N - 1. Its fields are listed in table 2. Frame 0's summary is read
but not used.

.. table:: Table 2. Frame summary

   =======  ===========  ==========================
   Bits     Field        Format
   =======  ===========  ==========================
   31:0     intra_sum    sum of intra costs, unsigned
   63:32    inter_sum    sum of inter costs, unsigned
   255:64   unused       ignored
   =======  ===========  ==========================

2.3  Addresses
--------------

SUMMARY_BASE, RECORD_BASE and FRAME_STRIDE keep only bits 31:9, and summary
tables and frames start on 512-byte boundaries. Because bursts are at most 16
beats (512 bytes) long and start at multiples of 512 bytes from these bases,
no burst crosses a 4 KB boundary. Frame and summary addresses are computed
modulo 2^32.

2.4  Numbers
------------

Accumulators, amounts and takes are unsigned Q24.8 values of 32 bits and
saturate at 2^32 - 1. The factors F and S are unsigned Q4.4 (0x10 is 1.0). The
thresholds CUT_THR and B_THR are ratios in units of 1/64. Offsets are 7-bit
two's complement numbers in quarter-QP steps. The offset word and the launch
descriptor are specified in the Malaita-RC interface, section 3.

3  Frame decision
=================

The sequencer reads the N summaries and computes two flags for each frame f
from 1 to N - 1, with unsigned products of 40 bits::

   cut[f]  = inter_sum[f] * 64 >= CUT_THR * intra_sum[f]
   easy[f] = inter_sum[f] * 64 <= B_THR * intra_sum[f]

A cut frame starts a new scene. An easy frame is predicted well enough to be
coded as a B frame. Frame 0 is the window's first anchor, and with
last = N - 1 the sequencer forms the mini-GOPs as follows::

   a = 0
   while a < last:
       n = 1
       while n < nmax and a + n < last and not cut[a + n] and easy[a + n]:
           n = n + 1
       anchor = a + n
       type[anchor] = I if cut[anchor] else P
       type[a + 1 .. anchor - 1] = B
       a = anchor

The longest mini-GOP, nmax, is 4 when OPTIONS.GOP_MAX is 0 and GOP_MAX
otherwise, so GOP_MAX = 1 gives no B frames. A mini-GOP holds one to nmax
frames and ends with its anchor. A cut frame always becomes an I anchor, and
the last frame of the window is always an anchor. GOP_MAX is taken at START
with the rest of the run configuration. It is independent of
OPTIONS.UNCODED_ANCHOR, which changes only how the anchor of frame 0 is
launched (section 7), and both may be set. The anchors are A(0) = 0 < A(1) < ... < A(m) = N - 1, and mini-GOP j
holds frames A(j-1) + 1 to A(j). The type codes are I = 0, P = 1 and B = 2.
B frames are never references.

4  Propagation
==============

4.1  Passes and halves
----------------------

A bank word holds two accumulators for one block position, half 0 and half 1.
Anchor A(j) owns half (j mod 2). For mini-GOP j the previous half is (j - 1)
mod 2, which belongs to A(j-1), and the next half is j mod 2, which belongs to
A(j).

A run first clears both halves of all words, which takes 128 cycles. It then
walks the mini-GOPs from j = m down to j = 1. For each mini-GOP it runs one B
pass for each of its B frames in ascending order, followed by the anchor pass
of A(j), which takes its propagate-in from the next half. The walk ends with
the launched pass of section 7.

A pass never takes from a half that it adds into. A B pass takes nothing, and
an anchor pass takes from the next half and adds only into the previous half.
The take leaves the next half at zero, ready to collect for A(j-2) when the
walk reaches mini-GOP j - 1. Each pass starts only after the previous one has
drained, which means that the lanes, the crossbar, the banks and the offset
path have been seen idle in three consecutive cycles after the pass's last
record was dispatched. A take therefore sees all adds of the earlier passes.

4.2  Record use by frame type
-----------------------------

Each frame type uses its records by the rule of table 3.

.. table:: Table 3. Record use by frame type

   =====  ==========================  ================================================================
   Type   Propagate-in                Lane jobs per record
   =====  ==========================  ================================================================
   B      0                           list 0: one job, mv0 into the previous half, whole amount.
                                      list 1: one job, mv1 into the next half, whole amount.
                                      bi-predicted: two jobs in two lane cycles (section 4.5).
                                      no reference: no job, one lane cycle.
   P      taken from its position     list 0, list 1 and bi-predicted: one job, mv0 into the previous
          in the next half            half, whole amount. No reference: take only.
   I      taken from its position     take only
          in the next half
   =====  ==========================  ================================================================

Every record of a P or I pass takes, whatever its list select. The taken value
is the record's propagate-in and, in the launched pass, the input of its
offset (section 6). The list-1 vector of a P-frame record is not used, because
its target half is being taken in the same pass. Because an I pass only takes,
no importance propagates across a scene cut.

4.3  Amount
-----------

A job's amount is (intra x F + propagate-in) x (intra - min(inter, intra)) /
intra in Q24.8, with the division done as a multiply by a table reciprocal.
The exact computation is::

   if intra == 0:
       amount = 0
   else:
       D      = intra - min(inter, intra)                    16 bits
       lz     = leading zeros of intra as a 16-bit value      0 to 15
       idx    = ((intra << lz) >> 8) & 0x7F                   7 bits
       q      = (D * RECIP[idx]) >> (15 - lz)                 17 bits, at most 65,791
       base   = min(2^32 - 1, ((intra * F) << 4) + prop_in)   32 bits
       amount = min(2^32 - 1, (base * q) >> 16)               32 bits

   RECIP[i] = floor(2^24 / (2 * (128 + i) + 1)),   i = 0 to 127

RECIP is computed with integer arithmetic and runs from 65,280 down to
32,832. RECIP and the log2 table of section 6 are generated by one script of
the project into the RTL package and the reference model, and both are
committed. For
example, intra 1,000, inter 250, propagate-in 0 and F = 0x10 give lz = 6,
idx = 122, RECIP[122] = 33,487, q = 49,053, base = 256,000 and an amount of
191,613 (748.5 in cost units).

4.4  Targets and weights
------------------------

A job moves its value along a vector (vx, vy) from block (x, y). The
displaced block covers a 2x2 group of blocks, and each covered block gets a
part by bilinear overlap weight::

   bx = vx >>> 6    (arithmetic, -2 to 1)     fx = vx & 63
   by = vy >>> 6    (arithmetic, -1 to 0)     fy = vy & 63

   corner c = 0: (0, 0)   1: (1, 0)   2: (0, 1)   3: (1, 1)     as (dx, dy)
   tx = x + bx + dx      ty = y + by + dy
   wx = fx if dx else 64 - fx
   wy = fy if dy else 64 - fy
   w  = wx * wy                                 0 to 4096
   part = (value * w) >> 12                     exact product, truncated

A corner is dropped when tx or ty lies outside the frame or w is 0. Its
target position is ty x W + tx. A part of 0 with a nonzero weight still
makes an add, which changes nothing. For example, the vector (80, -20) on
block (2, 1) of a frame 8 blocks wide has bx = 1, fx = 16, by = -1 and
fy = 44. Its corners are positions 3, 4, 11 and 12 with weights 960, 320,
2,112 and 704, and an amount of 191,613 gives parts of 44,909, 14,969, 98,800
and 32,933.

4.5  Bi-predicted split
-----------------------

A bi-predicted record of a B frame makes two jobs in consecutive lane cycles
of its own lane. The first moves a0 = amount >> 1 along mv0 into the previous
half, and the second moves a1 = amount - a0 along mv1 into the next half. An
amount of 191,613 splits into 95,806 and 95,807.

4.6  Saturation and order
-------------------------

Each add carries a non-negative value. A sequence of saturating adds on one
accumulator therefore gives min(2^32 - 1, sum of the values) in any order,
because the partial sums never decrease and are exact until one reaches the
ceiling, where the accumulator then stays. Since a pass never takes from a
half that it adds into and each pass starts after the previous one has
drained, the value of each take and of each accumulator at the end of a run
depends only on the records. The order of lanes, arbitration and stalls does
not change any result. The testbench relies on this and compares offsets,
descriptors and accumulators bit-exactly with the reference model whatever
the timing.

5  Accumulator banks
====================

5.1  Mapping
------------

Block position p (0 to 2,047) is held in one word of one bank, with
K = BANKMAP[3:0] and M = BANKMAP[7:4]::

   word = p >> 4
   bank = (p + K * (p >> 4) + M * (p >> 8)) mod 16

The term added to p is the same for the 16 positions of one word. These
positions therefore fall on 16 different banks for any K and M, and the
mapping is a bijection. K and M only decide how often the requests of one
cycle meet on a bank. Correctness does not depend on them, because a bank
serves one request at a time.

The bank skew table below gives the K and M chosen by the model for each frame
width from 2 to 1,024 blocks, read as row plus column. At all listed widths
each 2x2 group of blocks falls on four different banks. At widths without a
mark each 5x2 group does as well, which covers the (L + 1) x 2 targets that L
lanes produce on neighbouring blocks with coherent motion. A ``*`` marks the
widths at which only the 2x2 groups are guaranteed distinct. Frames wider than
1,024 blocks have a single row, where any K and M serve. The reference width
of 60 blocks uses K = 3 and M = 0.

.. include:: bank_table.inc.rst

5.2  Operations
---------------

A macro word holds half 1 in bits 63:32 and half 0 in bits 31:0. An operation
writes at most one half, through the macro's bit write mask, and leaves the
other half untouched. The four operations are listed in table 4.

.. table:: Table 4. Bank operations

   ======  ======  ==============================================  =========
   Name    Halves  Effect                                          Returns
   ======  ======  ==============================================  =========
   add     one     saturating add of the value                     nothing
   take    one     writes zero                                     old value
   read    one     no write (debug readback)                       old value
   clear   both    zero in every word, 128 cycles at run start     nothing
   ======  ======  ==============================================  =========

5.3  Read-add-write loop
------------------------

A bank has four stages around its two-port 128x64 macro, which are input,
read, add and write. The input stage registers the operation and starts the
macro read. The read stage receives the registered macro output and compares
the operation's word and half with the three writes that will be ahead of it
when it adds. These are the write stage and two bypass history registers
behind it. The compare result is registered at the end of the read stage as
a one-hot select. The add stage uses the select to take the old value from
the macro or from one of the three writes, adds with saturation or gives zero
for a take, and loads the write stage, which drives the macro write port in
the next cycle. A read leaves the write stage empty. The macro returns the
old word when one address is read and written at one edge, and the bypass
covers the writes that the read cannot see.

The loop runs from the write data through the 4:1 select and the 32-bit
saturating add back to the write data in one cycle, with no multicycle or
false path. Because the select is registered a cycle early, the address
compare stays out of the loop. A bank accepts one operation per cycle and
returns the old value of a take or read 4 cycles after the operation is
presented at its port (``BANK_RET_LATENCY``). An add loads the write stage
at the same edge and is written into the macro at the next. Each bank has
two clock gates, one for the input and read stages and one for the add and
write stages with the history registers. The macro's read clock is gated by
the read that the input stage starts, and its write clock by the write
stage's valid (section 10.2).

6  Offsets
==========

In the launched pass each record's take also gives its block's offset::

   ie     = max(intra, 1)
   x      = min(2^32 - 1, (ie << 8) + take)
   d      = LOG2(x) - LOG2(ie << 8)
   mag    = min(48, (S * d + 512) >> 10)
   offset = -mag                                   7-bit two's complement

   LOG2(v) = 256 * e + LOG2T[m]     for v >= 1, with
       e = 31 - clz32(v)
       m = ((v << clz32(v)) >> 24) & 0x7F

   LOG2T[i] = floor(256 * log2(1 + (2i + 1) / 256) + 0.5),   i = 0 to 127

LOG2 is log2 in Q.8, from the seven bits below the leading one, taken at the
middle of each interval. LOG2T runs from 1 to 255. It was computed once in
floating point and committed, which keeps later rounding differences out of
the results. LOG2 does not decrease with v, and d is therefore not negative.
With S in Q4.4 and d in Q.8, S x d is in Q.12, and the shift by 10 gives
quarter-QP steps rounded half up, which is half away from zero for the
negative offset. The clamp limits the offset to -12 QP. Offsets are zero or
negative, because a block that later frames reference deserves a lower
quantizer. For example, intra 1,000, a take of 256,000 and S = 0x20 give d =
256, mag = 8 and an offset of -8 (0x78).

7  Launch
=========

With OPTIONS.UNCODED_ANCHOR at 0, the anchor pass of A(1) is the launched
pass. The sequencer sends the anchor's descriptor first and starts the pass
only after the descriptor has been accepted at the port and the offset unit
is idle again, which costs about four cycles per run. The pass streams one
offset word for each block as soon as its take has returned. The offset map
thus leaves during the anchor's pass and is not stored. After the pass has
drained, one descriptor follows for each B frame from 1 to A(1) - 1 in
ascending order, with ZERO_MAP set and an offset word count of 0. The
encoder uses zero offsets for those frames. The descriptors therefore appear
in coding order.

Frame 0 is normally the last anchor of the previous window and has already
been coded. In the first window of a channel it has not, and
OPTIONS.UNCODED_ANCHOR = 1 launches it instead. The pass of A(1) then runs
without launch, and one more pass follows over frame 0 as an I frame that
takes from half 0 and is launched. Its descriptor carries frame 0, type I and
a mini-GOP length field of 0, and no B descriptors follow.

A run is done when its last descriptor and offset word have been accepted and
the pipeline has drained.

8  Microarchitecture and performance
====================================

8.1  Units
----------

The block consists of the units in table 5. Each unit is one module, and the
SRAM macros, clock gates and synchronizers sit behind wrappers. The table
gives each unit's planned cell count at L = 4 and its synthesized count at
L = 2, both as synthesized standard cells without the macros.

.. table:: Table 5. Units and cell counts

   ====================  ================  =========================================  ==============  ==================
   Unit                  Module            Function                                   Planned, L = 4  Synthesized, L = 2
   ====================  ================  =========================================  ==============  ==================
   AXI reader            axi_reader        summary and record bursts, error checks             2,500               1,516
   record buffer         record_buffer     RB0 and RB1 ping-pong, dispatch to lanes            2,000               1,609
   summary store         summary_store     SB, one word per window frame                         500                 204
   sequencer             sequencer         decision, pass order, drains, run control           4,000               3,472
   propagation lane, L   propagation_lane  record FIFO, take slots, amount, weights      11,000 each   18,237 and 18,454
   update crossbar       update_crossbar   arbitration, take returns                          20,000               6,838
   accumulator bank, 16  accumulator_bank  read-add-write loop around one macro             900 each      about 935 each
   offset unit           offset_unit       log2 paths, both output streams                     3,500               3,438
   register port         ahb_regs          AHB-Lite slave, registers, crossings                3,000               2,241
   top level             malaita_rc        port registers, reset synchronizer                    n/a                 659
   total                                                                                      93,900              71,653
   ====================  ================  =========================================  ==============  ==================

The block was estimated at about 83,000 cells, and L was to be set within 2 to
4 to come nearest that figure. The trial synthesis at 900 ps gave 118,177
cells at L = 4, 96,260 at L = 3 and 71,653 at L = 2, so L is 2 and the planned
size is corrected to about 72,000 synthesized cells. The flow is expected to
add about 10,000 hold buffers on the macro inputs. The counts of every unit at
each L are given in the run record "Trial synthesis and LANES", section 2.

The lanes account for the difference from the plan. A lane has about 18,400
cells, of which about 3,700 are registers in its record FIFO, its eight-slot
take table, its amount and weight pipeline and its bundle FIFO, against the
plan's 11,000 cells for the whole lane. The crossbar is far below its plan
(6,838 cells at two lanes) because requests wait in the lanes and it has no
queues per bank.

8.2  Data flow and latency
--------------------------

The AXI reader fills the summary store and then, pass by pass, the two record
buffers, each of which holds a chunk of up to 64 beats (256 records).
Records are dispatched in raster order, record r of a frame to lane r mod L.
A lane computes the targets, takes its propagate-in, computes the amount and
the weights, and hands a bundle of up to four corner adds to the crossbar.
The crossbar arbitrates the lanes' takes and adds onto the 16 banks. In the
launched pass the lanes also hand each block's take to the offset unit,
which computes the offsets and drives both output streams.

A record must reach its accumulator writes within 22 cycles of its record
buffer read when there are no bank conflicts. The latencies of the parts
are given in table 6.

.. table:: Table 6. Latency of the parts

   ================================================================  ======
   Part                                                              Cycles
   ================================================================  ======
   B record, from entering its lane to its adds at the crossbar           8
   P record, from entering its lane to its adds at the crossbar          12
   take, from the crossbar grant to the old value back at the lane        5
   ================================================================  ======

The take's round trip is part of the P record's 12 cycles. It is one cycle
from the grant to the bank port and ``BANK_RET_LATENCY`` (4 cycles) in the
bank. The total from the record buffer read to the accumulator write is
measured by the project's latency testbench, and the README gives the
figure.

8.3  Lanes and flow control
---------------------------

The record buffer sends one buffer word per cycle when all lanes that the word
feeds can accept. Each lane has its own record FIFO of eight entries and
reports almost full, at five entries or more, from a register. Dispatch halts
while a lane that the next word feeds is almost full, and STALL_CYCLES counts
those cycles. The lanes thus run independently, and a bi-predicted record
holds only its own lane for its second cycle.

In a P or I pass each record allocates one of its lane's eight take slots in
order and sends a take request, which is held in a one-entry register at the
lane until the crossbar grants it. The old value returns by slot number, and
the slot table is not clock-gated, which keeps returns from being lost while
the lane stalls. Records leave the slot table in order, each once its slot is
filled. Records of a B pass do not wait.

Each job produces one bundle of up to four corner adds. The bundle FIFO holds
the head bundle, which is presented to the crossbar, and three more behind
it. The head leaves when all its corners have been granted. A lane holds its
pipeline while three bundles wait behind the head or its offset FIFO is
almost full, and it takes no new record in a P or I pass while all eight
slots are in use. All three conditions come from registers. There are no
queues per bank. A request waits at its lane until it is granted, so nothing
is dropped whatever the arrival pattern.

8.4  Crossbar
-------------

For each bank the crossbar collects the lanes' take requests and head-bundle
corners that address it and grants one of them per cycle. The lanes are
served in round-robin order, with a pointer per bank that moves past the
granted lane, and within a lane the take comes before corners 0 to 3. Grants
return to the lanes in the same cycle. The granted operation is registered at
the crossbar output and again at the bank input, and the crossbar returns
each take's old value to its lane and slot through a fixed delay line. A
debug read is issued to its bank in a cycle with no lane request for that
bank.

The crossbar does not merge equal requests. A merge of adds from two lanes
on one bank, word and half was built and removed again. It merged under 1%
of the updates, and up to about 9% with the lanes in step, and gave no gain
in throughput, the change lying between -4% and +2%. It also became the
crossbar's longest path, at 855 ps against 754 ps without it.

8.5  Reference workload
-----------------------

Throughput is measured on the reference workload of table 7. Its records and
summaries are produced by the reference model's case generator.

.. table:: Table 7. Reference workload

   ======================  ==============================================================
   Item                    Value
   ======================  ==============================================================
   frame size              60 x 34 blocks (B = 2,040)
   window                  64 frames, frame 0 the first anchor
   frame types             IBBBPBBPPBBBPBPBBPBBBPBIBBPBBBPBPPBBBPBBPBBBPBBIBBBPBPBBPPBBBPBP
   anchors and passes      3 I (frame 0 and the cuts), 20 P, 41 B, 22 mini-GOPs, 63 passes
   scene cuts              frames 23 and 47
   list mix                40% list 0, 30% list 1, 25% bi-predicted, 5% no reference
   vectors                 smooth field of a global pan with slow drift and three local
                           regions, up to two blocks in x and one block in y, with small
                           jitter, and 10% of blocks random over the full range
   costs                   intra about 200 to 6,000 per block, inter 10% to 130% of intra
   registers               F 0x10, S 0x20, CUT_THR 0x3A, B_THR 0x30, K 3, M 0
   AXI slave               first beat 64 core cycles after the address handshake, then one
                           beat per cycle
   work                    128,520 records, 44,880 takes, 139,196 lane jobs, 536,895 adds
   launch                  frame 4 (P) with 2,040 offset words, then B frames 1 to 3
   ======================  ==============================================================

8.6  Cycle estimate and measurement
-----------------------------------

The reference model includes a cycle model at bank level that follows the
figures of this section. Table 8 lists its estimates of the rerun cycles on
the reference workload, and the count measured on the RTL by the workload
run of section 9.2, against the target of 320,000 / L cycles.

.. table:: Table 8. Rerun cycles

   =====  ========  ============  ================  ====================  ============
   Lanes  Target    Model, no     Model, merge of   Model, merge of       RTL,
                    merge         equal adds        adjacent lanes        measured
   =====  ========  ============  ================  ====================  ============
   4      80,000    71,275        68,875            70,256                72,218
   3      106,666   82,061        78,855            not estimated         not measured
   2      160,000   101,767       96,845            not estimated         99,859
   =====  ========  ============  ================  ====================  ============

The count at two lanes was measured on the RTL of commit 600c35e, and the
same run read 99,903 from RUN_CYCLES and 32,544 from STALL_CYCLES. The count
at four lanes was measured on the four-lane derivative's RTL (section 15). The model's figures are
estimates. Since the crossbar does not merge (section 8.4), the RTL compares
with the no-merge column, and the merge columns only say what the model
expects of merging. Of these, the merge of any equal adds is the most that
merging can give. With the first beat 128 cycles after the address, the
model gives 79,137 cycles at L = 4 with the merge of equal adds.

9  Verification
===============

9.1  Reference model and cases
------------------------------

The reference model is written in C and computes all outputs of a run
bit-exactly by sections 3 to 7. Its case generator writes the test inputs
and expected outputs into tests/cases/NAME/, with the files of table 9. The
command ``make cases`` regenerates them from fixed seeds. The files are
committed, and the first line of each names the command. All cases use
SUMMARY_BASE 0, RECORD_BASE 0x1000 and FRAME_STRIDE 0x4000. The generator
builds each case's summaries from its intended mini-GOPs and stops with an
error if the decision of section 3 gives other types.

.. table:: Table 9. Case files

   ================  ========================================================================
   File              Contents
   ================  ========================================================================
   config.hex        pairs of register address and value, written in order before START,
                     ending with address FFFFFFFF
   mem.hex           DRAM image in 256-bit words with ``@`` word addresses (byte address / 32)
   expect_ofs.hex    the count, then the offset words, compared as a set keyed by position
   expect_lch.hex    the count, then the descriptors in their required order
   expect_acc.hex    4,096 accumulators at run end, index half x 2048 + position, 0 past B
   info.txt          frame types, pass list, descriptors and cycle estimates, for reading only
   ================  ========================================================================

``make -C model check`` runs the model's self-test, which covers the tables,
the bank mapping and its table, and the worked examples of sections 4 and 6.
``make -C model estimate`` prints the cycle estimate of section 8.6, and
``make -C model tables`` regenerates the lookup tables and the bank skew table.

9.2  Testbench
--------------

The self-checking testbench ``tb_malaita_rc`` is written from this
specification and the Malaita-RC interface, independently of the RTL. It
holds an AXI slave model with the reference latency and a memory of 65,536
words (2 MB) that answers SLVERR outside it, an AHB-Lite master, and a sink
with programmable back-pressure on each stream. The offset sink can act as
the encoder, which accepts a frame's offset words only after its descriptor.
The bench checks the offset words as a set keyed by frame and position, the
descriptors in order with their sequence numbers, the accumulators through
the debug readback, the interrupt and status, and the port rules of the
Malaita-RC interface. A run is chosen with ``+test=NAME`` and ``+seed=N`` and
ends with the line ``BENCH PASS`` or ``BENCH FAIL``. The runs are listed in
table 10, with the findings of the Malaita-RC design review that each
covers.

.. table:: Table 10. Testbench runs

   ===================  ============  ===========================================================
   Run                  Case          Covers
   ===================  ============  ===========================================================
   workload             workload      sustained throughput without back-pressure, the FIGURE
                                      lines, the activity for power analysis, all outputs and a
                                      sample of the accumulators (DR-06, DR-11)
   small                small         register reset values, ID and LANES, a run with all
                                      accumulators read back, two runs in a row (sequence
                                      numbers 0 and 1), the ERROR response to a non-word access,
                                      addresses outside the map, an invalid configuration, and
                                      injected AXI errors (SLVERR, nonzero RID, missing and
                                      early RLAST), the exact run and stall cycle counts of the
                                      fixed stimulus, and a run in which no record has a
                                      reference
   stalls               small         random ready and 100-cycle ready-low periods on both
                                      streams during the launched pass, the encoder-like offset
                                      sink, and gaps in ARREADY and RVALID (DR-02, SR-02)
   adversarial          adversarial   takes and adds on one bank in most anchor-pass cycles,
                                      saturation with F = S = 0xFF, and the assertion that no
                                      take return is lost (DR-01, SR-01)
   scenecut             scenecut      cuts at frame 1, a middle frame and the last frame, and
                                      P-frame records with list 1 or bi-prediction (DR-07)
   zerovec              zerovec       both halves of one word in consecutive cycles, and
                                      neighbouring list-0 and list-1 adds on one word (DR-09)
   width256             width256      a 256-block row with K = 0 and M = 5 from the bank skew
                                      table, and the largest frame of 2,048 blocks (DR-10)
   uncoded              uncoded       the uncoded first anchor (SR-04)
   config_after_start   small         every configuration register written in the fabric
                                      cycles right after START. The run must match the case, and
                                      the registers must read back the new values (DR-05).
   resets               small         each reset alone and both together at their minimum
                                      lengths, from random start states, in mid-burst, in
                                      mid-stream and in each cycle of a START crossing, with an
                                      access in the first fabric cycle after each reset and a
                                      START in the first fabric cycle after rst_n is released.
                                      The outcomes are checked against the Malaita-RC interface,
                                      section 7 (DR-03, DR-04, SR-03).
   gop_max              gop1, gop2,   four runs in a row: GOP_MAX = 1, no B frames, with scene
                        gop3,         cuts; GOP_MAX = 2, with cuts after a one-frame and a
                        gop2_uncoded  two-frame mini-GOP; GOP_MAX = 3, with scene cuts; and
                                      GOP_MAX = 2 with UNCODED_ANCHOR
   gop_after_start      gop2          GOP_MAX written with other values in the fabric cycles
                                      right after START. The run must match the case, and
                                      OPTIONS must read back the new value.
   ===================  ============  ===========================================================

The workload run prints three lines for the throughput goal::

   FIGURE rerun_cycles N
   FIGURE lanes L
   FIGURE stall_cycles N

The rerun cycles are measured at the ports. They are the core clock cycles
from the first cycle in which ARVALID is 1 after START to the cycle in which
the run's last output word, offset or descriptor, is accepted. The bench
cross-checks the count with RUN_CYCLES, which also covers the geometry check
before the first read and the drain after the last word, and fails the run
if RUN_CYCLES is below the count or more than 256 + 2H cycles above it. The
lanes and stall cycles are the LANES and STALL_CYCLES registers, read after
the run. The goal is rerun_cycles x lanes <= 320,000.

9.3  Project checks
-------------------

The sign-off command runs the testbench on the RTL and the netlists, with
coverage and mutants, and checks equivalence, crossings, timing in both modes
at both corners, the physical rules and the static IR drop. It runs once for
each speed grade, with that grade's own configuration (section 13.1). Scripts
of the project cover the rest:

* a scan flush, which shifts a pattern through every chain of the stitched
  netlist in the simulator,
* a short four-state simulation in which no control output is unknown after
  reset,
* the core clock's insertion delay and skew at each corner, with the macro
  clock pins included (section 10.2),
* the slew at every pin of the clock trees at SS and FF in both modes,
  against the constraints' clock-path limit (section 10.2),
* the share of SLVT cells (section 12.5),
* a floorplan check of the placed design and the flow settings against
  sections 10 and 11 (outline, utilization, keep-outs, pin map, macro
  orientation, chains, routing layers and the clock gates' test enables),
* a report of the worst path through each bank's loop, which shows the loop
  closing in one cycle without an exception.

The current results are in the README.

9.4  Changes to the RTL
-----------------------

The RTL is frozen from this release on. A later change to the RTL needs a
reason from a report, a review or a failing test. Release 1.1 gave every
macro clock pin its own clock gate, for the reason that release 1.0's power
report gave (section 11.5). The testbench and its cases did not change.
Release 1.3 draws ID[15:0] from a pair of tie cells per bit, so that a
revision costs metal alone (section 14.2), and adds GOP_MAX as a change by
metal on that base (section 14.4). Release 1.4 folds that change into the
RTL, so that the layout built from it carries revision 2 in its base layers
and keeps every spare free for a later change. Release 1.11 mends two faults
that tests showed. The core holds its run results through a core reset
(section 10.4), and a DBG_ADDR write is ignored while a taken readback waits
to be launched (Malaita-RC interface, section 6.2). The revision stays 2.

10  Clocks, resets and scan
===========================

10.1  Clocks
------------

The block has two clocks, listed in table 11. The core clock's functional
period is 900 ps in the 1.11 GHz grade and 800 ps in the 1.25 GHz grade
(section 13). The clocks are asynchronous to each other in functional mode. In
shift mode the tester drives both clock ports from one source, so the two
clocks are in phase and every path between them is timed.

.. table:: Table 11. Clocks

   =======  ==============  ==============  ==================================
   Clock    Functional      Scan shift      Use
   =======  ==============  ==============  ==================================
   clk      900 or 800 ps   5 ns            core, AXI port and both streams
   hclk     2.5 ns          5 ns            AHB-Lite port and its registers
   =======  ==============  ==============  ==================================

10.2  Clock tree
----------------

The core clock enters on the west edge and runs on a trunk to the die centre,
where a balanced tree starts. Its insertion delay at SS must be at most
380 ps and its skew at most 60 ps, both with the macro clock pins included.
The NoC port and the final-pass encoder hang on the same balanced tree, so
port budgets count from the mean clock arrival at the registers. The tree
uses M5 to M7.

Every macro clock pin has a clock gate of its own (ICGx8DC), enabled by
that port's access in the cycle, so an idle port gets no edge (section
11.5). A bank has one gate on rclk and one on wclk, and each 64x256 macro
one on its clk. A bank's clock pin loads 25 fF, so each gate stands beside
its pin and joins the tree only after the tree is built. It is then hung on
the leaf of one of the five nearest ungated core registers, or on one of
the three levels above that leaf, whichever brings the macro pin nearest to
40 ps ahead of the mean arrival of the registers within 25 um at SS. The
gate takes its clock from that net directly or through a buffer placed
beside the gate, halfway to the net's driver or beside that driver. From
beside the driver, the buffer rather than the net drives the wire, so the
registers on the net come no later. A macro input holds for 50 ps after
its clock where a flop holds for a few ps, so the lead saves hold padding
on every write and read port pin. No macro pin may arrive so early that
the skew over registers and macros, the registers that a choice delays
included, passes 44 ps on placement estimates, and each gate's feed stays
within 62 ps of slew there. The routed tree is aimed at 54 ps of skew and
67 ps of clock-path slew, 90% of the limits.

The fabric clock's tree is far shorter than the core's. In shift mode one
tester source drives both clocks, so each path from a fabric flop to a core
flop would need hold padding for the difference. BUFx4 buffers at the root
of the fabric tree bring its mean arrival at SS to within half a buffer
delay of the core clock's. The port budgets of the fabric count from its own
mean arrival, so the delay costs them nothing.

Clock slew is held to 75 ps at every pin of the trees at SS, in both modes.
Sign-off holds a register's clock pin to 60 ps at TT. The tree's buffers
(BUFx4 to BUFx16f) have output slews 1.4 to 1.5 times as long at SS as at TT
for the loads of its nets, so 75 ps at SS keeps a pin near 52 ps at TT. The
remaining 8 ps cover the slew that the wires add, which is the same at both
corners. The project's clock slew check reads every clock pin at SS and FF
in both modes on the final layout (section 9.3).

Pipeline stages are gated with ICG cells through the clock gate wrapper. A
lane has one gate for each stage, except its slot table, which is never
gated (section 8.3), and a bank has two gates besides its macro's (section
5.3). The test enable of a stage gate is ``scan_en``, which opens it while
the chains shift. The test enable of a macro clock gate is ``test_mode``,
so that the macros are clocked in every cycle of a scan test.

10.3  Crossings
---------------

Each signal that crosses between the clocks is a synchronizer or is
qualified by one, as listed in table 12. The synchronizers are two flops.
Those on the core side are reset by the core reset. The start request and
fabric in reset synchronizers reset to 1, so a request seen at release
counts as stale until it has been low once. Those on the fabric side have no
reset and keep sampling during hresetn, and the first cycle after it already
shows the core's state.

.. table:: Table 12. Clock-domain crossings

   ===========================================  ==============  ============================
   Signal                                       Direction       Scheme
   ===========================================  ==============  ============================
   start request                                hclk to clk     synchronizer
   fabric in reset flag                         hclk to clk     synchronizer
   debug request                                hclk to clk     synchronizer
   start acknowledge                            clk to hclk     synchronizer
   core ready flag                              clk to hclk     synchronizer
   debug acknowledge                            clk to hclk     synchronizer
   shadow configuration, debug address          hclk to clk     qualified by the request
   run results and error flag, debug data       clk to hclk     qualified by the acknowledge
   ===========================================  ==============  ============================

A qualified signal is stable from its request until the other side has taken
it, and the taking register is enabled by the synchronized handshake.

10.4  Resets
------------

``rst_n`` is the core reset. It is asserted asynchronously and released on a
clk edge. It clears the two flops of the reset synchronizer at once, and the
synchronizer's output resets the core flops synchronously. ARVALID, RREADY and
both stream valids are gated with that output and with rst_n itself, so they
fall as soon as rst_n falls, even at a clk edge that meets the assertion
before the synchronizer has cleared. The NoC port's AXI interface and the final-pass encoder's stream inputs
share rst_n, so no beat or stream word of an interrupted run survives a core
reset. The contents of the banks are not cleared by a reset, because each run
clears them at its start. The core's copy of the configuration resets to 0.
The core's run results (cycle count, stall count and error flag) and its
debug data have no reset and hold while rst_n is low, so they stay as the
run or the readback left them until the next START or readback.

``hresetn`` is the fabric reset and is synchronous to hclk. It resets the
fabric registers directly at the first hclk edge at which it is low, so
HREADYOUT is 1 from that edge on, transfers presented during the reset are
not taken, and the first access after its release is taken. It does not
reset the shadow configuration.

Table 13 gives the outcome of each reset alone and of both together. The
outcomes as seen at the ports and registers are restated in the Malaita-RC
interface, section 7.

.. table:: Table 13. Reset outcomes

   ===========================  ==========================================  ==========================================
   Event                        Core                                        Fabric and software
   ===========================  ==========================================  ==========================================
   rst_n alone, core idle       returns to idle, sequence number to 0       STATUS.CORE_RESET is 1 until the core is
                                                                            ready, and a START written meanwhile is
                                                                            held pending and then delivered
   rst_n alone, run in flight   abandons the run at once, the port valids   drops the request and sets ABORTED in
                                fall with rst_n, sequence number to 0       STATUS and IRQ_STATUS, with no DONE and
                                                                            RUN_CYCLES unchanged
   hresetn alone, core idle     unaffected                                  registers take their reset values, the
                                                                            shadow keeps its contents
   hresetn alone, run in        runs to its end, with every output word     a pending START is dropped, BUSY reads 1
   flight                       sent                                        and START is ignored until the run's
                                                                            acknowledge has fallen, and the run's
                                                                            DONE is not reported
   both together                returns to idle, sequence number to 0       registers take their reset values, no
                                                                            DONE or ABORTED is reported, and
                                                                            CORE_RESET is 1 until the core is ready
   ===========================  ==========================================  ==========================================

If the core sees the fabric in reset while a START request is up but not yet
acknowledged, it abandons that request and waits for it to drop.

10.5  Minimum reset lengths
---------------------------

rst_n must be low for at least 16 clk cycles and hresetn for at least 8 hclk
cycles. Each reset clears the flops of its domain at its first clock edge, and
the lengths are set by the crossings.

* The core's ready flag falls at the first clk edge of a core reset and stays
  low for the whole reset. 16 clk cycles (14.4 ns at 900 ps, 12.8 ns at
  800 ps) span at least five hclk edges, so the fabric's two-flop synchronizer
  always sees the flag low. A reset that meets a run in flight drops the
  acknowledge on the same edge, and the fabric checks the ready flag once
  more after the acknowledge has fallen, so an aborted run is never reported
  as done. A reset after the run's end can reach the fabric before or after
  that check. The fabric then either sets ABORTED or takes the run results
  and sets DONE, and ERROR if it applies, because the core holds the results
  through the reset.
* The fabric in reset flag rises at the first hclk edge of a fabric reset,
  together with the fall of the start request. 8 hclk cycles (20 ns) are about
  22 clk cycles at 900 ps and 25 at 800 ps, far longer than the three that the
  core needs to see both, so a request that the core has not acknowledged is
  always abandoned. The fabric-side synchronizers are not reset and settle
  within two hclk cycles of any change, which is well inside the 8 cycles.

10.6  Scan
----------

Full scan uses 16 chains, balanced to within one flop. Flops are swapped for
scan flops after the floorplan, and the chains are stitched by location after
global placement. Once the clock tree is built, the flops within each chain
are ordered again so that consecutive flops share a clock leaf wherever
possible, and a hop then has no skew to cover. Each chain keeps its flops,
its first and last flop and its lockup latch. The lockup latch then
stands beside the flop that launches into it and takes that flop's clock
leaf. The chains invert, because ASAP7 SDFH flops have only an inverted
output. A chain that changes clock
domain does so once, through a DLLx1 lockup latch. In shift mode both clocks
run at 5 ns from the tester, and ``test_mode`` is 1. Only chain 15 changes
domain. It runs through core flops, the lockup latch, which is transparent
while clk is low, and then the fabric's flops, and ``scan_out[15]`` is
launched by hclk. Because the two test clocks are in phase, the hop from the
last core flop through the latch to the first fabric flop has ordinary setup
and hold checks, with half a period of hold margin from the latch.
``test_mode`` holds the reset synchronizer's output released, so the chains
shift through all flops. No chain ends on the first stage of a synchronizer.
Until stitching, the RTL ties ``scan_out`` to 0 and leaves ``scan_in``
unread.

The tester drives ``scan_en`` and ``scan_in`` from the same timing
generator as the test clocks. It moves them no earlier than the rising edge
of the test clocks and no later than 1,000 ps after it, with 250 ps of skew
between its channels and on the board, so the shift constraints give both
an input budget of 0 to 1,250 ps against the core clock's mean arrival
(section 12.1). The tester strobes ``scan_out`` no later than 1,000 ps ahead
of the next rising edge, with the same skew, so ``scan_out`` has an output
budget of 1,250 ps in shift mode. ``scan_en`` is not held by case analysis in shift mode. Sign-off
therefore times its buffer tree to every scan enable and stage gate test
enable at the shift rate, with both the shift paths (``scan_en`` at 1) and
the capture paths (``scan_en`` at 0). In functional mode ``scan_en`` is held
at 0.

11  Floorplan and power
=======================

11.1  Sizes
-----------

The outline is a rectangle of 233.712 x 146.070 um (34,138 um2), 1.6:1 with
the long edge north. It was derived once, at a starting utilization of 62%,
from the two-lane netlist of 70,571 cells, and is frozen. A later netlist
changes the utilization but never the outline or the pins. The starting
utilization is the area of the synthesized standard cells, the hold buffer
allowance and the macros over the core area. The core lies 2.16 um inside
the die on every side, holds whole rows of 0.270 um and is a whole multiple
of 0.432 um wide, the step common to the site (0.054 um) and the M5 pitch
(0.048 um).

The derivation is given in table 14. The die height is the one at which a
1.6:1 die with these margins holds the core (146.00 um), rounded to whole
rows, and the core width then restores the core area in whole steps.

.. table:: Table 14. Outline derivation

   =========================================================  ====================
   Item                                                       Value
   =========================================================  ====================
   standard cells of the two-lane netlist                               10,379 um2
   hold buffers on the macro inputs                                        600 um2
   3 macros of 64x256, 3 x 33.25 x 46.8 um                               4,668 um2
   16 macros of 128x64, 16 x 8.36 x 33.6 um                              4,494 um2
   total                                                                20,142 um2
   core at 62% utilization                                              32,487 um2
   core height, 525 rows                                               141.750 um
   core width, 531 steps                                               229.392 um
   core as built                                                        32,516 um2
   die, with the margins                                      233.712 x 146.070 um
   starting utilization                                                      61.9%
   =========================================================  ====================

The starting utilization must lie between 60% and 64%, which on this core
admits 9,747 to 11,048 um2 of synthesized standard cells. The area that
synthesis reports includes the macros at their Liberty area (8,955 um2). The
trial synthesis at two lanes and 900 ps, reported as 19,302 um2, thus had
10,347 um2 of standard cells and would start at 61.8%.

Each pair of banks shares a channel. The channel holds both banks' loops
(about 1,800 cells, 225 um2), the hold buffers on their 288 input pins
(about 56 um2 at the average of 0.19 um2 per macro input pin) and four macro
clock gates, about 285 um2 in all. The channel runs along the 33.6 um pin
edge of the macros, so a width of 20 um (672 um2) starts at about 42%
density, against 52% at 16 um. That leaves room for the 420 signal pins of
the two macros and lets each loop be placed within about 20 um of its
macro's pins. The pair channel is therefore at least 20 um wide.

11.2  Regions
-------------

The arrangement follows the data flow from north to south, as listed in
table 15.

.. table:: Table 15. Regions from north to south

   ============================  ================================================================
   Region                        Contents
   ============================  ================================================================
   north band                    RB0 and RB1 side by side under the AXI pins, their pins facing
                                 a shared channel with the AXI reader and the record read mux,
                                 and SB west of them
   west, above the banks         register port, crossings and the sequencer beside SB, with the
                                 clock, reset, AHB and scan pins on the west edge
   centre                        the L lanes in a row under the record buffers, and the update
                                 crossbar at the die centre
   east, above the banks         offset unit, with the stream pins on the east edge
   south and lower corners       the 16 banks as eight facing pairs, six along the south edge
                                 and one above each end pair
   ============================  ================================================================

The six pairs along the south edge share the 229.392 um core width at a
pitch of 38.232 um, so each channel is 21.512 um wide and neighbouring pairs
stand back to back. Each bank lies within about 120 um of the crossbar.

11.3  Macro placement
---------------------

Both macro types have all their pins on one long edge. Macros stay in R0 or
MY, with their pins toward their logic. The two banks of a pair thus face each
other across their channel, as do RB0 and RB1. A macro is flush with the core
edge or at least 14 um from it. Each bank's loop is placed in its pair channel
within about 20 um of the macro's pins.

11.4  Pins
----------

The pins are placed once, before placement, from a fixed pin map that does
not depend on the netlist or the placement. They lie on three edges, and
the south edge has none. Each edge has one layer and one pitch, and its
groups follow each other with no gap. North pins run from west to east and
side pins from top to bottom. Within a group, buses follow in alphabetical
order and bits from 0 up, so m_axi_araddr[0] is the westernmost north pin.
Every pin is a minimum shape of its layer, 0.024 um wide and 0.084 um deep
at the die edge, centred on a routing track.

The anchor pin of each edge is on the track nearest the middle of that
edge. On the north edge it is the middle pin, m_axi_rdata[103], at
x = 116.844 um. On each side it is the lowest pin, at y = 73.020 um, so
that clk enters at mid-height and its trunk runs straight east to the middle
of the tree. The north pins lie over RB0, RB1 and their channel
(x = 68.606 to 165.106 um). The side pins lie above the bank stacks in the
lower corners, which end at y = 69.36 um, or 71.36 um with their halo,
because the banks' M4 obstructions would block a pin beside them.

The pin map is listed in table 16, by edge and group. The pitches are six
tracks of M5 and eleven tracks of M4. The read data lies over both record buffers and the channel
between them. The AHB-Lite pins are at the top of the west edge, next to the
register port, with hresetn and hclk below them. The scan pins follow, and
test_mode, rst_n and clk close the west edge at mid-height.

.. table:: Table 16. Pin map

   =====  =====  ========  ===========  ========================================================  ====  ==================
   Edge   Layer  Pitch     Group        Ports in order                                            Pins  Span (um)
   =====  =====  ========  ===========  ========================================================  ====  ==================
   north  M5     0.288 um  axi_ar       m_axi_araddr (32), m_axi_arburst (2), m_axi_arcache (4),    57  x 70.476 to 86.604
                                        m_axi_arid (4), m_axi_arlen (8), m_axi_arprot (3),
                                        m_axi_arsize (3), m_axi_arvalid
   north  M5     0.288 um  axi_arready  m_axi_arready                                                1  x 86.892
   north  M5     0.288 um  axi_r        m_axi_rdata (256), m_axi_rid (4), m_axi_rlast,             264  x 87.180 to 162.924
                                        m_axi_rresp (2), m_axi_rvalid
   north  M5     0.288 um  axi_rready   m_axi_rready                                                 1  x 163.212
   east   M4     0.528 um  lch          fp_lch_data (64), fp_lch_valid                              65  y 142.188 to 108.396
   east   M4     0.528 um  lch_ready    fp_lch_ready                                                 1  y 107.868
   east   M4     0.528 um  ofs          fp_ofs_data (64), fp_ofs_valid                              65  y 107.340 to 73.548
   east   M4     0.528 um  ofs_ready    fp_ofs_ready                                                 1  y 73.020
   west   M4     0.528 um  ahb_in       ahb_haddr (12), ahb_hready, ahb_hsel, ahb_hsize (3),        52  y 138.492 to 111.564
                                        ahb_htrans (2), ahb_hwdata (32), ahb_hwrite
   west   M4     0.528 um  ahb_out      ahb_hrdata (32), ahb_hreadyout, ahb_hresp                   34  y 111.036 to 93.612
   west   M4     0.528 um  irq          irq                                                          1  y 93.084
   west   M4     0.528 um  hresetn      hresetn                                                      1  y 92.556
   west   M4     0.528 um  hclk         hclk                                                         1  y 92.028
   west   M4     0.528 um  scan_en      scan_en                                                      1  y 91.500
   west   M4     0.528 um  scan_in      scan_in (16)                                                16  y 90.972 to 83.052
   west   M4     0.528 um  scan_out     scan_out (16)                                               16  y 82.524 to 74.604
   west   M4     0.528 um  test_mode    test_mode                                                    1  y 74.076
   west   M4     0.528 um  rst_n        rst_n                                                        1  y 73.548
   west   M4     0.528 um  clk          clk                                                          1  y 73.020
   =====  =====  ========  ===========  ========================================================  ====  ==================

11.5  Power grid and IR drop
----------------------------

The power grid uses the layers of table 17. Signal and clock routing is
limited to M1 to M7.

.. table:: Table 17. Power grid

   ==========  ================================
   Layers      Use
   ==========  ================================
   M1, M2      standard cell rails
   M5, M6      straps
   M7          sparse straps
   M8, M9      mesh
   ==========  ================================

Static IR drop must stay within 3% on each rail. The analysis assumes 2.5 mW
for each bank macro and 4 mW for each 64x256 macro, 52 mW for the 19 macros
in all. The macro figures are estimates.

The block's power on the reference workload (section 8.5) at TT, as the
sign-off power check computes it with the assumed macro power above, must be
at most 135 mW in the 1.11 GHz grade and at most 150 mW in the 1.25 GHz grade
(section 13.2). The macros' views charge their clock pins' energy on every
edge whatever the traffic, which made up about 107 mW of the first release's
193 mW at 900 ps. The workload keeps a bank's read and write enables high
about 32% of the cycles, a record buffer's 28% and the summary store's 0.1%,
so every macro clock pin is gated by its port's access (section 10.2).

12  Timing budgets
==================

12.1  Ports
-----------

Port inputs are registered at the boundary and outputs come from flops,
with the exceptions listed in the Malaita-RC interface, section 1. The delay
budgeted outside the block, and what remains inside after the setup
uncertainty, are given in table 18 for each speed grade. Budgets count from
the mean clock arrival at the registers.

.. table:: Table 18. Port budgets

   =====================  =======  ========  ===========  ===========  ===========
   Ports                  Clock    Grade     Period       Outside      Inside
   =====================  =======  ========  ===========  ===========  ===========
   m_axi_*                clk      1.11 GHz  900 ps       405 ps       468 ps
   m_axi_*                clk      1.25 GHz  800 ps       405 ps       368 ps
   fp_*                   clk      1.11 GHz  900 ps       315 ps       558 ps
   fp_*                   clk      1.25 GHz  800 ps       315 ps       458 ps
   ahb_*, hresetn, irq    hclk     both      2,500 ps     1,250 ps     1,175 ps
   scan_in, scan_out      clk      1.11 GHz  900 ps       450 ps       423 ps
   scan_in, scan_out      clk      1.25 GHz  800 ps       400 ps       373 ps
   scan_out[15]           hclk     1.11 GHz  2,500 ps     450 ps       1,975 ps
   scan_out[15]           hclk     1.25 GHz  2,500 ps     400 ps       2,025 ps
   scan_en, scan_in,      clk      both      5,000 ps     1,250 ps     3,675 ps
   scan_out, shift mode
   =====================  =======  ========  ===========  ===========  ===========

The AXI and stream budgets outside the block are the same in both grades, and
in functional mode the scan ports get half a core period (section 13.2). In
shift mode the functional ports keep their functional budgets against a 5 ns
period, and the scan ports take the tester's budget of section 10.6.
``scan_out[15]`` is launched by a fabric flop, so its budget counts from the
fabric clock in both modes.

12.2  Uncertainty and derates
-----------------------------

The setup uncertainty is 27 ps on clk and 75 ps on hclk, and 75 ps on both
clocks in shift mode. The hold uncertainty is 8 ps. Cells and nets are derated
by 5% (0.95 early, 1.05 late). Both SRAM macros have a typical view only, and
their cells are derated by 10% (0.90 early, 1.10 late). Figures that rest on
these views, among them the paths through a macro and the macro power of
section 11.5, are estimates.

12.3  Exceptions
----------------

No path inside one clock domain has a multicycle or false path, the bank loop
included. In functional mode a path between the clocks ends at a
synchronizer's first stage, at a register that a synchronized handshake
enables, or at the scan input behind chain 15's lockup latch. It is held to
one core period (900 ps at 1.11 GHz, 800 ps at 1.25 GHz) so that qualified
data settle before their enable arrives, and its hold check is dropped because
the clocks have no phase relation. In shift mode the clocks are in phase, and
paths between them keep both checks. rst_n reaches only the asynchronous
clears of the reset synchronizer and the gates of the four valid outputs, and
its wires are held to one core period in both modes. Case analysis holds ``scan_en`` and ``test_mode`` at 0 in
functional mode. In shift mode it holds ``test_mode`` at 1 and leaves
``scan_en`` free (section 10.6).

12.4  Design rules
------------------

Both modes' constraints set the limits of table 19, and the layout flow
repairs to them. The clock limit is derived in section 10.2.

.. table:: Table 19. Design rules

   ===========================  ========  ==========================================
   Limit                        Value     Reason
   ===========================  ========  ==========================================
   Transition, data paths       160 ps    last measured table point below the
                                          library's 320 ps limit
   Transition, clock paths      75 ps     sign-off's 60 ps at TT, scaled to SS
   Fanout                       32        the tree's largest leaf cluster
   ===========================  ========  ==========================================

The ASAP7 SS tables are measured at input slews of 80, 160 and 320 ps, so a
slew within 160 ps is read between measured points. It lengthens an SDFH
flop's setup by about 10 ps over a 40 ps slew. Thirty-two inputs of about
0.6 fF with some 15 um of M2 and M3 wire load a net with about 30 fF, which a
BUFx4 drives at SS in about 95 ps.

12.5  Threshold mix
-------------------

LVT is the main threshold. SLVT is used only where slack needs it and for at
most 32% of the cells, and RVT recovers leakage where slack allows.

13  Speed grades
================

13.1  Grades
------------

The block comes in two speed grades from one RTL and one layout. The 1.11 GHz
grade runs the core clock at 900 ps and the 1.25 GHz grade at 800 ps, both in
functional mode at SS. The layout is closed at 800 ps, and the same layout is
signed off at 900 ps as well, where its power must stay within 135 mW. Each
grade has its own sign-off configuration with its own limits. The constraints
of both modes take the core period in ps from the variable ``CORE_PERIOD``
(900 or 800) and set the functional scan port budget to half of it. The figures that
differ between the grades are listed in table 20.

.. table:: Table 20. Figures of the speed grades

   ======================================  ===========  ===========
   Figure                                  1.11 GHz     1.25 GHz
   ======================================  ===========  ===========
   core clock period, functional mode, SS  900 ps       800 ps
   crossing bound, clk and hclk, rst_n     900 ps       800 ps
   scan ports, outside                     450 ps       400 ps
   scan_in, scan_out on clk, inside        423 ps       373 ps
   m_axi_*, outside                        405 ps       405 ps
   m_axi_*, inside                         468 ps       368 ps
   fp_*, outside                           315 ps       315 ps
   fp_*, inside                            558 ps       458 ps
   power, reference workload at TT         135 mW       150 mW
   ======================================  ===========  ===========

13.2  Changes at 1.25 GHz
-------------------------

At 1.25 GHz every figure that is tied to the core period follows it, and the
others stay as in the 1.11 GHz grade (section 13.3).

A path between clk and hclk in functional mode is held to one core period,
800 ps, so that qualified data still settle before their enable arrives
(section 12.3). The wires of the asynchronous core reset input ``rst_n`` are
held to one core period as well, 800 ps, and they keep this bound in shift
mode too.

In functional mode the scan ports are budgeted half a core period outside the
block, so that a chain ending on a fabric flop fits the crossing bound of one
core period. In shift mode they take the tester's budget (section 10.6). Each is therefore 400 ps, against 450 ps at 900 ps, which
leaves 373 ps inside on clk and 2,025 ps on hclk (table 18).

The power on the reference workload at TT must be at most 150 mW. The
workload runs the same cycles at the faster clock, so the 1.11 GHz budget of
135 mW is scaled by the clock, 135 x 1.25 / 1.11 = 152 mW, and rounded down
to 150 mW.

The AXI and stream ports keep their outside delays of 405 ps and 315 ps,
because the wires to the NoC port and to the final-pass encoder do not get
faster with the clock. The budget inside the block therefore shrinks by the
full 100 ps, to 800 - 405 - 27 = 368 ps on ``m_axi_*`` and 800 - 315 - 27 =
458 ps on ``fp_*``, against 468 ps and 558 ps at 900 ps.

13.3  Figures that stay
-----------------------

The figures of table 21 are the same in both grades, for the reasons given.

.. table:: Table 21. Figures common to both grades

   ==============================  ==================================  ==========================================
   Figure                          Value                               Reason
   ==============================  ==================================  ==========================================
   AXI and stream outside delays   405 ps and 315 ps                   the wires outside the block do not get
                                                                       faster with the clock
   fabric clock and AHB budgets    2.5 ns, 1,250 ps outside            hclk comes from the system fabric,
                                                                       whatever the grade
   scan shift                      5 ns, ``scan_en``, ``scan_in`` and  set by the tester (section 10.6)
                                   ``scan_out`` 1,250 ps
   uncertainty on clk              27 ps setup, 8 ps hold              the same clock tree in both grades
   derates                         5%, 10% on the macros               the same library and macro views
   outline, pin map and macros     tables 14 and 16, section 11.3      one layout serves both grades
   lanes                           LANES = 2                           one RTL serves both grades
   modes and scan                  functional and shift, 16 chains     one RTL and one layout serve both
                                                                       grades
   clock tree                      insertion at most 380 ps, skew      one tree serves both grades
                                   within 60 ps at SS with the
                                   macros, clock-path slew at most
                                   75 ps
   cell ceiling                    166,000 cells                       twice the planned 83,000 cells
                                                                       (section 8.1)
   static IR drop                  at most 3% on each rail             one power grid serves both grades
   routing layers                  M1 to M7, supply on M8 and M9       one layout serves both grades
   rerun cycles                    rerun cycles x LANES at most        counted in core cycles, so a rerun
                                   320,000                             takes less time at 1.25 GHz
   latency                         record buffer read to accumulator   counted in core cycles
                                   write at most 22 cycles
   threshold mix                   SLVT at most 32% of the cells       one layout serves both grades
   ==============================  ==================================  ==========================================

14  Spare cells and changes by metal
====================================

14.1  Spare cells
-----------------

The layout holds spare cells, so that a change of function requested after
the base layers are made can be done on metal alone. The spares stand in
groups, and every group holds the kinds of table 22, enough for a small
change of logic and registers. A 2:1 multiplexer is an AO22 with an
inverter on the select, because ASAP7 has no multiplexer cell.

.. table:: Table 22. Contents of a spare group

   ============  ==========================  =======  ============================
   Kind          Cell                        Count    Inputs in the base
   ============  ==========================  =======  ============================
   nand2         NAND2x1_ASAP7_75t_L         2        tied low
   nor2          NOR2x1_ASAP7_75t_L          2        tied low
   and2          AND2x2_ASAP7_75t_L          1        tied low
   or2           OR2x2_ASAP7_75t_L           1        tied low
   inv           INVx1_ASAP7_75t_L           2        tied low
   buf           BUFx2_ASAP7_75t_L           1        tied low
   xor2          XOR2x1_ASAP7_75t_L          1        tied low
   ao21          AO21x1_ASAP7_75t_L          1        tied low
   oa21          OA21x2_ASAP7_75t_L          1        tied low
   mux2          AO22x1_ASAP7_75t_L          1        tied low
   flop          SDFHx1_ASAP7_75t_L          2        D tied low, on the clock tree
                                                      and a scan chain
   tie           TIELOx1_ASAP7_75t_L         1        drives the group's inputs
   ============  ==========================  =======  ============================

Groups are placed after global placement on a square grid of 23 um, which
keeps every point of the core within 16.3 um of a grid point. A grid point
within 2 um of a macro, within 3 um of the core's edge or in the crossbar's
strip above banks 6 to 9 (section 11.2) gets no group. The strip's cells
instead have groups along both long edges of the strip and at both its ends.
The register block, the sequencer, the reader and the offset unit each get
up to five more groups, at the centre of their cells and at the centre of
each quarter of them, where no group stands within 5 um. Where a cell still
stands more than 16 um from every group, a group is added at that cell, or
at the nearest point within 8 um of it that may take one. Every cell of the
core then has a complete group within 20 um, which the project's own check
measures on the routed layout (``make spare-reach``).

Every combinational input of a group is tied low by the group's own tie
cell, and the outputs are left open. Both flops of a group take their
domain's clock ahead of the clock tree, so that the tree is built with them
and a change by metal touches no clock net. Groups beside the register
block hold two flops on hclk; all others hold two on clk. The flops take
``scan_en`` and are stitched into the 16 balanced chains with the other
flops, their data input tied low. Spare instances are named
``spare_gNN_KIND``, with the group number and kind, and the tie net
``spare_gNN_tie_low``. The combinational spares and the tie cells are kept
from timing repair, so that they keep their places and sizes.

No change by metal has been made on the layout of release 1.4, so every
group is free. Table 23 gives what the spares cost on that layout and on
the base of release 1.3, on which revision 2 was made (section 14.4).

.. table:: Table 23. Cost of the spare cells

   ======================  ====================================  ==============================================
   Figure                  Release 1.4                           Base of release 1.3
   ======================  ====================================  ==============================================
   groups and cells        84 groups, 1,344 cells, 1.6% of the   70 groups, 1,120 cells, 1.2% of the 92,273
                           85,928 placed cells                   cells
   cell area               164.3 um2, 1.3% of the standard-cell  136.9 um2, 1.0% of the standard-cell area
                           area
   utilization             0.5 points (67.3% to 67.8% at         0.5 points (67.1% to 67.6% at placement)
                           placement)
   clock sinks             168 flops, 160 on clk and 8 on hclk   140 flops, 132 on clk and 8 on hclk
   nearest complete group  at most 18.8 um from any cell, 7.1    at most 19.4 um from any cell, 7.9 um on
                           um on average                         average
   ======================  ====================================  ==============================================

The leakage and clock power of the spares are part of the power figure of
each sign-off run.

14.2  Revision field
--------------------

ID[31:16] holds 0x4D52 and ID[15:0] the revision, which names the function.
Revision 1 is the function without OPTIONS.GOP_MAX, and revision 2 adds it
(section 14.4). Each revision bit comes from a pair of tie cells, a TIEHIx1
and a TIELOx1, of which the read multiplexer takes one. Both cells of every
pair stay in the netlist and the layout, so that a new revision moves only
the metal between the pair and the read multiplexer. The layout of release
1.4 reads revision 0x0002 from its base layers and keeps the pairs for the
next change.

14.3  Changes by metal
----------------------

No change by metal is pending in release 1.4. The procedure below is kept
for the next one, and its scripts stand in ``eco/``.

A change starts from the base's final database, which the flow rebuilds
from ``rtl/`` and ``flow/`` as they stand. The change is given to the build
by two make variables. ``ECO_RTL_PATCH`` names the patch that the build
applies to a copy of ``rtl/`` for the new RTL, and ``ECO_CHANGE`` names the
gate-level description, a Python module ``eco/NAME.py``. Without both, or
with one of their files missing, every target of table 24 stops with a
message before it builds anything. The results are written under
``build/eco/NAME/``. Before the change is planned, the base's final DEF
must hash to the value recorded when the base was signed off
(``eco/base_def.sha256``).

The description names the clock port of each domain that its new registers
use, and writes the change as gates and registers of the spare kinds on the
base netlist. It may also give source values to hold in blocks of patterns,
for conditions such as a register address that random patterns rarely
reach. Every net that the change takes from the base is first found or
checked by simulating the base netlist over random patterns with those
blocks, and the change's own result is checked against the new function in
the same way. Each new gate and register takes the nearest free spare of
its kind, and of the right clock for a register, to the cells that it
connects, and the choice is refined over several passes. The layout stage
then reconnects those spares, the revision ties and the pins that take the
new logic, and only the nets whose pins changed lose their wires and are
routed again.

The procedure runs through the targets of table 24.

.. table:: Table 24. Targets of a change by metal

   ========================  ==================================================================
   Target                    Result
   ========================  ==================================================================
   ``make eco-base``         the hash check of the base's final DEF
   ``make eco-plan``         the spares chosen and the edits, with a report of every net taken
                             from the base and every check made
   ``make eco``              the changed layout and its GDS
   ``make eco-equivalence``  the project's own proof of the changed netlist against the new
                             RTL, with the spare flops renamed after their registers in a copy
   ``make eco-checks``       the clock, slew, SLVT share and bank loop checks on the changed
                             layout, the scan flush and reset X-check on its netlist, the
                             latency testbench on the new RTL, and the map of the spares left
   ``make eco-handoff``      the hand-off views of the changed layout
   ========================  ==================================================================

No cell is added, removed, moved or resized. A timing or design-rule
repair, where one is needed, also uses spares, and a path that misses is
mended by choosing other spares or by registering a term in a spare flop.
The change's sign-off needs these additions:

* the sign-off configuration reads the new RTL's netlist and the changed
  layout's DEF and GDS, and gains the frozen check against the base's final
  DEF, which must find the base layers, clock tree, ports, pins, pin order
  and outline unchanged,
* a crossing that starts at a new register is listed under the spare
  flop's name, which the layout keeps,
* ``make signoff`` applies the change after it has built the base, and its
  own checks are then the floorplan check and the spare reach on the base,
  ``make eco-checks`` and ``make eco-equivalence``.

Sign-off's equivalence then proves the changed netlist against the new RTL.

14.4  Revision 2
----------------

Revision 2 adds OPTIONS.GOP_MAX (section 3) and reads 0x0002 in ID[15:0].
GOP_MAX takes two bits in each of the three copies of the run
configuration, the live register on hclk, the shadow on hclk and the core's
copy on clk, and is read back with OPTIONS. The sequencer compares the
distance from the last anchor with nmax one cycle ahead and keeps the
result in a register. Both frame counters change only in the decision state
and at the geometry check, and the decision state always follows a
multiply state, so the registered compare is current whenever the decision
reads it. The compare then starts a full cycle, rather than following the
subtraction within the decision's cycle. The GOP_MAX bits of the shadow
cross to clk with the same enable as the rest of the shadow, so they belong
to its qualified crossing.

Revision 2 was first made as the change by metal of release 1.3 (commit
ab9fb10), on 37 combinational spares and 7 spare flops of that release's
base, and the scripts of section 14.3 last ran for it. The spares that it
used are given in the run record "Release 1.3", section 5. Release 1.4
carries revision 2 in the RTL, so its layout is built with GOP_MAX from
synthesis on and leaves every spare group free.

15  Four-lane derivative
========================

15.1  Levels and names
----------------------

The four-lane derivative has the function of the two-lane block with
``LANES`` = 4, for a chip that must rerun the window in fewer cycles. Its
ports, clocks, modes, port budgets and macros are those of sections 2, 10
and 12 at the 1.11 GHz grade, and it is closed at 900 ps only. At four lanes
the netlist holds about 118,000 synthesized cells, more than sign-off takes
in one level on the machine used, so the derivative is built in two levels.
The propagation lane is laid out once and placed four times, and the rest
of the block stays flat at the top. The two-lane block keeps its flat layout
of release 1.4 under both grades. The names are given in table 25.

.. table:: Table 25. Levels of the derivative

   ==========================  ==================================================================
   Item                        Name
   ==========================  ==================================================================
   lane level                  ``propagation_lane``, clock ``clk``, modes ``func`` and ``shift``
   derivative top              ``malaita_rc_l4``, module ``malaita_rc`` with ``LANES`` = 4
   lane instances              ``g_lane[0].u_lane`` to ``g_lane[3].u_lane``
   two-lane block              ``malaita_rc`` and ``malaita_rc_1250``, flat, ``LANES`` = 2
   ==========================  ==================================================================

The lane count comes from a configuration package in each design's file
list: ``rtl/config/lanes_2.sv`` for the two-lane block, which is the default,
and ``rtl/config/lanes_4.sv`` for the derivative. The lane is instantiated
with no parameter override. The lane declares four scan chain segments
(section 15.6), tied low until stitching. The two-lane block's RTL is
proved equal to release 1.4's across both changes, with release 1.11's mend
(section 9.4) applied to release 1.4's RTL.

The testbench runs at four lanes with its data checks unchanged, since it
reads ``LANES`` from its register and the accumulator results do not depend
on the order of saturating additions of non-negative values. Only the small
run's counters depend on the lane count. The small run reads ``LANES`` and
compares RUN_CYCLES and STALL_CYCLES with the counts of table 29 (section
15.9), which are each configuration's own: the two-lane block's, and the
four-lane RTL's as first built. Every small run also checks that RUN_CYCLES
brackets the cycles that the testbench measures at the ports, as the
workload run does, and that STALL_CYCLES does not exceed RUN_CYCLES.

15.2  Lane boundary
-------------------

Every lane output leaves from a register, except ``take_half``, which
passes ``pass_next_half`` through, and ``busy``, which ORs ``rec_valid``
with the stage valids. Each lane computes its own stall from its bundle
queue and ``ofs_afull``, so no stall crosses the boundary. The grant loop
is one path. ``take_valid``, ``take_bank``, ``upd_valid`` and ``upd_bank``
leave the lane's registers, meet the 20 request sources and the round robin
of each bank in the crossbar, and return as ``take_grant`` and
``upd_grant`` to enables inside the same lane.

The budgets of table 26 count from the mean clock arrival at the lane's
registers, which the top brings level with its own (section 15.5). Each
figure inside the lane is the period less the setup uncertainty (27 ps) and
the share outside, which is the lane's constraint. The shares of the grant
loop add up to one period.

.. table:: Table 26. Lane port budgets at 900 ps

   ==================================================  =========  ========  ======================================
   Ports                                               Direction  Inside    Path inside the lane
   ==================================================  =========  ========  ======================================
   take_valid, take_bank, upd_valid, upd_bank          out        115 ps    request register to pin
   take_grant, upd_grant                               in         225 ps    pin to the take and bundle enables
   rec_afull, take_word, take_slot, upd_word,          out        200 ps    register to pin
   upd_half, upd_value, ofs_*
   cfg_*, rec_data, ofs_afull                          in         250 ps    pin to register, through its enable
   ret_value                                           in         370 ps    slot mux and base adder
   ret_valid, ret_slot                                 in         310 ps    release logic to a clock gate
   pass_*                                              in         673 ps    target adders into the unpack stage
   pass_next_half to take_half                         through    173 ps    pin to pin
   rec_valid                                           in         623 ps    record FIFO clock gate and count
   busy                                                out        573 ps    stage valids ORed
   rec_valid to busy                                   through    323 ps    pin to pin
   rst_n                                               in         373 ps    the lane's reset tree
   scan_in, scan_out (func)                            both       423 ps    half a period outside
   scan_in, scan_out, test_enable (shift)              both       3,675 ps  the tester's 1,250 ps outside
   ==================================================  =========  ========  ======================================

The grant loop gets 115 ps inside the lane at the outputs, 533 ps at the
top for about 200 um of wire, the 20 request sources and the round robins,
and 225 ps inside the lane at the grant inputs, where one grant fans out to
173 enable multiplexers. The plan's split was about 60, 590 and 220 ps. At
the outputs a request register's scan flop (50 to 55 ps from clock to QN
at SS), the inverter that restores its polarity, the port buffer (21 ps)
and the derate between the register and the lane's clock pin take about
113 ps, so 60 ps cannot be met and the top gets 533 ps rather than 590 ps.
Splits of 100 and 215 ps and of 100 and 220 ps missed inside the lane by
about 12 ps. The project's flat check holds the loop to 115, 533 and 225
ps. Flat, a grant's share inside the capturing lane counts from the
launching lane's mean clock arrival, which the derates on the top's part
of the tree put about 20 ps later than the lane alone sees it, and the
enables behind the grants sit on free leaves ahead of the lane's mean, so
the flat share at the grant inputs reads up to 250 ps while the loop
keeps positive slack.

Every lane input and output has a minimum budget of 0 from the lane's mean
clock arrival. Flat timing at FF puts the earliest change of a lane input
49.5 ps or more after the lanes' early mean arrival, so budgets of 15 to
50 ps are derived from it, less 20 ps for the top tree's derates and 10 ps
of margin. A lane closed with them, but the top laid out around it did not
(run record "Release 1.6"), so they are not yet used.

15.3  Size and outline
----------------------

Each level is held to 62% starting utilization by the usual count
(section 11.1), the top counting each lane at its full outline. The first
synthesis of both levels at 900 ps gave the figures of table 27, against
the plan's 18,700 cells for a lane and 43,400 for the top. The trial
synthesis of the whole design at four lanes had given 18,927 cells for
each lane and 42,703 for the rest, so the planned sizes are corrected to
about 17,200 cells for a lane and 42,000 for the top, 110,800 over both
levels. A lane synthesized alone against its port budgets is 9% smaller
than inside the whole design.

.. table:: Table 27. Outline derivation of the derivative

   =========================================================  ====================  ====================
   Item                                                       Lane                  Top
   =========================================================  ====================  ====================
   synthesized cells                                          17,197                41,999
   synthesized standard cell area                             2,602 um2             6,124 um2
   hold buffer allowance                                      80 um2                600 um2
   macros, 19 SRAMs                                                                 9,163 um2
   lanes at their full outline, 4 x 67.824 x 68.040 um                              18,459 um2
   core rows x steps                                          244 x 152             686 x 692
   core                                                       65.664 x 65.880 um    298.944 x 185.220 um
   die                                                        67.824 x 68.040 um    303.264 x 189.540 um
   starting utilization                                       62.0%                 62.0%
   =========================================================  ====================  ====================

The lane's core lies 1.08 um inside its die and the top's 2.16 um. The
top is a 1.6:1 rectangle of 57,481 um2, 68% more than the two-lane block.
Its core is 31% larger than a flat core of the same cells at 62% would be
(42,411 um2), against the plan's 20%, which is the cost of counting each
lane at its full outline.

15.4  Floorplan
---------------

The derivative keeps the north-to-south data flow of section 11.2, drawn for
four lanes. The banks stand as facing pairs along the south edge and in
the lower corners, with their loops in the pair channels. The crossbar lies
at the centre between the bank stacks, about (151, 54) um. The farthest
bank's pins stood 146 um from the mean place of the crossbar's cells in
release 1.7, against about 140 um planned, and stand 156 um from it on this
floorplan, where 63 of the crossbar's registers sit in the north band
beside the sequencer; the banks have not moved. The four lanes
stand in a band above it, from y = 70.944 um, with their record pins facing
north and their update and take pins facing south to the crossbar. Lanes 0
and 2 are mirrored, so that their west pins face those of lanes 1 and 3
across channels of 13.4 and 13.8 um, which carry the configuration and pass
wires, the clock and the chain hops. Lanes 1 and 2 stand 0.504 um apart.
Lanes route their signals on M2 to M5, so that the top crosses them on M6
and M7, and their M5 straps meet the top's M6 straps. The three 64x256
macros stand at full height in the north band above the lanes. The places
are given in table 31.

.. table:: Table 31. Places of the derivative's macros and lanes

   ======================  ====================  ======  ==========================================
   Item                    Origin                Orient  Pins toward
   ======================  ====================  ======  ==========================================
   SB                      (2.160, 140.544) um   MY      east, the main region
   RB0                     (204.604, 140.544)    MY      east, the record channel
   RB1                     (267.854, 140.544)    R0      west, the record channel
   lane 0                  (2.184, 70.944)       MY      north to SB and the main region
   lane 1                  (83.376, 70.944)      R0      north to the main region
   lane 2                  (151.704, 70.944)     MY      north to the main region
   lane 3                  (233.280, 70.944)     R0      north to the record channel and RB1
   banks 0 to 15           as in the settings    MY, R0  each pair's channel
   ======================  ====================  ======  ==========================================

The height leaves the band no room. Of the core's 185.22 um the bank rows
take 33.6 um, the lanes 68.04 um and the 64x256 macros 46.8 um, which
leaves 36.78 um for the crossbar's region and the 1.56 um strip between the
lanes and the macros. The crossbar stays under the lanes' south pins, and
moving the upper corner bank pairs would free only about 8 um at the ends,
so the macros stay in the band and the floorplan is drawn in its width.
Release 1.7 set SB, RB0 and RB1 apart along the band, which cut it into
four pockets joined only over macros that carry no rows. Its sequencer
spread over all four, and a netlist change of about a hundred cells sent
73 of its nets across RB0 on detours of five times their half-perimeter,
where the design repair on global routes ran away.

SB now stands at the west end of the band with its pins east, and RB0 and
RB1 stand together at the east end, RB1 flush with the core's edge, their
pins facing a record channel of 30 um between them. Between SB and RB0 lies
one region of rows, 165.2 um wide and 46.4 um high. It holds the sequencer,
which reads SB, the register port, the offset unit's queues, the record
logic's per-lane counters and the AXI reader's requests. The record
channel, 26 um of rows, holds the reader's beat-data registers, which
write both record buffers, and about half of the record logic's 256
output registers, which their read ports load. The AXI pins lie over RB0, the
channel and RB1, centred on them, so that the read data comes down beside
the record buffers. The six registers that drive ``pass_*`` are placed
midway between the lanes' pins, in the main region above lanes 1 and 2,
because the lanes leave them 200 ps. On the layout of run 110 the main
region holds 657 of the sequencer's 674 registers, whose other 17 capture
the crossbar's debug port beside it, 607 of the register port's 621 and
1,094 of the offset unit's 1,222, and the channel 242 of the reader's 424
and 133 of the record logic's 541.

The record wires enter each lane's north edge on M5, 99 to a lane. Lane 0's
record pins lie at x = 22.0 to 50.2 um, under SB and the main region's west
end, lane 1's at 103.2 to 131.4 um and lane 2's at 171.5 to 199.7 um under
the main region, and lane 3's at 253.1 to 281.3 um under the channel and
RB1. Over a region's edge a net crosses on the layers that run across it,
and beside a macro only on those that the macro leaves free, M6 and M7.
Table 32 gives the nets that leave each region against the tracks across
its edge, less the global route's adjustments, on the layout of run 110
(``make l4-region-budget``).
A net that ends at the pins of a macro facing the region counts at its
edge.

.. table:: Table 32. Nets across the region edges and their tracks

   ==================  ========  ============  ===========  ======  ========================
   Region, edge        Length    Nets at edge  Nets beyond  Tracks  Layers beyond the edge
   ==================  ========  ============  ===========  ======  ========================
   main, west (SB)     46.4 um   343           152          666     M6 over SB
   main, east (RB0)    46.4 um   10            766          666     M6 over RB0
   main, south         165.2 um  271           379          2,532   M7 over the lanes, M3
                                                                    and M5 in their channel
   channel, west       46.4 um   357           766          666     M6 over RB0
   channel, east       46.4 um   542           265          666     M6 over RB1
   channel, south      26.0 um   45            13           325     M7 over lane 3
   crossbar, west      31.2 um   12            422          438     M6 over bank 1
   crossbar, east      31.2 um   17            391          438     M6 over bank 14
   crossbar, north     195.3 um  763           348          3,416   M7 over the lanes
   crossbar, south     195.3 um  682           560          8,261   M3, M5 and M7
   ==================  ========  ============  ===========  ======  ========================

The 766 nets between the main region and the record channel outnumber the
652 M6 tracks over RB0, so some of them pass over the lanes below it, where
M6 gives about 950 more tracks. The crossbar region's side edges are nearly
as full, since the corner bank stacks leave only M6 across them, and the
wires to the corner banks also run through the pair channels below. Every
other edge has at least twice as many tracks as nets beyond it.

The floorplan check takes the outline, the macro and lane places, the
pins, the spare grid and the chain plan from each level's settings file. At
the top it also holds the floorplan's two aims absolutely. At least 95% of
the sequencer's registers must lie in one connected region of rows, and no
signal net over a slew, capacitance or fanout limit on the first global
route may cross a macro, where no repair buffer can stand. Clock nets are
left to the tree's own repair. Release 1.7's floorplan fails both with the
netlist that synthesis gives on the corrected views: its sequencer's
registers stood in five regions, 314 of 674 in the largest, and all 89
nets over a limit crossed a macro (``make l4-floorplan-fail``).

The lane's pins are listed in table 28.

.. table:: Table 28. Lane pins

   ======  =====  =========  =====================================================================
   Edge    Layer  Pitch      Pins, in order
   ======  =====  =========  =====================================================================
   north   M5     0.288 um   rec_valid, rec_data[0..96], rec_afull
   south   M5     0.192 um   take outputs, take_grant, ret_*, upd outputs, upd_grant, ofs outputs,
                             ofs_afull, busy
   west    M4     0.288 um   cfg_*, pass_*, scan_in, scan_out, test_enable, rst_n, clk
   ======  =====  =========  =====================================================================

15.5  Clock
-----------

The top's tree drives each lane's clock pin early by that lane's own
insertion delay, so that the lane's registers see the clock with the top's.
The lane's insertion from its clock pin to its registers is 122 ps at SS
(mean). Insertion over every register and macro clock pin of both levels
must stay at most 380 ps at SS, aimed at 340 ps, and skew within 60 ps,
aimed at 54 ps. Clock-path slew is held to 75 ps, aimed at 67 ps, at SS and
FF in both modes. All three are measured flat over both levels by the
project's own checks (section 15.9).

The tree is balanced on placement estimates, which read the routed arrival
at an upper net up to 10 ps late and at a weak leaf behind a clock gate
several ps early. Each routed repair round therefore balances the top's
clock pins again on the extracted wires, into 310 to 362 ps at SS. A flop
that comes earlier takes a delay cell ahead of its clock pin where its
launches keep 30 ps of setup, and the leaf buffer or clock gate of a later
branch is raised a size. A clock buffer is raised for slew only where its
routed net passes 64 ps.

15.6  Scan
----------

The 16 chains run through both levels. Each lane holds four segments,
``scan_in[k]`` to ``scan_out[k]``, stitched by location inside the lane
after its global placement and balanced to within one flop. At the top,
chain i runs from ``scan_in[i]`` through top flops to segment i mod 4 of
lane i div 4, then on through top flops to ``scan_out[i]``, so each chain
holds one lane segment and a sixteenth of the top's flops. ``test_enable``
is the lane's scan enable, driven by ``scan_en``. Both levels name their
scan ports as inserted.

15.7  Power grid and IR drop
----------------------------

The 3% of static IR drop per rail is shared between the levels, because
their drops add: at most 2.0% at the top, up to the lanes' power pins, and
1.0% inside the lane. The lane's grid has rails on M1 and M2 and straps on
M5, which are its power pins. The top's grid is that of section 11.5, and
its M6 straps meet the lanes' M5 straps through a macro grid.

15.8  Spares, throughput and power
----------------------------------

Each level holds spare groups of table 22 with a complete group within 20
um of every cell and a spare map. The lane's 9 groups are 0.93% of its
cells. The top's groups cover the area that its own cells may take, with
the lanes and macros left out, and one stands at each control unit: 67
groups of 1,072 cells, 1.58% of the top's cells, since 1% would leave parts
of that area beyond 20 um.

The model's bank-level estimate at four lanes is 71,275 rerun cycles on
the reference workload (table 8), and the workload run measured 72,218,
against 320,000 / 4 = 80,000. The derivative must stay within the two-lane
block's energy per reference window, 135 mW x 99,859 cycles x 0.9 ns =
12.1 uJ at TT, which at 72,218 cycles allows 186 mW. Power is read from the
top's sign-off, and the cycles from the workload run.

15.9  Verification
------------------

Each level has its own sign-off configuration. The lane is tested where it
stands by the top's testbench, and its sign-off holds its port budgets. The
top's sign-off times each lane by its Liberty views. The project's own
checks of the derivative read both levels flat: timing with each level's
extracted parasitics, insertion, skew and clock-path slew, the SLVT share,
hold-delay cells by cause, the scan flush through all 16 chains, and the
spare reach of each level. The top's timing by the lane's Liberty views must
agree with flat timing at every lane port at SS and FF, never optimistic
and at most 25 ps pessimistic, and the lane insertion that the top's
settings plan must be that of the lane's views within 1 ps.

The lane's views are written from its final layout, one corner a session,
by the layout tool's model writer. In the same session every constraint,
clock-to-output and feedthrough arc is measured by a path search at its
table's first index, with slews of 0 and the output's first load. Every
hold arc and all but four setup arcs agree within 0.01 ps. The setup tables
of ``pass_type``, whose paths run about 585 ps through the target adders,
fall 2.9 to 4.7 ps short of the search at SS and up to 0.9 ps at FF, and
the late clock-to-output tables of some ``upd_value`` bits up to 1.1 ps.
Each table that falls short is raised whole by its shortfall. The corrected
views then agree with flat timing within 0.5 ps of optimism at SS and 0.2
ps at FF, the error of a table read between its indices at the slew and
load that the top gives, which one table an arc cannot hold. That largest
figure, rounded up, is the guard band of 1 ps on every constraint,
clock-to-output and feedthrough arc at each corner: constraints and late
delays rise by it, early delays fall by it. The top's synthesis, every
stage of its layout, its sign-off and the flat checks read the corrected
views, and the writer's own tables serve only as the correction's input.
For the comparison, flat timing counts the top's port
budgets from the register that the top's own timing takes as the mean
clock arrival, since flat the lanes' registers move the mean and picked a
lane register 3.2 ps later at FF.

The aims of the derivative's own checks are given in table 30. A miss of
one, or of a limit that only an own check measures, stays listed as open
in the sign-off folder's pending list with its figure and cause.

.. table:: Table 30. Aims of the project's own checks of the derivative

   ==========================================================  ============================================
   Figure                                                      Aim
   ==========================================================  ============================================
   insertion and skew over both levels at SS                   340 ps and 54 ps (limits 380 and 60 ps)
   hold-delay cells over both levels, every lane copy          2,200 or fewer
   spare cells of each level's cells                           about 1%, judged at 1.2% or less
   farthest bank from the crossbar's centre, to its pin edge   about 140 um, judged at 140 um
   overflowed gcells after global routing's repair             none, at each level and in the two-lane block
   ==========================================================  ============================================

The small run's counters at each lane count are given in table 29.

.. table:: Table 29. Counters of the small run

   ==========================  =============  ===============  =============  ===============
   Run                         Two lanes,     Two lanes,       Four lanes,    Four lanes,
                               RUN_CYCLES     STALL_CYCLES     RUN_CYCLES     STALL_CYCLES
   ==========================  =============  ===============  =============  ===============
   with references             1,144          30               1,093          5
   without references          1,062          3                1,002          0
   ==========================  =============  ===============  =============  ===============

