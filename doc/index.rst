Dollarbird-BTB
==============

Dollarbird-BTB is the allocation and replacement engine of a two-level branch target buffer, built in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   release-1.1
   release-1.0
