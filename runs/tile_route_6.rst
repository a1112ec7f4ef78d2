Tile route 6: nets held to 32 loads
===================================

The tile built again from its placement (3_2_scan_stitch.odb of tile-route-5, whose stamps matched)
with three changes, at eight threads on cores of their own (b9ef5c3):

- Placement and global-route repair hold every net to 32 loads (``max_fanout``). On tile-route-5's
  routed tile at FF, nets of 25 to 32 loads read at most 192 ps of slew, nets of 33 to 64 up to
  277 ps and nets of 65 to 96 up to 348 ps (``net1551``, 70 loads, 0.3476 ns against 0.32 ns): their
  long M2 and M3 trees (``net1551``: 88 um of wire and 247 vias) carry resistance that the placement
  estimate does not see, and ``net1551`` had left placement 20% under the limit.
- Repair holds ``in_valid`` to 510 ps after the mean arrival (the flow's SDC alone; sign-off and
  the views keep 450 ps), so that the tile's view leaves the top more of the feed-through's window
  (``flow/lib/flow_sdc.tcl``).
- The ECO repairs slew and capacitance with cells where a pin is over its limit on the extracted
  wires (``eco_route_repair`` = ``design``), ahead of the threshold swaps.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - tile-route-5
     - tile-route-6
   * - placement repair
     - 
     - 278 fanout and 2 slew violations, 1,104 buffers in 279 nets
   * - tree stage: hold buffers; setup after repair (at in_valid 510 ps)
     - 3,036; +9.1 ps
     - 3,457; -42.4 ps (16 endpoints, all in_valid to the lanes' clock gates: +17.6 ps at 450)
   * - global route: overflow; setup and hold after repair
     - 0; +10.40 / +4.01 ps
     - 0; -29.8 ps (in_valid at 510 ps, +30.2 at 450) / +2.98 ps
   * - detailed route's fresh global route
     - 80 units
     - 155 units by the stage's count (156 in the router's table) in 143 cells, 139 of them under y = 5 um at both ends of the ingress edge, one or
       two a cell
   * - detailed route
     - 0 after 7 iterations, 2 h 49 min
     - 0 after 8 iterations (13,350, 2,267, 1,498, 56, 10, 8, 8, 0), 2 h 47 min with the fresh
       global route (26.5 min)
   * - ECO: pins over the slew limit on extracted wires
     - 32 (``net1551``)
     - 0, so the routed cells and wires pass on unchanged
   * - ECO: setup at SS, hold at FF before and after the swaps
     - -17.3 / -2.7 ps, then +10.9 / +4.8 ps
     - -35.3 / -11.9 ps, then -8.9 / -2.0 ps (433 cells to RVT, 796 to SLVT)

The fanout limit did what it was for: no pin is over the slew limit once routed and extracted.

The detailed-routing stage's fresh global route of the repaired placement left 155 units of
overflow where the stage's guard stopped at 100; the guard now passes 200 units, at most two a cell
(b9ef5c3), and the router cleared them. The cause, the density of the ingress pin band with the
more buffers that the fanout limit and the tree's hold repair put there, is not mended.

The setup left after the swaps is ``in_valid`` alone, against the flow's tighter 510 ps (+51 ps
at the specification's 450 ps). Repair could not make that path 60 ps faster: it ends at the lanes'
clock gates, whose clock comes before the registers'; the tightening gained little (+30.2 ps at
450 after global route against tile-route-5's +37.4 ps in sign-off).

Hold misses at FF after the swaps, on extracted wires::

   rr_in_data[31] -> rr_out_data[31]_reg   -1.99 ps
   rr_in_data[27] -> rr_out_data[27]_reg   -1.55 ps
   rr_in_data[32] -> rr_out_data[32]_reg   -1.53 ps
   u_ingress.g_lane[6].skid_word[49]_reg -> u_ingress.g_lane[7].s0_word[5]_reg   -1.53 ps
   rr_in_data[40] -> rr_out_data[40]_reg   -1.26 ps

