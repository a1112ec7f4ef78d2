Top size 1: under the synthesis bar
===================================

The top synthesized to 52,676 cells against signoff's bar of 39,000 (1.5 times the 26,000 planned).
A breakdown from a synthesis that keeps the hierarchy showed where they were: 6,272 BUFx2 that ABC's
delay script adds as fanout trees, about four cells a bit in the input buffers' rotation of incoming
words (two cascaded 2:1 stages, 8,728 cells over eight buffers), and an arbiter that counted over all
32 priority positions although each tile holds at most one.

Three changes, each with its own reason, brought the count down. The top maps with the kit's delay
script less its closing ``buffer``, ``upsize`` and ``dnsize`` steps
(``flow/lib/abc_speed_unbuffered.script``), since placement repairs fanout on the real wires. The
rotation is decoded once into a one-hot select, so each slot bit is one four-way AND-OR, and the
arbiter ranks each tile against the other seven. A SAT proof matched the old and new rotation for
every occupancy the buffer can reach, and a Yosys equivalence check matched the two arbiters on all
500 compared signals. The tile keeps the full delay script, and its netlist came out byte for byte
the same.

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - flops
     - BUFx2
   * - before
     - 52,676
     - 13,278
     - 6,272
   * - script without buffering
     - 42,379
     - 13,310
     - 16
   * - and one-hot rotation
     - 37,960
     - 13,310
     - 16
   * - and arbiter ranking
     - 37,272
     - 13,310
     - 16

The packing rows were sized like the tile's staging, throughput first. With the same top bench:

.. list-table::
   :header-rows: 1

   * - rows
     - lowest tile's batches a cycle
     - other runs
     - cells
   * - 2
     - 0.983
     - ``heavy_light``, ``starve`` and ``shared_port`` fail
     - 27,296
   * - 3
     - 0.981
     - pass
     - 30,536
   * - 4
     - 1.000
     - pass
     - 37,272

Four rows stay. A trial placement of the new netlist (slow corner, ideal clocks, the placed tile's
views) missed setup by 16.7 ps on ``mem_ready`` to the port FIFOs' ``in_order`` flops, a path that
the old netlist had met by 0.6 ps with ABC's sizing. That path is reworked separately. Not run here:
the clock tree and routing of the top.
