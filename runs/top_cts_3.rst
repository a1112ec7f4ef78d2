Top clock tree 3: five bump rows, hold repair out of buffers at the ingress pins
===============================================================================

The first top run on the 225 um die of commit 064bbc4 (five bump rows, design review T6), with the
tile's views from the routed tile (tile-route-3). Floorplan, placement and the clock tree of
``flow/coal_top/clock.tcl`` ran as in top-route-1; the clock tree stage stopped in hold repair.

Placement
---------

The strip came out at 95.88 um (``switch strip: 95.88 um over tiles of 124.74 um``). Placed with
ideal clocks, setup was +11.0 ps at SS (top-route-1: -4.5 ps on the 180 um die), with 53,027 cells
and 95,964 um2 with the tiles (59% of the core).

Clock tree
----------

::

   clock balance round 0: registers' arrivals at SS min 402.6, 10% 545.5, median 562.4, 90% 611.0, max 671.1 ps
   clock balance round 0: u_tile0/clk at 435.0 ps, 6 pads
   clock balance round 1: registers' arrivals at SS min 526.8, 10% 548.9, median 565.1, 90% 611.6, max 739.7 ps
   clock balance: 309 pad buffers
   [INFO RSZ-0046] Found 5415 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9292 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Timing of the tree before repair (``4_1_tree.odb``) at FF, grouped by endpoint:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst hold (ps)
   * - tile ingress pins ``in_addr``, ``in_data``, ``in_be``
     - 4,352
     - -51
   * - strip input buffers of tiles 3 and 4 (D pins), launched by the tile
     - 1,170
     - -79
   * - tile ``rr_in_data`` pins
     - 256
     - -60
   * - scan links and register master
     - about 450
     - -95

Two causes were found.

The tile's timing views had no wire delay. ``flow/coal_top/tile_views.tcl`` extracted the routed
tile's parasitics but never read them back from SPEF, so the model's clock insertion was 118 to
184 ps at SS where the routed tile has 180 to 231 ps, and every arc was short by its wires. The
views are now timed on the SPEF (commit 0ddf7df).

The ingress pins' hold counts from the early arrival of the top's reference register (the register
nearest the mean, chosen by sign-off's ``at_mean_arrival``), 472 ps at SS against a mean of 539 ps,
while the tile captures at its pin's late arrival plus its own hold requirement (443 + 121 ps at SS
on ``u_tile0/in_valid``; slack -69 ps at SS, -53 ps at FF, setup +226 ps). About 4,400 pins then
need some 40 ps each at FF, and the 3.84 um margin under the tiles, which already holds their port
buffers, has no room for three buffers a pin.

The next run (top-route-2) widens the south margin to 9.6 um, balances the tiles' flops 40 ps ahead
of the strip's registers (``clock_tile_lead``), so that part of the hold moves to the strip's egress
paths, where there is room, and allows hold repair 30% of the cells.