The read-return registers' paths are an input buffer and an AND gate, both already swapped to RVT,
and no hold buffer: the global-route stage's estimate read them within its 4 ps margin. The
budget's reference register (bank 2 of the read-return stage) is clocked 37 ps before
``rr_out_data[31]_reg`` (bank 0, three delay buffers further down the tree). Only cells mend these:
the ECO's hold repair with cells, which tile-eco-3 found slow to reroute (466 nets for two
buffers), is the next step.

Whole sign-off run
------------------

``signoff run signoff/coal_tile.toml --record`` on this tile (b9ef5c3), 1,364 s on eight cores::

   SIGNOFF FAIL coal_tile (not signed off): 24 passed; failed: slack, clocks, electrical
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row coal_tile:electrical: remove the row
   FAIL  slack        28 of 30 items passed
         fail hold/func/FF: -0.001527 ns (at least 0), u_ingress.g_lane[6].skid_word[49]_reg/QN to
              u_ingress.g_lane[7].s0_word[5]_reg/SI; 6 of 12842 endpoints miss, by 0.003287 ns in all
         (the same in mode scan)
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 67.587 ps (at most 60), u_ingress.g_lane[7].s0_word[43]_reg/CLK; 1 of 6373 pins over
         (the same in mode scan)

Electrical fails only because its pending row stood: every slew, capacitance and port-buffer item
passes, so the row is removed. The other figures: setup +6.2 ps at SS (``u_ingress.g_lane[3]``
to ``u_sort.g_bank[2]``), port skew 34.1 / 28.7 / 26.7 ps at SS / TT / FF against 44.5 ps, IR drop
0.38% on VDD and 0.43% on VSS, 32.9 mW at TT, 6,348 um2 of cells, 294,615 um of wire; routing,
DRC (the deck's 258 rules), LVS, grid, equivalence, gate-level simulation, bench, coverage and
mutants pass.

The worst hold path is a scan link into lane 7's input register, whose hold buffer is already RVT::

   0.1748   data arrival at u_ingress.g_lane[7].s0_word[5]_reg/SI (through hold7795, BUFx2_ASAP7_75t_R)
   0.1678   clock at the register, after two delay buffers, the lane's gate and two levels of its tree
  -0.0079   clock reconvergence pessimism
   0.0085   library hold time
  -0.0015   slack (VIOLATED)

The project's own checks on this tile:

- ``scripts/clock_skew.tcl`` fails: skew 67.6 / 54.2 / 47.7 ps and slew 77.5 / 67.6 / 63.4 ps at
  SS / TT / FF, worst at ``u_ingress.g_lane[7].s0_word[43]_reg/CLK`` (tile-route-5 passed with
  50.3 ps and 58.7 ps). The register's leaf net, ``clknet_3_2_0_u_ingress.g_lane[7].s0_clk``, is a
  BUFx8 driving six registers over 21.8 x 3.8 um just above y = 5 um, the top of the ingress pin
  band, where the congestion picture is hottest (busiest 1 um bin 98%, 10 bins at 90% or more).
  Lane 7's skid clock nets are among the nets of the fresh global route's overflowing cells; this
  leaf net is not, so what lengthened its wire is not established.
- ``scripts/slvt_share.tcl`` passes: 1,081 SLVT of 46,313 cells (2.33%).
- ``scripts/scan_shift.sh`` passes: 8 chains of 794 to 797 flops shift zeros, ones and random bits
  (125 s).

What is left, in order: hold repair with cells on this routed database for the six endpoints (the
ECO's repair, with its reroute held to the nets it touches), then the pin band's density, which now
costs the tile its clock slew at one register as well as the router's overflow. The timing views of
this tile were written at the end of the run (``make tile-views``, one corner a session, 14:07 to
14:13); no top run has used them yet.

The flow's tighter ``in_valid`` budget did not do what it was for. The tile's SS view gives
``in_valid`` a setup check of 125.4 ps, against 114.3 ps in tile-route-5's view, so the top's
window at that pin is about 11 ps narrower, not wider: the path ends at clock gates whose clock
comes early, repair could not shorten it by 60 ps, and the rest of the placement moved. The setting
stays in this commit so that the routed tile can take its ECO from the stage that changes; it is to
be dropped at the tile's next rebuild unless a better-founded form (for example the clock gates'
placement or their clock's arrival) replaces it.
