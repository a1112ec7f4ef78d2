Runs
====

One row per run that decided something, newest last. Slack is at the slow corner (SS, 0.63 V,
100 C) in mode ``func`` with 5% OCV and 27 ps setup uncertainty, ideal clocks before the tree.
Cell counts include taps; area is standard-cell area without taps or fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - tile-place-1
     - ``coal_tile``
     - detailed placement
     - -142.7
     - -6302
     - not recorded
     - not routed
     - not routed
     - not recorded
     - not recorded
     - :doc:`tile_place_1`
   * - tile-place-2
     - ``coal_tile``
     - detailed placement
     - -41.5
     - -41.5
     - +16.1
     - not routed
     - not routed
     - 38,171
     - 5,538
     - :doc:`tile_place_2`
   * - tile-place-3
     - ``coal_tile``
     - detailed placement
     - -3.4
     - -66.0
     - +16.3
     - not routed
     - not routed
     - 39,699
     - 5,490
     - :doc:`tile_place_3`
   * - top-place-1
     - ``coal_top``
     - detailed placement
     - +0.6
     - 0
     - +19.2
     - not routed
     - not routed
     - 59,618 and 5,500 taps
     - 9,946
     - :doc:`top_place_1`

Bench runs that decided something are recorded as well: :doc:`top_bench_workload`.
