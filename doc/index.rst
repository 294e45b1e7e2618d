.. ============================================================================
.. index.rst : contents of the Malaita-RC documents
.. ============================================================================

====================
Malaita-RC documents
====================

Malaita-RC is the rate-control and GOP sequencing engine of the broadcast
encoder, built as one flat ASAP7 block with two propagation lanes. It is
described in the documents of table 1.

.. table:: Table 1. Documents

   ============================  ================================================================
   Document                      Contents
   ============================  ================================================================
   Malaita-RC specification      function, data formats, microarchitecture, performance,
                                 verification, clocks and resets, floorplan and timing budgets
   Malaita-RC interface          ports, AXI read master, output streams, registers, interrupt,
                                 run control and concurrent requests
   Malaita-RC integration notes  clocks and resets to provide, neighbours, hand-off views,
                                 physical integration, test and the software sequence
   Malaita-RC design review      faults found in the plan, their fixes and their cover
   ============================  ================================================================
