Harebell-COAL
=============

Harebell-COAL is a scatter-update coalescer in ASAP7 at 1.125 GHz. Eight identical tiles sort and
merge batches of eight updates from their vertex-engine clusters, and the top carries the merged words
onto four memory-side write ports of four words each.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration
