Harebell-COAL integration notes
===============================

Harebell-COAL is delivered as the top ``coal_top`` with eight placed instances of the hardened tile
``coal_tile``. The chip places four coalescers, one for each memory stack, and these notes give what
the chip team needs to place, power, clock, test and time one of them. The ports and their protocols
are given in the Harebell-COAL interface specification, and the reasons behind the numbers in the
Harebell-COAL specification.

Every figure below names the run it comes from. The runs are tile-eco-2 (the tile), top-eco-1 (the
routed top of top-route-3 with the ECO's threshold swaps, over tile-eco-2), top-route-3 (its sign-off
IR drop and routing checks) and top-route-4 (a top that is globally routed only). The records of
these runs are in the runs table.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - top die
     - 720 µm wide, 225 µm high, origin at its south-west corner
     - top-eco-1
   * - tile die
     - 86.4 µm wide, 124.74 µm high (460 rows of 0.27 µm and one clear row at each edge)
     - tile-eco-2
   * - tile instances
     - ``u_tile0`` to ``u_tile7``, tile t with its origin at x = 1.8 + 90t µm, y = 9.6 µm, all in R0
     - top-eco-1
   * - bump grid
     - 16 columns at x = 22.5 + 45k µm and 5 rows at y = 22.5 + 45i µm, 20 µm pads
     - top-eco-1
   * - signal layers of the top
     - M2 to M7, with M8 and M9 for power only
     - top-eco-1
   * - signal layers of the tile
     - M2 to M6, with M6 also its top supply layer
     - tile-eco-2

The coalescer must be placed so that its bump columns and rows fall on the chip's bump grid. The top's
LEF abstract blocks every layer from M1 to M9 over the whole die, so the chip routes no signal over
the coalescer. Because all tiles share one orientation, each tile sees its bumps at the same offsets
(20.7 µm and 65.7 µm from its west edge), and one IR map of the tile applies to every instance once the
top's drop at that instance is added.

Pins
----

