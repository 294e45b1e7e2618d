.. ============================================================================
.. own_checks.rst : the project's own checks seen to fail
.. ============================================================================

==============================================
Run record: the project's own checks
==============================================

1  Checks
=========

Each check that the project writes was run once on a deliberately broken
copy of its input, kept outside the repository, and seen to fail. Table 1
lists the broken input and what the check reported. Every check then
passed on the layout of the clean-checkout sign-off.

.. table:: Table 1. Own checks on broken inputs

   ===================== ==================================================== ===================================================
   Check                 Broken input                                         Report
   ===================== ==================================================== ===================================================
   model self-test       the amount's expected value raised by one            "FAIL amount", 1 of 60 checks failed, exit 1
   floorplan check       bank 5 turned to MX and one scan input cut           orientation, bank_pairs and scan_chains broken,
                                                                              exit 1
   layout gate           one net's wires removed                              "1 nets without wires", exit 1
   scan flush            one SI pin tied to 0                                 "chain 9 broken after 70 flops", exit 2
   scan flush            the lockup latch replaced by a buffer                chain 15 measured 1,550 against 1,551 traced,
                                                                              exit 2
   reset X-check         the irq flop fed from its own output, reset removed  irq unknown in 755 samples, exit 2
   latency               the limit set to 16 cycles                           "P pass latency 19 exceeds 16 cycles", exit 1
   hand-off views        one SDC copy emptied                                 the view check failed, make stopped
   clock report          the database before the clock tree (scan stitch)     "FAIL at slow, 1 clocks over 380 ps of insertion
                                                                              or 60 ps of skew" (3,119.7 ps of skew), exit 1
   threshold mix         every non-fixed cell swapped to its SLVT variant     "FAIL, SLVT 100.0% of 81184 cells is over 32%",
                                                                              exit 1
   bank loop             the constraints with clk at 400 ps                   "FAIL at slow, 16 banks whose loop misses one
                                                                              cycle or carries an exception", exit 1
   ===================== ==================================================== ===================================================
