Hichiriki-UMQ
=============

Hichiriki-UMQ is the unexpected-message header pool and wildcard match index
of an HPC NIC, built in ASAP7 at 900 MHz as one top level around four hardened
match slices.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   model
   integration
