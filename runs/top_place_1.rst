Top placement 1: the top with the placed tile's views
=====================================================

The top was floorplanned at 720 x 180 um with the eight tiles fixed in R0 at x = 1.8 + 90t um and
y = 3.84 um, and placed with the tile's abstract and slow-corner Liberty written from the placed tile
(tile-place-2 database, ideal clocks). The RTL was the one with the packing input buffers.

Global placement left -115 ps (TNS -465 ps). After repair (157 SLVT swaps) and detailed placement the
worst paths were the memory-side ready inputs into the port FIFOs' order flops::

   mem_ready[3] -> memory_port[3].u_port_fifo.in_order_reg     +0.59 ps
   mem_ready[0] -> memory_port[1].u_port_fifo.in_order_reg     +0.65 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS, ideal clocks
     - +0.59 ps
   * - hold WNS, SS, ideal clocks
     - +19.2 ps
   * - standard cells after placement
     - 59,618 (6,199 port buffers, 13,298 repair buffers) and 5,500 taps
   * - standard-cell area
     - 9,946 um2 (core 69% full with the tiles)
   * - runtime (8 threads)
     - synthesis 143 s, floorplan 292 s, placement 1,149 s

Three things miss the plan. The switch strip is 60.1 um high against the 66 um that the four port
buses' horizontal tracks need at 55% usable, because the tile is 115.6 um high rather than the
planned 89 um. The top's synthesized cell count (52,668) is over the 39,000 bar. An own estimate of
the static drop, at an assumed 55 mW a tile, reads 11.7 mV on VDD at ``u_tile7`` against the top's
share of 11.2 mV. The placer also pulls the input buffers toward the centre, so those of tiles 0 and 7
sit over their neighbours; fencing them over their tiles cost 308 ps and failed legalization.

Not run: global routing (so the strip's shortfall is not yet measured as overflow), the clock tree,
the top's own scan chains 64 to 75 (not stitched yet), hold at the fast corner.
