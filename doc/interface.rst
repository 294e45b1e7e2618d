.. ============================================================================
.. interface.rst : ports, streams and registers of Malaita-RC
.. ============================================================================

====================
Malaita-RC interface
====================

1  Ports
========

The ports of ``malaita_rc`` are listed in table 1. The reset column gives the
value that an output holds while the logic behind it is in reset. The hclk
outputs take it at the first hclk edge at which hresetn is low. Data outputs
that are not reset carry meaning only with their valid.

.. table:: Table 1. Ports

   ==============  ===  =====  ======  =========  ==============================================
   Port            Dir  Width  Clock   Reset      Description
   ==============  ===  =====  ======  =========  ==============================================
   clk             in   1                         core clock, 900 ps (1.11 GHz) or 800 ps
                                                  (1.25 GHz)
   rst_n           in   1                         core reset, active low, asserted
                                                  asynchronously, released on a clk edge
   hclk            in   1                         fabric clock, 2.5 ns, asynchronous to clk
   hresetn         in   1      hclk               fabric reset, active low, synchronous
   m_axi_arid      out  4      clk     0          always 0
   m_axi_araddr    out  32     clk     not reset  byte address, 32-byte aligned
   m_axi_arlen     out  8      clk     not reset  beats minus 1, at most 15
   m_axi_arsize    out  3      clk     3'b101     always 32-byte beats
   m_axi_arburst   out  2      clk     2'b01      always INCR
   m_axi_arcache   out  4      clk     4'b0011    always 4'b0011
   m_axi_arprot    out  3      clk     3'b000     always 3'b000
   m_axi_arvalid   out  1      clk     0          address valid
   m_axi_arready   in   1      clk                address ready
   m_axi_rid       in   4      clk                checked against 0
   m_axi_rdata     in   256    clk                read data, four records or one summary
   m_axi_rresp     in   2      clk                checked against OKAY
   m_axi_rlast     in   1      clk                checked against the burst length
   m_axi_rvalid    in   1      clk                read valid
   m_axi_rready    out  1      clk     0          1 whenever the core is out of reset
   fp_ofs_data     out  64     clk     not reset  offset word
   fp_ofs_valid    out  1      clk     0          offset word valid
   fp_ofs_ready    in   1      clk                offset word ready
   fp_lch_data     out  64     clk     not reset  launch descriptor
   fp_lch_valid    out  1      clk     0          descriptor valid
   fp_lch_ready    in   1      clk                descriptor ready
   ahb_hsel        in   1      hclk               slave select
   ahb_haddr       in   12     hclk               address in a 4 KB region
   ahb_htrans      in   2      hclk               transfer type
   ahb_hwrite      in   1      hclk               write
   ahb_hsize       in   3      hclk               only 3'b010 (word) is defined
   ahb_hwdata      in   32     hclk               write data
   ahb_hready      in   1      hclk               previous transfer complete
   ahb_hrdata      out  32     hclk    0          read data
   ahb_hreadyout   out  1      hclk    1          transfer done
   ahb_hresp       out  1      hclk    0          ERROR response
   irq             out  1      hclk    0          interrupt, active high level
   test_mode       in   1                         1 in scan modes, holds the reset synchronizer
                                                  released
   scan_en         in   1                         scan shift enable, opens every clock gate
   scan_in         in   16                        chain inputs
   scan_out        out  16                        chain outputs, 0 until the chains are stitched
   ==============  ===  =====  ======  =========  ==============================================

Inputs are registered at the block boundary and outputs are driven from
flops, with the exceptions below.

* ``m_axi_arready`` goes straight to the AXI reader's address flops. A
  registered ARREADY would reach the reader a cycle late, and the reader
  would issue every address twice.
* The AHB inputs pass through the address-phase decode before their first
  flop.
* ``fp_ofs_ready`` and ``fp_lch_ready`` steer the multiplexers in front of
  the flops of their output skid buffers and reach nothing else.
* ARVALID, RREADY and both stream valids are gated with the core reset, so
  they fall as soon as rst_n falls.
* ``test_mode`` and ``scan_en`` are static in functional operation and go
  straight to the reset synchronizer's output and the clock gates.

``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are never read. ``scan_in`` is not
read until the chains are stitched.

2  AXI read master
==================

The block only reads. It sends INCR bursts of 32-byte beats with ARID 0,
ARCACHE 4'b0011 and ARPROT 0. ARADDR is 32-byte aligned, ARLEN is at most 15,
and no burst crosses a 4 KB boundary, because the base and stride registers
are 512-byte aligned (Malaita-RC specification, section 2.3). ARVALID stays
1 with stable address fields until ARREADY. Read data must return in order,
as a single ID requires.

A run first reads the N frame summaries from SUMMARY_BASE in bursts of up to
16 beats. It then reads, pass by pass, the records of the pass's frame, which
are ceil(B/4) beats from RECORD_BASE + f x FRAME_STRIDE. Frame 0's records
are read only when frame 0 is launched uncoded. Records are read in chunks of
up to 64 beats, one chunk per record buffer, and the bursts of a chunk are
issued only after a buffer is free for it. Every beat therefore has room, and
RREADY is 1 whenever the core is out of reset. At most two chunks (eight
bursts) are outstanding, and the reader may work up to one frame ahead of the
lanes. The summaries and the records of each frame are read in ascending
address order, modulo 2^32. A run with an invalid configuration reads
nothing.

A beat with RRESP other than OKAY, with RID other than 0, or with RLAST not
set on exactly the last beat of its burst sets the run's error flag. The
reader counts the beats of each burst from ARLEN, so the run goes on with the
data as received, and at its end DONE and ERROR are set together.

ARVALID and RREADY are 0 while rst_n is low and fall as soon as it falls. The
NoC port is reset by the same rst_n, so no beat of a burst that was in flight
reaches a later run.

3  Output streams
=================

3.1  Handshake
--------------

Both streams transfer a word at a rising clk edge at which valid and ready
are both 1. Once valid is 1, the word stays stable and valid stays 1 until
the transfer, except that a core reset drops valid at once. Valid never
depends on ready in the same cycle. Ready reaches only the output skid
buffer (section 1), and the sink may hold it low for any number of cycles.
Both valids are 0 while rst_n is low, and the final-pass encoder is reset by
the same rst_n.

3.2  Offset word
----------------

The offset stream carries one word for each block of the launched frame. Its
fields are listed in table 2. For example, 0x0000_0000_0300_0A78 is an offset
of -8 for position 10 of frame 3.

.. table:: Table 2. Offset word on fp_ofs_data

   =======  ===========  ===================================================
   Bits     Field        Format
   =======  ===========  ===================================================
   6:0      offset       two's complement, quarter-QP steps, 0 to -48
   7        zero
   18:8     position     p = y x W + x
   23:19    zero
   29:24    frame        frame index in the window
   63:30    zero
   =======  ===========  ===================================================

3.3  Launch descriptor
----------------------

The descriptor stream carries one word for each launched frame. Its fields
are listed in table 3. For example, 0x0000_0000_006F_F044 launches frame 4 as
a P frame with 2,040 offset words in a mini-GOP of four frames, in the first
run after a core reset, and 0x0000_0000_0060_0181 launches B frame 1 of the
same mini-GOP with a zero map.

.. table:: Table 3. Descriptor on fp_lch_data

   =======  ===============  ===============================================================
   Bits     Field            Format
   =======  ===============  ===============================================================
   5:0      frame            frame index in the window
   7:6      type             I 0, P 1, B 2
   8        ZERO_MAP         1 for a B frame, whose offsets are all zero and not sent
   20:9     count            offset words that follow for this frame, B for an anchor and
                             0 for a B frame
   23:21    length           frames in the launched mini-GOP minus 1, which is A(1) - 1,
                             or 0 when frame 0 is launched uncoded
   31:24    sequence         STARTs taken by the core since its reset, modulo 256, the
                             first run being 0, STARTs with an invalid configuration
                             included
   63:32    zero
   =======  ===============  ===============================================================

3.4  Ordering
-------------

Descriptors leave in coding order, the anchor first and then its B frames in
ascending order. The offset words of a frame leave in any order, and each
position from 0 to B - 1 appears exactly once. A frame's descriptor is
accepted before its first offset word is presented. The B frames'
descriptors are presented only after the anchor's last offset word has been
accepted. The encoder must accept descriptors without waiting for offset
words, or the run stops.

4  Registers
============

The registers are 32 bits wide at word addresses in a 4 KB region, as listed
in table 4. Reset values apply after hresetn. Bits outside the listed fields
read 0 and ignore writes, read-only registers ignore writes, and addresses
from 0x04C to 0xFFC read 0 and ignore writes.

