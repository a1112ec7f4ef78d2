Tile route 5: the wider pin clearance
=====================================

The tile built again from its floorplan with the pin clearance of 3a200b5 (0.12 um from the tile's
own supply pins, 0.06 um before), so that the read-return links beside the tiles keep their space at
the top. Synthesis and the scan swap matched their stamps and were not redone. The stages ran at
eight threads on cores of their own, beside the top's trials.

The pins moved little. On the south edge the 546 ingress pins stand 31 or 32 to each 5 um as
before, and the least pitch between them went from 0.099 to 0.093 um.

Detailed route's own global route
---------------------------------

The global-route stage ended with no overflow, as in tile-route-4, and at +10.40 / +4.01 ps after
repair (tile-route-4: +10.02 / +4.04). The detailed-routing stage routes the repaired and
legalized placement afresh, and that route left 80 units of overflow, where tile-route-4's left 3::

   M3   238483   156985   65.83%   0 / 2 / 35
   M5   288610    89891   31.15%   0 / 2 / 45
   Global route before detailed routing: 80 units of overflow
   Error: detail_route.tcl, 37 global route left 80 units of overflow (at most 20 go to the detailed router)

Every one of the 75 congested cells lies in the ingress pin band at the south edge (y under 5.2 um),
at both ends of the edge (x under 10 um and over 70 um), each cell one track over its capacity of 10
to 18, five of them two over. The stage now passes up to 100 units, at most two in a cell, to the
detailed router, which clears such overflow locally, and stops on more. A first rule of one a cell
stopped the stage again on the five cells at two, which cost one more fresh route of 14 minutes.

The cause is the density of the pin band: 546 pins on 86.4 um of edge and the ingress flops that
they feed, at a utilization fixed by the outline. A band of lower placement density along the south
edge was not tried.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - tile-route-4
     - tile-route-5
   * - 0
     - 13,471
     - 12,706
   * - 1
     - 1,806
     - 2,019
   * - 2
     - 1,216
     - 1,402
   * - 3
     - 30
     - 47
   * - end
     - 0 after 20 iterations, 3 h 18 min
     - 0 after 7 iterations (5 violations through two of them, on M2 to M4), 2 h 49 min with the
       fresh global route

ECO and the one net over the slew limit
---------------------------------------

.. list-table::
   :header-rows: 1

   * - ECO stage (extracted wires)
     - tile-route-4
     - tile-route-5
   * - before the swaps: setup at SS, hold at FF
     - -11.7 / -5.7 ps
     - -17.3 / -2.7 ps
   * - after the swaps
     - +2.6 / +3.3 ps
     - +10.9 / +4.8 ps
   * - pins over the 0.32 ns slew limit
     - 0
     - 32, all loads of ``net1551``, worst 0.348 ns

``net1551`` is driven by ``place1551`` (BUFx10, SLVT) and has 70 loads over a box of 36.3 by 7.9 um.
It left placement repair 20% under the limit and its routed wire put it 8.6% over, the same class
of fault as tile-eco-2's ``net1995``. The threshold swaps keep each cell's footprint and cannot
mend it. Repair that adds cells on the routed database, which the specification's ECO allows, is
still off, so the tile of this run fails sign-off's electrical check on this net.

Sign-off with ``--only slack,electrical,clocks`` on this tile::

   PASS  slack        30 of 30 items passed
   FAIL  electrical   9 of 13 items passed
         fail slew/func/TT: 21 pins over; worst _51824_/B 0.3265 ns (at most 0.32)
         fail slew/func/FF: 32 pins over; worst _51824_/B 0.3476 ns (at most 0.32)
         (the same in mode scan)

Setup is +10.9 ps at SS and hold +4.8 ps at FF in mode func. The views were written with the
shared rewrite: 583 early arcs a corner, 3,400 check values raised, at most 24.1 ps at SS, 17.5 at
TT and 13.9 at FF.

The project's clock script passes at every corner: skew 50.3 / 38.8 / 32.8 ps and slew
58.7 / 51.2 / 48.7 ps at SS / TT / FF, the worst at ``u_ingress.g_lane[0].skid_word[67]_reg/CLK``
(tile-route-4: 43.6 ps of skew and 54.7 ps of slew at SS).

Sign-off's clocks check passes 10 of 10 items (1,300 s), and the run ends ``SIGNOFF FAIL coal_tile``
on the electrical check alone.

Not run in this record: the whole sign-off run, and the top over this tile.
