Top clock tree 13: the current RTL over tile-route-9's views, to the tree stage
==============================================================================

The top from synthesis through its clock-tree stage with the current RTL (the switch arbiter at
``AGE_LIMIT`` = 8) over the views of tile-route-9, whose egress valid bits carry a 450 ps budget
outside the tile. The flow is ff31a8f's, eight threads on cores 6 to 14, beside the tile's whole
sign-off run and a CI run for part of the time. Every figure is on placement estimates. The global
route stage was running when the build stopped, so nothing after the tree stage is measured.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-12 (over tile-route-8's views)
     - top-cts-13
   * - synthesized cells
     - 37,733
     - 37,775
   * - switch strip over the tiles
     - 92.28 um over tiles of 122.58 um
     - the same
   * - placed setup (ideal clocks)
     - -1.71 ps
     - -6.48 ps, ``tile_grant[23]_reg`` into input buffer 5's storage row
   * - tree stage: setup before its repair
     - not recorded
     - -120.46 ps (TNS -19,629 ps over 1,230 endpoints), worst at input buffer 4's slot gate enable
   * - tree stage hold buffers; setup, hold after its repair
     - 366; -0.58 ps, -4.98 ps
     - 92; +3.37 ps, -1.28 ps (``RSZ-0064``, the worst hold at ``u_tile0/rr_in_data[52]``)

The tile view's arc from ``rst_n`` to ``out_valid`` is about 180 ps at SS, against 324.4 ps in
tile-route-8's view, which held the top's worst routed setup and hold at the tiles' ``rst_n`` pins
(top-eco-3). Whether that window closes on routed wires is not yet known: the global route and its
repair, the route repair, the detailed route and the ECO were not run.

Stage times on this machine: synthesis 115 s, tile views 158 to 176 s a corner, floorplan 472 s,
global placement 453 s, repair 279 s, detailed placement 43 s, tree stage 2,059 s.
