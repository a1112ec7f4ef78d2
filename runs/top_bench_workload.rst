Top bench workload: partial beats limited the ports
===================================================

The first top RTL passed nine of the ten top bench runs but missed throughput in ``workload``, the
peak workload with all eight tiles taking a batch every cycle at about 1.83 words a batch::

   FIGURE batches_per_cycle 0.9000
   FIGURE words_per_batch 1.8348

Every tile accepted 1,350 to 1,391 batches in the 1,500-cycle window. Every port took a beat in every
cycle, but ports 0 to 3 averaged 3.55, 3.57, 3.41 and 2.95 words a beat, about 13.5 words a cycle,
against the 14.7 that eight tiles need. The tiles' drains send whatever they have staged whenever
their egress register is free, so beats reach the top partly full, and the plain beat buffers passed
them on as they were.

The fix packs a tile's partial beats in its input buffer (four rows of four word slots, appending
behind the head row). Results on the same run, as the buffer was changed:

.. list-table::
   :header-rows: 1

   * - input buffer
     - batches a cycle (lowest tile)
   * - 3 beats, no packing
     - 0.90
   * - 4 or 5 beats, no packing
     - 0.89 and 0.87
   * - 3 rows, packing
     - 0.98 to 0.987
   * - 4 rows, packing
     - 1.0000

With four packing rows, signoff's bench check passed all twelve top runs (``bench_batches_per_cycle``
1, ``bench_words_per_batch`` 1.8335). The cost is size: the top's flops rose to 13,310.