.. table:: Table 4. Register map

   =====  ============  ======  ============  ==========================================================
   Addr   Name          Access  Reset         Fields
   =====  ============  ======  ============  ==========================================================
   0x000  CTRL          W       0x0000_0000   [0] START, write 1 to start a run. Reads 0.
   0x004  STATUS        R       see text      [0] BUSY, a run is in progress in the core.
                                              [1] PENDING, START taken and not yet delivered.
                                              [2] CORE_RESET, the core is in reset or not yet ready.
                                              [3] DBG_VALID, DBG_DATA holds the last readback.
                                              [4] ABORTED, the last run was ended by a core reset.
   0x008  IRQ_STATUS    R/W1C   0x0000_0000   [0] DONE, [1] ERROR, [2] ABORTED
   0x00C  IRQ_ENABLE    R/W     0x0000_0000   [2:0] enables of the IRQ_STATUS bits
   0x010  SUMMARY_BASE  R/W     0x0000_0000   [31:9] byte address of frame 0's summary
   0x014  RECORD_BASE   R/W     0x0000_0000   [31:9] byte address of frame 0's records
   0x018  FRAME_STRIDE  R/W     0x0000_0000   [31:9] bytes from one frame's records to the next
   0x01C  GEOMETRY      R/W     0x0022_003C   [10:0] W, [26:16] H, in blocks
   0x020  FRAMES        R/W     0x0000_0040   [6:0] N, frames in the window, 2 to 64
   0x024  FACTORS       R/W     0x0000_2010   [7:0] F, [15:8] S, both Q4.4
   0x028  THRESHOLDS    R/W     0x0000_303A   [7:0] CUT_THR, [15:8] B_THR, both in 1/64
   0x02C  BANKMAP       R/W     0x0000_0003   [3:0] K, [7:4] M
   0x030  OPTIONS       R/W     0x0000_0000   [0] UNCODED_ANCHOR, [2:1] GOP_MAX
   0x034  RUN_CYCLES    R       0x0000_0000   core cycles of the last completed run
   0x038  STALL_CYCLES  R       0x0000_0000   cycles of that run in which record dispatch waited on a lane
   0x03C  DBG_ADDR      R/W     0x0000_0000   [10:0] position, [16] half. A write starts a readback.
   0x040  DBG_DATA      R       0x0000_0000   value of the last readback
   0x044  ID            R       0x4D52_0002   [31:16] 0x4D52, [15:0] revision
   0x048  LANES         R       0x0000_0002   the LANES parameter, L
   =====  ============  ======  ============  ==========================================================

STATUS shows the live state. With the core idle and ready, BUSY, PENDING and
CORE_RESET read 0.
After hresetn, PENDING, DBG_VALID and ABORTED are 0, CORE_RESET follows the
core, and BUSY is 1 only while a run started before the reset is still in
the core. After an hresetn in mid-run, the first STATUS read therefore
returns 0x1, and the run completes without DONE. After rst_n is released,
the core reports ready about three clk cycles after its reset synchronizer
has released, and CORE_RESET falls at most 6 clk cycles and 3 hclk cycles
after the release.

RUN_CYCLES counts core cycles from the cycle in which the core takes the
START to the end of the run. RUN_CYCLES, STALL_CYCLES and the run's error
flag are copied into the fabric before DONE is set and stay until the next
run completes. RUN_CYCLES, STALL_CYCLES and DBG_DATA read 0 after power-on
and after hresetn, and keep their values through a core reset alone.

OPTIONS.GOP_MAX limits every mini-GOP to that many frames, and 0 keeps the
limit of four (Malaita-RC specification, section 3). Like every field of the
run configuration it is taken at START. ID[15:0] is the revision, which
names the function. Revision 1 (0x0001) has no GOP_MAX, and its OPTIONS
bits 2:1 read 0. Revision 2 (0x0002) has GOP_MAX. It came first as the
change by metal of release 1.3 and is in the base layers from release 1.4.

Word accesses take no wait states. An access with HSIZE other than 3'b010
gets the two-cycle ERROR response and changes nothing. A read returns the
value after every earlier write, so a read right after a write to the same
register returns the written value.

5  Interrupt
============

``irq`` is an active-high level from a flop. It is the OR of
IRQ_STATUS & IRQ_ENABLE and follows both registers at the same hclk edge.
The IRQ_STATUS bits are set by the events below and cleared by writing 1.

* DONE is set when a run completes, after every word of the run has been
  accepted by the streams.
* ERROR is set together with DONE when the run saw an AXI error or had an
  invalid configuration.
* ABORTED is set when a core reset ends a run in flight.

An aborted run sets ABORTED alone, so IRQ_STATUS reads exactly 0x4 when it
was cleared before the run. RUN_CYCLES keeps the value of the last completed
run. STATUS.ABORTED is 1 from the abort until the next run completes, when
it returns to 0.

6  Run control
==============

6.1  Starting a run
-------------------

Software writes the configuration registers and then writes 1 to CTRL.START.
A START is taken only when STATUS.BUSY and STATUS.PENDING are both 0, and is
otherwise ignored. After hresetn, a START is also ignored until the
acknowledge of a run started before the reset has fallen, which BUSY shows.
A taken START copies the configuration registers into a shadow set at the
same edge, and the run uses the shadow, so writes after START apply to the
next run. A taken START shows PENDING for at least one hclk cycle, and for
as long as STATUS.CORE_RESET is 1. A START is delivered when BUSY rises, one
hclk cycle after the START when the core is ready, and a core reset from
then on ends it as a run in flight. Once delivered, BUSY is 1 until the run
ends or is aborted.

