Tile ECO 3: repair with cells on tile-route-5's routed database
===============================================================

A trial of the ECO stage's repair with cells (``flow/lib/eco.tcl`` of 73e7f93, ``eco_route_repair``
set to ``design``, 5% margin) on tile-route-5's routed database (``5_2_route.odb``, bf89235), to
mend ``net1551`` (70 loads, 0.3476 ns against 0.32 ns at FF) on the routed tile itself. It ran in a
build folder of its own on seven cores beside the tile's rebuild and the top's trial, and was
stopped in its detailed route to give the cores to the rebuild.

What it did
-----------

::

   ECO: 30 pins over the slew or capacitance limits on the extracted wires
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   max displacement            6.6 u
   ECO: 2 cells new, moved or changed, 27 with their neighbours, 690 stray wire ends, 466 nets rerouted

The repair itself is small: two buffers, on ``net1551`` and one other net. The wires it removes are
not: the rule that reroutes a net whose old wire end lies on a pin away from its access point
(written after the DRT-1231 stops of tile-eco-1) matched 690 wire ends across the whole tile, so
466 nets lost their wires for two new buffers.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - pin access
     - 7 min 45 s
     - every pin
   * - detailed route, iteration 0
     - 41 min 55 s
     - 4,037 violations, 17.7 GB peak
   * - iteration 1
     - stopped at 80% after about 25 min
     - 1,345 violations at 80%

No DRT-1231 stop came. The count was falling, but at 25 to 40 minutes an iteration on shared cores
the stage's eight iterations would have taken most of the session, and the rebuilt tile
(tile-route-6) holds nets to 32 loads so that it should not need this repair at all.

Findings
--------

- The ECO's repair with cells runs on the routed tile and finds the slew fault: two buffers. Whether
  they mend it is not measured, since the route was stopped before its end and nothing was
  extracted after it; the cost seen is in the reroute.
- The stray-wire-end rule reroutes far more than the repair touched (466 nets for 2 cells). Limiting
  it to the nets of the cells that the repair moved or touched, and to their neighbours, is the next
  step before this repair can serve as a short scripted ECO. Not done in this run.
- The stage's peak memory (17.7 GB) is higher than the whole detailed route's; it must not run beside
  the top's detailed route.

Not run: the ECO's route to the end, its extraction and the threshold swaps after it, and sign-off
on its result.