Each top port whose net reaches a single tile pin lies on the die edge facing that pin, on the same
layer and at the same x (south and north) or y (west and east). The ports of the memory side, the
register port, the clocks, the resets, the scan enable and the top's own scan chains lie together at
the centre of the north edge at a 0.108 µm pitch. Pins are 0.2 µm long. The positions below are those
of top-eco-1, whose floorplan is top-route-3's, and top-route-4 keeps the same ports on each edge
(1,224 at the north centre).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - position (µm)
     - pins
   * - south
     - ``in_valid``, ``in_ready``, ``in_addr``, ``in_data``, ``in_be`` of tile t
     - M3, M5
     - under tile t, x = 1.8 + 90t to 88.2 + 90t
     - 4,368
   * - north, over each tile
     - ``scan_in`` and ``scan_out`` bits 8t to 8t+7 (tile t's chains)
     - M3, M5
     - x = 6.6 to 713.4
     - 128
   * - north, centre
     - ``mem_*``
     - M3, M5
     - x = 293.9 to 426.0
     - 1,112
   * - north, centre
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - M3, M5
     - x = 354.0 to 362.2
     - 77
   * - north, centre
     - ``clk`` (M5), ``rst_n`` (M3), ``scan_en`` (M5)
     - M3, M5
     - x = 362.3 to 362.5
     - 3
   * - north, centre
     - ``scan_in`` and ``scan_out`` bits 64 to 83 (the top's chains)
     - M3, M5
     - x = 362.6 to 365.9
     - 32
   * - west
     - ``rr_in_valid`` (M4), ``rr_in_data``
     - M4, M6
     - y = 72.4 to 131.7, level with ``u_tile0``'s pins
     - 257
   * - east
     - ``rr_out_valid`` (M4), ``rr_out_data``
     - M4, M6
     - y = 72.4 to 131.7, level with ``u_tile7``'s pins
     - 257

The tile's own pins, which the chip does not connect, are 546 on its south edge, 368 on its north edge
with the clock pin at its centre (x = 43.2 µm), and 257 on each of its west and east edges in a band
over its upper half (tile-eco-2).

Supply
------

The coalescer has one supply pair, VDD and VSS, at 0.70 V nominal (0.63 V at SS and 0.77 V at FF).
The chip's grid connects to the top's M9 straps, which lie under the bump columns and run nearly the
full height of the die. The columns alternate, VDD at x = 22.5 + 90j µm and VSS at x = 67.5 + 90j µm, so
each 90 µm slot holds one column of each.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - run
   * - M9
     - a group of 7 straps of 2.0 µm at a 6.4 µm pitch, centred on each bump column (x ± 19.2 µm),
       since the deck allows no M9 wider than 2 µm
     - top-eco-1
   * - M8
     - VDD and VSS straps of 2.0 µm, 1.0 µm apart, one pair per 6.0 µm across the die, and a pair of
       0.8 µm straps near the south edge, under the tiles
     - top-eco-1
   * - M7
     - 0.544 µm straps over each tile, one pair per 2.16 µm, dropping onto the tile's M6 straps, and
       straps of the same width over the switch strip and the south margin, one in each gap between
       a tile's groups of south pins
     - top-eco-1
   * - M6 (tile)
     - the tile's supply pins, straps across its width, one VDD and VSS pair per 10.8 µm
     - tile-eco-2

Each bump is modelled in sign-off as nine feed points, on the three M9 straps under its pad at
y = -6, 0 and +6 µm from the bump's centre, which gives 360 feed points on each rail. The package and
the bumps themselves are outside the drop budget.

The static drop budget is 3% of 0.70 V (21.0 mV) on each rail, tile and top together, at 1.25 times the
peak workload's power. At the measured power that is 2.4%, of which the top takes 1.6% and each tile
0.8%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - top power, workload activity
     - 298 mW
     - top-route-3
   * - top's own drop at the workload's power
     - 1.38% on VDD (9.69 mV), 1.21% on VSS (8.46 mV), against 1.6%
     - top-route-3
   * - tile power, workload activity at TT
     - 32.4 mW
     - tile-eco-2
   * - tile's own drop at the workload's power
     - 0.36% on VDD, 0.42% on VSS (2.96 mV), against 0.8%
     - tile-eco-2
   * - each tile instance at 1.25 times the power (IR map)
     - worst 11.89 mV (1.70%) on VSS at ``u_tile0`` and 10.88 mV (1.55%) on VDD at ``u_tile7``,
       against 21.0 mV
     - top-route-3 with tile-eco-2

The IR map of each tile instance and rail is part of the hand-off (one CSV a rail and instance, in
the top's coordinates, with a table of the worst drop of each).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``scan``
     - drives
   * - ``clk``
     - north centre, x = 362.3 µm, M5
     - 889 ps (1.125 GHz)
     - 10 ns
     - the eight tiles and the top's core logic
   * - ``reg_clk``
     - north centre, x = 354.0 µm, M3
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
     - the register front end (79 flops)

The timing views give the insertion delay from each clock pin to the registers, as the least and
the largest latency over the registers (rising edge, ps). The tile's values are those the top's tree
balances against.

.. list-table::
   :header-rows: 1

   * - pin
     - SS
     - TT
     - FF
     - run
   * - ``coal_top/clk``
     - 476.8 to 744.0
     - not yet measured
     - not yet measured
     - top-eco-1
   * - ``coal_top/reg_clk``
     - 76.7 to 91.3
     - not yet measured
     - not yet measured
     - top-eco-1
   * - ``coal_tile/clk``
     - 179.7 to 231.1
     - 137.0 to 178.1
     - 112.4 to 147.9
     - tile-eco-2

The spread of the top's ``clk`` latency is the skew of its tree, which is open (see Open items). The
top's values come from its SS timing model. Its TT and FF models are written by the same target and
have not been written for top-eco-1.

``reg_clk`` and ``clk`` are asynchronous. The coalescer bounds its internal crossings with
``set_max_delay`` of 889 ps and no hold check, and the chip's constraints must not time paths between
the two clocks as synchronous.

Port budgets
------------

Every port budget counts from the mean clock arrival at the coalescer's registers. The SDC takes as
its reference the register whose clock arrives nearest that mean at every corner, and the delays of
the table are set against that register's clock pin, so the chip must budget its own side from the
same point, which lies at the top's mean ``clk`` latency after the clock pin. Minimum delays are 0.
The chip's drivers must be no weaker than ``BUFx4_ASAP7_75t_L`` and its load on each output no more
than 10 fF, because the coalescer is timed with these.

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
   * - ``scan_in``, ``scan_out`` bits 0 to 82
     - 250 ps in ``func``, 4.0 ns in ``scan``
     - ``clk``
   * - ``scan_in[83]``, ``scan_out[83]``
     - 250 ps in ``func``, 4.0 ns in ``scan``
     - ``reg_clk``

The raw resets ``rst_n`` and ``reg_rst_n`` have no budget. Each enters only reset synchronizers
(``reg_rst_n`` one in ``reg_clk`` and one in ``clk``), and the path is bounded by ``set_max_delay`` of
889 ps with no hold check.

Resets
------

Both resets are raw, asynchronous and active low, and the top synchronizes each of them itself, so the
chip needs no reset synchronizer for the coalescer.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - path inside
     - minimum length
   * - ``rst_n``
     - ``clk``
     - two synchronizer flops and two pipeline stages to each tile and to the top's core logic
     - 8 ``clk`` cycles with ``clk`` running
   * - ``reg_rst_n``
     - ``reg_clk``
     - two synchronizer flops to the register front end, and two ``clk`` flops that tell the register
       master when the front end is in reset
     - 8 ``reg_clk`` cycles with ``reg_clk`` running

At power-up both resets must be asserted, and ``rst_n`` must be released no earlier than
``reg_rst_n``, so at least 8 ``reg_clk`` cycles (40 ns, 45 ``clk`` cycles) after both were asserted.
The reason is the core side's request synchronizer, which has no reset and is only cleared through the
register side. After power-up either reset may be asserted alone, or both together and released in
either order, with the outcomes that the interface specification gives.

Counting the ``clk`` edge at which raw ``rst_n`` is first sampled low as edge 1, the core logic is in
reset just after edge 4, and ``in_ready`` and ``mem_valid`` are low from edge 4 on. After the release
the core leaves reset just after the fourth edge in the same way, and ``in_ready`` rises after the
fifth. On the register side, ``reg_ack`` is low from the second ``reg_clk`` edge.

Scan
----

The design has full scan with 84 chains, each within one clock domain. In mode ``scan``, ``scan_en``
is held at 1 and both clocks run at 10 ns. ``scan_en`` is also the test enable of every clock gate,
so shift reaches every bank. Bit n of ``scan_in`` is the input of chain n and bit n of ``scan_out``
its output, and the chip connects each pair to its test access.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - flops a chain
     - clock
     - run
   * - 8t to 8t+6
     - chains 0 to 6 of tile t
     - 797
     - ``clk``
     - tile-eco-2
   * - 8t+7
     - chain 7 of tile t
     - 794
     - ``clk``
     - tile-eco-2
   * - 64 to 81
     - the top's chains
     - 935
     - ``clk``
     - top-cts-15
   * - 82
     - the top's last ``clk`` chain
     - 924
     - ``clk``
     - top-cts-15
   * - 83
     - the top's register-side chain
     - 79
     - ``reg_clk``
     - top-cts-15

Each tile holds 6,373 scan flops and the top 17,833 of its own (17,754 on ``clk``), against a limit of
1,000 flops a chain. The project's scan shift simulation shifts zeros, ones and random bits through
the tile's 8 chains (tile-route-9). On the top it has run on top-route-3's 80 chains, before the
top's six-row input buffers, and not yet on the 84 chains.

Register map
------------

The register port is a four-phase handshake in ``reg_clk``, given in the interface specification.
``reg_addr[7:4]`` selects tile 0 to 7, or 8 for the top, and ``reg_addr[3:0]`` the register. The top
address of a tile register is 16t + a, so ``CNT_FOLDS`` of tile 6 is at 0x65.

.. list-table::
   :header-rows: 1

   * - register
     - top address
     - access
     - reset
     - meaning
   * - ``CTRL``
     - 16t + 0
     - read/write
     - 1
     - bit 0 enables ingress, the other bits read 0
   * - ``REGION_BASE``
     - 16t + 1
     - read/write
     - 0x0000_0000
     - lowest address of the tile's region
   * - ``REGION_LIMIT``
     - 16t + 2
     - read/write
     - 0xFFFF_FFFF
     - highest address of the tile's region
   * - ``CNT_UPDATES``
     - 16t + 3
     - read, write clears
     - 0
     - non-null updates
   * - ``CNT_WORDS``
     - 16t + 4
     - read, write clears
     - 0
     - merged words sent
   * - ``CNT_FOLDS``
     - 16t + 5
     - read, write clears
     - 0
     - boundary folds
   * - ``CNT_NULLS``
     - 16t + 6
     - read, write clears
     - 0
     - null updates
   * - unused
     - 16t + 7 to 16t + 15
     - read 0
     -
     - writes ignored
   * - ``STATUS``
     - 0x80
     - read only
     - 0
     - bits 7:0 input buffer t not empty, bits 11:8 port FIFO p not empty
   * - unused
     - 0x81 to 0xFF
     - read 0
     -
     - writes ignored, still acknowledged

Views
-----

``make handoff`` builds every view of both levels into one folder from the final databases and
writes a manifest with each file's size, its SHA-256, and the database and commit it came from. It
then reads each view back once with the tool that integration would use. OpenROAD reads both LEF
abstracts and the six Liberty models and checks that every LEF pin is in each model, OpenSTA links
each level's netlist with its SPEF at all three corners (the top over the tile's models) and finds
every driven net annotated, and KLayout opens the top's GDS and counts the tile cell's placements.
The target fails when any read fails, and it shows that the reads refuse a truncated Liberty model, a
truncated SPEF and a layout with seven tile placements or with a second tile cell.

.. list-table::
   :header-rows: 1

   * - view
     - files of each level
     - corner
   * - layout
     - ``coal_top.gds`` (the tile placed eight times in R0, one copy of its layout), ``coal_tile.gds``
     -
   * - abstract
     - ``coal_top.lef``, ``coal_tile.lef``
     -
   * - timing model
     - ``<level>_SS.lib``
     - SS, 0.63 V, 100 °C
   * - timing model
     - ``<level>_TT.lib``
     - TT, 0.70 V, 25 °C
   * - timing model
     - ``<level>_FF.lib``
     - FF, 0.77 V, 0 °C
   * - netlist
     - ``<level>.v``
     -
   * - parasitics
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - one extraction with the kit's rules, the same for every corner
   * - constraints
     - ``<level>_func.sdc``, ``<level>_scan.sdc``
     - mode ``func`` and mode ``scan``
   * - IR map
     - ``ir_map/u_tile<t>_<rail>.csv`` and ``ir_map/ir_map.txt``
     - 1.25 times the workload's power

Each timing model is written in a session of its own corner from the routed database, with the
level's ``func`` constraints less their driving cells, because the model would otherwise count a
port's driver into every arc, and with the parasitics extracted from the routed wires. The top's
models are written over the tile's model of the same corner. The models cover mode ``func``; shift
timing needs the netlists, the SPEF and the ``scan`` constraints.

The model that the timer writes gives each output one arc from its clock, the late arrival, and
leaves the derates out of its setup and hold values, while a level above derates the model's delay
arcs but not its checks. Both levels' models are therefore rewritten after they are written
(``flow/lib/timing_model.tcl``). Every clock-to-output and reset-to-output arc gets an early twin 1 ps
under the measured early arrival, marked ``min_delay_flag`` and ``sdf_cond : "early"``, because
OpenSTA keeps only the first of two arcs with the same pins and conditions. Every check value rises
to its margin measured with the derates on and the clock uncertainty at zero, since the level above
adds its own uncertainty. On tile-route-4 the tile's model holds 583 early arcs a corner. On
top-eco-1 over those tile models the top's holds 1,486, with 18,976 check values raised by up to
48.7 ps at SS, 34.5 ps at TT and 27.7 ps at FF. At FF the early arcs of five outputs of each kind
(``mem_*``, ``rr_out_*``, ``reg_ack``) stand exactly 1 ps under the arrivals that the top's own
session reports.

Three properties of the models need care in a chip flow. The bound on each asynchronous reset
(``set_max_delay -ignore_clock_latency 889`` on ``rst_n`` and ``reg_rst_n``) becomes setup and hold
checks against the port's clock (``rst_n`` at FF: setup -307 ps, hold 296 ps), though the SDC only
bounds the reset and times no hold on it, so the chip times the reset against a clock edge. The crossings between ``clk`` and ``reg_clk`` are not in the
model, so every port is checked against one clock. The early twins copy the late arcs' output slews,
which the chip then sees on hold paths as well.

The constraints source the sign-off tool's helper for the mean clock arrival (``at_mean_arrival``),
which sets each port budget against the reference register's clock pin. A chip flow without that
helper must give the same reference itself.

Open items
----------

The coalescer is not signed off. These items stand open, each with its figure.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - top setup and hold (sign-off)
     - setup -16.9 ps at SS (33 endpoints, TNS -0.18 ns, worst from ``mem_ready[1]``), hold -12.1 ps
       at SS, -8.3 ps at TT, -21.9 ps at FF (109 endpoints), both modes
     - top-eco-1
   * - top slew (limit 0.32 ns)
     - 68 pins over at SS (worst 0.367 ns), 50 at TT, 73 at FF (worst 0.380 ns)
     - top-eco-1
   * - top clock tree (limit 60 ps of skew and 60 ps of slew at TT)
     - skew 247.6 ps at SS, 196.0 ps at TT, 163.0 ps at FF, slew 253.2 ps at TT
     - top-route-3
   * - top routing
     - 206 router violations, all signal wires against supply shapes at the die's edges and beside
       the tiles, and 98 traced shorts of VSS to north pins under core straps
     - top-route-3
   * - top DRC
     - 64,348 V6 spacing markers in the grid's M6 to M7 via arrays, 94 M5 markers at the north edge,
       36 spacing and bend markers at the west and south edges
     - top-route-3
   * - top LVS
     - two supply shorts, VSS to ``mem_addr`` pins and VDD to ``rr_in_data`` pins
     - top-route-3
   * - the top of top-route-4
     - globally routed with no overflow, setup +0.01 ps and hold +4.0 ps after repair, not yet
       detail-routed
     - top-route-4
   * - tile slew (limit 0.32 ns)
     - one net, ``net1995``, 6 pins over at SS (0.3207 ns), 25 at TT, 55 at FF (0.3404 ns)
     - tile-eco-2
   * - tile clock slew (limit 60 ps at TT)
     - 84.8 ps at the input of ``clkbuf_leaf_0_clk``
     - tile-route-3 (tile-eco-2 keeps its clock network)
   * - timing across the hierarchy (flat)
     - hold -30.7 ps from the tiles into the top at FF, about 13 ps worse than sign-off on the tile's
       views, and setup -11.5 ps inside the top at SS
     - top-eco-1 with tile-eco-2
   * - the top's constraint audits in sign-off
     - not finished, since they time each of the 6,236 ports in turn, twice a mode, which takes more
       than seven hours
     - top-route-3
   * - reset synchronizers' first stages
     - the project's own constraint check counts them unconstrained (bounded by ``set_max_delay``
       only), where sign-off's constrained check passes them
     - top-route-3
   * - supply pins of the top's abstract
     - the LEF abstract gives VDD and VSS only as the ends of the M1, M2 and M8 straps at the west
       edge, not as the M9 straps that the chip connects to
     - top-eco-1