A run ends when its last word has been accepted and the pipeline has
drained. The fabric then copies the run results and sets DONE, and ERROR if
it applies, in the same cycle in which BUSY falls.

A configuration is invalid when W < 2, H < 1, W x H > 2,048 or N is outside
2 to 64. A run with an invalid configuration ends without AXI traffic or
stream words, and DONE and ERROR are set. RUN_CYCLES is 2 when W < 2, H < 1
or N is outside 2 to 64, and floor(2,048 / W) + 3, at most 1,027, when only
W x H is too large. The run leaves the banks unchanged, and readbacks after
it map with its K and M (section 6.2). It still counts in the sequence
number of the descriptors (section 3.3).

6.2  Debug readback
-------------------

A write to DBG_ADDR starts a readback of one accumulator and clears
DBG_VALID. The write is ignored while BUSY or PENDING is 1 or while an
earlier readback is still in flight. The core reads the bank word of that
position and half, DBG_DATA takes the value, and DBG_VALID is set. Software
polls STATUS.DBG_VALID. A request that reaches the core during a run is held
and served once the core is idle. DBG_ADDR reads back the address of the
last readback taken.

After a run, the accumulators hold the values of the Malaita-RC
specification, section 4, and positions from B to 2,047 read 0. The core
maps a position to its bank with the K and M of the run it last started. A
core reset sets the core's configuration to 0, so a readback after a core
reset and before the next run uses K = M = 0 and can return another
position's accumulator.

7  Concurrent requests and their outcomes
=========================================

Table 5 gives the outcome wherever requests meet on one register, handshake
or resource, and says where the order is free.

.. table:: Table 5. Concurrent requests

   ==========================================  ===============================================================
   Requests                                    Outcome
   ==========================================  ===============================================================
   START written while BUSY or PENDING         Ignored, with an OKAY response. The run in progress and its
                                               shadow are unchanged.
   START written while the core is in reset    Taken and held PENDING, then delivered when the core is ready.
   or not yet ready                            The run uses the configuration of the START write.
   START and hresetn in the same or adjacent   The configuration is never torn. Either the core takes the
   hclk cycles                                 whole shadow of that START and runs it to its end, with no DONE
                                               reported because the fabric was reset, or no run starts. A
                                               START in the first cycle after hresetn ends is taken as usual
                                               when no run outlived the reset.
   configuration writes after START            Applied to the live registers, read back at once, and used by
                                               the next run.
   DBG_ADDR written while BUSY or PENDING, or  Ignored. DBG_VALID and DBG_DATA keep their values.
   while a readback is outstanding
   START written while a readback is           Both are served in either order. The readback returns the
   outstanding                                 word before the run or after it.
   two AHB accesses back to back to one        Performed in order. A read after a write returns the written
   register                                    value.
   an event and a write-1-to-clear on the      The event wins and the bit stays set.
   same IRQ_STATUS bit in one cycle
   take and add on one accumulator word        Within a pass they reach different halves, and the order is
                                               free. No pass takes and adds on one half.
   two lanes on one bank in one cycle          Served one at a time in round-robin order. Every result is the
                                               same in any order.
   stream back-pressure at any time            No word is lost or repeated. The run waits, and RUN_CYCLES
                                               counts the wait.
   ARREADY or RVALID low at any time           The reader waits, and RREADY stays 1.
   core reset alone, mid-run                   The run is abandoned. ARVALID, RREADY and both stream valids
                                               fall at once. ABORTED is set in STATUS and IRQ_STATUS, DONE is
                                               not, and RUN_CYCLES keeps its value. The sequence number
                                               restarts at 0.
   core reset alone, during a readback         The readback completes once the core is ready. A core reset
                                               does not clear the banks, and the readback uses K = M = 0
                                               (section 6.2).
   fabric reset alone, mid-run                 The core completes the run and sends every word. Its DONE is
                                               not reported and RUN_CYCLES is not updated. BUSY reads 1 and
                                               START is ignored until the run's acknowledge has fallen. A
                                               pending START is dropped.
   fabric reset alone, during a readback       The readback is abandoned, and DBG_VALID and DBG_DATA read 0.
   AHB transfer presented during hresetn       Not taken. HREADYOUT is 1 from the first hclk edge of the
                                               reset (section 1).
   both resets together                        Both domains return to idle with their reset values. No DONE or
                                               ABORTED is reported. CORE_RESET reads 1 until the core is ready,
                                               and a START written meanwhile is held PENDING. The order in
                                               which the two resets end is free.
   ==========================================  ===============================================================

The minimum reset lengths and the reasons for them are given in the
Malaita-RC specification, section 10.5.
