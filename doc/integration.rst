Harebell-COAL integration notes
===============================

Harebell-COAL is delivered as the top ``coal_top`` with eight placed instances of the hardened tile
``coal_tile``. The chip places four coalescers, one for each memory stack. These notes give what the
chip team needs to place, power, clock and time one of them. The ports and their protocols are given
in the Harebell-COAL interface specification.

Placement
---------

The top die is 720 µm wide and 225 µm high, five bump rows on the 45 µm bump grid. It must be placed
so that its bump columns fall on the chip's bump columns at x = 22.5 + 45k µm from the die's left
edge, and its bump rows at y = 22.5 + 45i µm from its south edge.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - origin (µm)
     - orientation
   * - ``u_tile0`` to ``u_tile7``
     - ``coal_tile``
     - x = 1.8 + 90t, y = 9.6
     - R0 for all

The tile is 86.4 µm wide, and its height is fixed by its floorplan from the synthesized cell area
(124.74 µm for the current RTL). All instances share one orientation, so each tile sees its bumps
at the same offsets and one IR map of the tile applies to each instance after the top's drop is added.

Pin edges
---------

.. list-table::
   :header-rows: 1

   * - edge
     - top ports
     - neighbour
   * - south
     - ``in_*`` of tile t, directly under tile t, on M3 and M5
     - vertex-engine cluster t
   * - north, centre
     - ``mem_*``, ``reg_*``, ``clk``, ``rst_n``, ``scan_en`` and the top's scan chains, on M3 and M5
       at a 0.108 µm pitch
     - memory stack, register bus, clock, reset and test
   * - north, above each tile
     - ``scan_in`` and ``scan_out`` of that tile's eight chains
     - test
   * - west
     - ``rr_in_*``, level with ``u_tile0``'s pins in its upper half, on M4 and M6
     - previous block on the read-return bus
   * - east
     - ``rr_out_*``, level with ``u_tile7``'s pins, on M4 and M6
     - next block on the read-return bus

The top routes signals on M2 to M7. M8 and M9 carry power only, and the chip's signal routing over
the coalescer may use neither.

Supply and grid hand-off
------------------------

The coalescer has one supply pair, VDD and VSS, at 0.70 V nominal. Its supply pins are the M9 straps,
8.0 µm wide, under the bump columns. VDD lies at x = 22.5 + 90j µm and VSS at x = 67.5 + 90j µm, and
each bump is a 20 µm pad on its strap. Inside, M8 straps run across the M9 straps, and M7 straps at a
4.32 µm pitch drop onto the tiles' M6 straps, which are the tiles' supply pins. A tile abstract shows
its supply pins as M6 straps across its width, one VDD and VSS pair per 10.8 µm.

The static drop budget is 3% of 0.70 V on each rail at 1.25 times the peak workload's power, for the
coalescer from its bumps. At the measured power that is 2.4%, of which the top takes 1.6% and each tile
0.8%. The drop in the package and the bumps is outside this budget. The hand-off includes a static IR
map of each tile instance at 1.25 times peak power.

Port budgets
------------

Delays count from the mean clock arrival at the coalescer's registers, and minimum delays are 0. The
chip's drivers must be no weaker than ``BUFx4_ASAP7_75t_L`` and its load on each output no more than
10 fF, because the coalescer is timed with these.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the coalescer
     - clock
   * - ``in_*`` inputs and ``in_ready``
     - 400 ps
     - ``clk``
   * - ``mem_*`` outputs and ``mem_ready``
     - 360 ps
     - ``clk``
   * - ``rr_in_*``
     - 445 ps
     - ``clk``
   * - ``rr_out_*``
     - 490 ps
     - ``clk``
   * - ``reg_*``
     - 2.5 ns
     - ``reg_clk``
   * - ``scan_in``, ``scan_out``
     - 250 ps in ``func``, 4.0 ns in ``scan``
     - ``clk``

``reg_clk`` and ``clk`` are asynchronous, and the raw resets are asynchronous inputs. The coalescer's
constraints bound its internal crossings with ``set_max_delay`` of 889 ps and no hold check, and the
chip's constraints must not time paths between the two clocks as synchronous.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``scan``
     - note
   * - ``clk``
     - 1.125 GHz (889 ps)
     - 100 MHz
     - drives the eight tiles and the top's core logic
   * - ``reg_clk``
     - 200 MHz (5.0 ns)
     - 100 MHz
     - asynchronous to ``clk``
   * - ``rst_n``
     - raw, asynchronous, active low
     - 
     - held low for at least 8 ``clk`` cycles with ``clk`` running
   * - ``reg_rst_n``
     - raw, asynchronous, active low
     - 
     - held low for at least 8 ``reg_clk`` cycles with ``reg_clk`` running

Both resets must be asserted at power-up, and the chip's reset controller must release ``rst_n`` no
earlier than ``reg_rst_n`` then, because the core side's request synchronizer has no reset and is
only cleared by the register side's. Each may then be asserted alone, with the outcomes that the
interface specification gives. The top synchronizes both resets itself, so the chip needs no reset
synchronizer for the coalescer. Counting the ``clk`` edge at which raw ``rst_n`` is first sampled low
as the first, the core reset reaches the logic at the fourth, and it leaves the logic in the same way
after the release.

Scan
----

In mode ``scan``, ``scan_en`` is held at 1 and both clocks run at 10 ns. ``scan_en`` is also the test
enable of the clock gates. The coalescer has 80 chains of at most 1,000 flops, each within one clock
domain. Bit 8t+c of ``scan_in`` and ``scan_out`` is chain c of tile t, and bits 64 to 79 are the top's
chains, of which bit 79 holds the ``reg_clk`` flops. The chip connects each pair to its test access.
The chain order and lengths are given by the scan report of the final layout.

Views
-----

The hand-off contains the top GDS with the tile placed eight times, the tile abstract (LEF) and timing
model (Liberty at the slow, typical and fast corners), the netlists, the extracted parasitics (SPEF),
the constraints by mode (SDC for ``func`` and ``scan``), and the static IR map of each tile instance.
The repository's Makefile builds all views from the repository and the installed tools. The tile's
timing model is written from its routed database with the tile's constraints, less the driving cells,
because the model would otherwise count a port's driver into every arc.
