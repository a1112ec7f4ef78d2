Top clock tree 2: designed trunks, one leaf level under the gates, pads to the median
=====================================================================================

Trials in a scratch folder on the placed database of top-cts-1 (commit 6ecc177's top, tile views
from the tile's clock-tree database), each measured at SS on estimated wires (clock wires on M5)
before timing repair. They decided the top's clock tree of commit ab6d983, which run top-route-1
then built.

What top-cts-1 showed: the tree builder, given the whole clock, put the clock gates and the tile
pins on one tree and the ungated registers on another, fourteen levels deep, with 374 ps of skew.

The trials, in order:

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - registers' arrivals, late, SS (ps)
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - 1
     - two H-trees of BUFx12f (tile pins; strip after a 4-buffer chain), tree builder on the 8 strip
       taps and all 160 gate outputs
     - tiles' pins 246 to 290, strip 109 to 688 (the 109 are reg_clk)
     - -154
     - -294
   * - 2
     - as 1, BUFx16f trunk (the builder had skipped its own BUFx12f taps with CTS-0105) and a
       repeater on each 180 um span
     - tiles' pins 252 to 270 (symmetric), strip slot means 482 to 534, gated registers to 620
     - -111
     - -183
   * - 3
     - as 2, pads (BUFx4) ahead of each leaf driver to the 95th percentile
     - 9,080 pads; the target climbed 615, 667, 700 ps from round to round
     - -301
     - -183
   * - 4
     - as 2, groups by clock gate, pads to the 90th percentile held from round 0
     - 936 pads (tiles' pads first placed at the tiles' origin, then at their pins); 10th to 90th
       percentile 600 to 627
     - -201 / -113,828
     - -76 / -17,966
   * - 5
     - as 4, one leaf level of our own under each gate of at most 136 registers
     - gate clock pin 70 ps ahead of its registers (was about 185)
     - -166 / -116,772
     - -86 / -15,550
   * - 6
     - as 5, one shared trunk (tile pin and a 4-buffer chain at each slot's tap), 90th percentile
     - 1,117 pads
     - -158 / -143,374
     - -95 / -109,400 (the tiles' ingress pins failed hold: the tiles stood after the mean arrival)
   * - 7
     - as 5, pads to the median
     - 278 pads; 508 to 659, 10th to 90th percentile 520 to 608
     - -131 / -25,604
     - -135 / -21,664
   * - 8
     - as 6, pads to the median
     - 291 pads
     - -143 / -42,228
     - -168 / -32,926

A second ``clock_tree_synthesis`` call in one session, for the gates alone with larger clusters,
stopped with ``[ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023``, and
the builder's own tree under a gate of 68 registers stayed four levels deep with clusters of 40
(its stop criterion was still 15 sinks), so the gates' leaves are built by our own script.

Trial 7 was taken. What limits it, read from the paths: the gates of the input buffers take their
enables from the arbiter's ``tile_grant`` registers at the centre over about 820 ps of logic and
wire, and a gate's clock pin stands one gate and one buffer ahead of its registers, so those
enables fail by up to 131 ps before repair; and with 500 to 600 ps of latency, 5% OCV on the
uncommon part costs 50 to 60 ps on paths between slots. The shared trunk (trials 6 and 8) did not
help: its slots' own chains lengthened the uncommon part.
