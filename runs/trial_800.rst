.. ============================================================================
.. trial_800.rst : release 1.1 RTL placed and routed at 800 ps
.. ============================================================================

==============================================
Run record: trial at 800 ps
==============================================

1  Run
======

The RTL of release 1.1 (commit 8c40ac2, unchanged since 0181f40) was
synthesized, placed and given its clock tree with the constraints of the
1.25 GHz grade (``CORE_PERIOD=800``, section 13 of the Malaita-RC
specification), with the layout settings of release 1.1 and 8 layout threads.
The tree stage ran its own setup and hold repair as in every run. The tree
stage's database was then routed globally with the route stage's settings
but without its repair, and detailed routing was not started. The tables
come from ``scripts/path_classes.tcl``, which sorts every functional setup
endpoint at SS within 100 ps of failing by the units of its start and end
point. Runs 21 to 23 of the run table.

Synthesis at 800 ps gave 73,677 cells (71,698 after the change below),
against 70,423 at 900 ps, and estimated the clock missed by 55 ps at lane
1's product stage, before any layout repair.

2  Placement
============

Placed timing at SS, with the derates and the setup uncertainty in, missed
by 90.8 ps, 11% of the period, at 12 endpoints (table 1).

.. table:: Table 1. Setup at SS after placement, release 1.1 RTL at 800 ps

   ================  =======  ========  ==================================================================
   Class             Failing  Worst ps  Worst path
   ================  =======  ========  ==================================================================
   bank loop         0        +35.3     bank 14 from_oldest to write_data[23]
   lane datapath     8        -14.7     lane 0 amount_weight_x[3] to weight_scaled[37]
   crossbar          0        +83.9     lane 0 take_bank[0] to bank_port[7].value_q[14]
   stall broadcast   0        +25.3     crossbar line_bank[17] to lane 0 base_value[30]
   sequencer         0        +3.2      cut_product[4] to anchor_parity
   AXI inputs        0        +64.0     m_axi_arready to u_reader.command_addr[29]
   AXI outputs       0        --
   stream inputs     0        --
   stream outputs    0        --
   reset fanout      0        --
   scan ports        0        --
   other             4        -90.8     u_regs.core_config[35] to lane 1 ratio[110] (intra x F)
   ================  =======  ========  ==================================================================

A dash means that no endpoint of the class came within 100 ps of failing.
The four worst endpoints are the ratio stage's ``intra x F`` product in
lane 1, whose factor comes from the register block's copy of the run
configuration across the core. The wire and the multiplier share one cycle.

3  Global route
===============

After the tree stage's repair and global routing, no functional endpoint
failed at SS (table 2). The global router left 41 congested gcells.

.. table:: Table 2. Setup at SS on global routes, release 1.1 RTL at 800 ps

   ================  =======  ========  ==================================================================
   Class             Failing  Worst ps  Worst path
   ================  =======  ========  ==================================================================
   bank loop         0        +49.9     bank 1 write_data[0] to write_data[31]
   lane datapath     0        +40.6     lane 0 unpack[77] to ratio[126]
   crossbar          0        +51.3     dbg_pending_bank[3] to dbg_pending
   stall broadcast   0        +30.1     crossbar line_bank[38] to lane 1 base_value[26]
   sequencer         0        +56.1     cut_product[6] to cut_product[39]
   AXI inputs        0        +58.5     m_axi_arready to u_reader.command_left[9]
   AXI outputs       0        +97.0     u_reader.ar_addr[5] to m_axi_araddr[5]
   stream inputs     0        --
   stream outputs    0        +81.6     u_reset_sync.stage2 to fp_ofs_valid
   reset fanout      0        --
   scan ports        0        --
   other             0        +41.8     u_offsets path 0 normal_index_intra[3] to difference_value[12]
   ================  =======  ========  ==================================================================

4  Changes
==========

One RTL change follows from the tables. Each lane now keeps a copy of the
width, height, factor F and bank mapping of the run configuration, one
cycle behind the register block's (line "other" of table 1). The
configuration changes only with a taken START, and a lane sees its first
record many cycles later, after the run's first burst is read. The testbench
passes bit-exact at 900 ps and at 800 ps with 99,859 rerun cycles, as
before. Placed timing then missed by 18.2 ps at 9 endpoints of the offset
unit, 2.3% of the period, so detailed routing could start (table 3).

.. table:: Table 3. Setup at SS after placement, with the lane's copy of the configuration

   ================  =======  ========  ==================================================================
   Class             Failing  Worst ps  Worst path
   ================  =======  ========  ==================================================================
   bank loop         0        +54.4     bank 4 from_oldest to write_data[27]
   lane datapath     0        +4.3      lane 0 base_quotient[2] to product_low[32]
   crossbar          0        +63.8     lane 1 take_bank[2] to bank_port[0].value_q[18]
   stall broadcast   0        +17.9     bank 15 ret_value[11] to lane 1 base_value[26]
   sequencer         0        +24.5     address_stride[9] to address_sum[31]
   AXI inputs        0        +52.8     m_axi_arready to u_reader.command_addr[29]
   AXI outputs       0        --
   stream inputs     0        --
   stream outputs    0        --
   reset fanout      0        --
   scan ports        0        --
   other             9        -18.2     offset path 1 difference_valid to result_mem[5][11]
   ================  =======  ========  ==================================================================

A later change gated the four valid outputs with ``rst_n`` as well (run
record "Release 1.2", section 2). Synthesized again, that netlist placed
22.0 ps short, 2.8% of the period, with the crossbar strip spread as the
same record's section 3 describes.

The tables do not support the other changes that the paths of release 1.1
at 900 ps suggested, so these were not made:

* The bank loop's adder. Synthesis at 800 ps builds the 33-bit sum for
  speed, and the loop kept +35.3 ps after placement and +49.9 ps on global
  routes, with no multicycle or false path.
* Retiming the lane stages. The lane's worst path was 14.7 ps short after
  placement, inside the 5% that the tree stage's repair closes, and
  +40.6 ps on global routes.
* Output ports straight from flops. ``fp_ofs_valid`` and the AXI outputs are
  the only gated outputs, and kept +81.6 ps and +97.0 ps on global routes.
  Their gate with the synchronized reset makes them fall as soon as
  ``rst_n`` falls (specification, section 10.4), which a flop alone would
  not.
* A register on ``m_axi_arready`` ahead of any decode. Its paths kept
  +52.8 ps after placement and +58.5 ps on global routes, and a registered
  ARREADY would duplicate addresses (Malaita-RC interface, section 1).
