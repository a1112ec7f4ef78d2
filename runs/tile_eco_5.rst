Tile ECO 5: the slow clock leaf net's far register moved
=========================================================

The ECO stage of d5b9e1f on tile-route-6's routed database (b9ef5c3), with the stage of
tile-eco-4 run 2 (hold repair with cells after the threshold swaps, clock nets over 60 ps routed
again) and one edit ahead of it: ``u_ingress.g_lane[7].s0_word[43]_reg/CLK`` moves from
``clknet_3_2_0_u_ingress.g_lane[7].s0_clk`` to ``clknet_3_0_0_u_ingress.g_lane[7].s0_clk``, the leaf
net of the same gate and level whose BUFx8 stands 2.6 um from the register. Eight threads.

Cause
-----

In tile-route-6 and both runs of tile-eco-4 the leaf net ``clknet_3_2_0`` was routed round the
ingress pin band up to y = 23 um (99 to 102 um of wire), and its far register read 67.6 to 75.3 ps
of clock slew at TT against the specification's 60 ps. The incremental global route keeps the
guide of a net whose pins stay in their gcells, so clearing the wire or reconnecting the same load
gave the same detour (tile-eco-4). Moving a load to another net changes both nets' pins, and both
take fresh guides.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile-eco-4 run 2
     - tile-eco-5
   * - hold buffers in the ECO
     - 35
     - 34
   * - nets rerouted
     - 971
     - 944
   * - route passes to 0 violations
     - 7
     - 5
   * - ``clknet_3_2_0`` after the route
     - 108 guide boxes, 102 um of wire, up to y = 23 um
     - 23 guide boxes, 18.6 um of wire, up to y = 8.7 um
   * - ``clknet_3_0_0`` after the route
     - 
     - 29.5 um of wire
   * - stage's own figures (extracted)
     - setup -9.1 ps at SS, hold +4.7 ps at FF
     - setup -9.1 ps at SS, hold +4.73 ps at FF
   * - stage time
     - 7,814 s
     - 5,738 s

The setup figure is the flow's own tighter budget on ``in_valid`` (510 ps), which sign-off does
not use. The GDS was streamed, but the machine that held the build folder was replaced before
sign-off's ``clocks`` check and the own clock script ran on it, so this run has no sign-off figure.
The edit stays in the ECO stage, and the tile is built again from synthesis with it (tile-route-7).
