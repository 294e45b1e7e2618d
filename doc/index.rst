.. ============================================================================
.. index.rst : contents of the Malaita-RC documents
.. ============================================================================

====================
Malaita-RC documents
====================

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
