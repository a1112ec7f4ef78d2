Top clock tree 15: 7cfdd4e's RTL over tile-route-9's views, to the global route
================================================================================

The top from synthesis on, with 7cfdd4e's RTL (six-row input buffers, the arbiter's urgent class,
``AGE_LIMIT`` = 31, twenty own scan chains) over the views of tile-route-9, rebuilt from an empty
build folder with the tile's unchanged inputs. The flow is that of dfd4812 (no flow file has
changed since), eight threads on cores 7 to 14, beside the tile's whole sign-off run for its
first 27 minutes. Every figure is on placement estimates unless it says otherwise.

Top-cts-14 (7746f5d's RTL) reached synthesis only: 45,489 cells with 17,825 flops, and a trial
placement of 36874ca's RTL had stopped in the scan stitch at fifteen ``clk`` chains of 1,184 flops,
which 7746f5d's twenty chains answer. Its build folder was lost with its machine.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-13 (24b40ac's RTL)
     - top-cts-15
   * - synthesized cells, flops
     - 37,775
     - 45,440, 17,833
   * - own scan chains
     - 15 on ``clk`` and one on ``reg_clk``
     - 18 of 935 and one of 924 on ``clk``, one of 79 on ``reg_clk``
   * - global placement setup (ideal clocks)
     - not recorded
     - -68.02 ps, TNS -34,449 ps
   * - placed setup, hold (after repair and detailed placement)
     - -6.48 ps
     - -17.78 ps (TNS -1,647.6 ps), +16.22 ps
   * - tree stage: setup before its repair
     - -120.46 ps (TNS -19,629 ps)
     - -136.27 ps (TNS -3,010 ps over 2,295 endpoints), worst at input buffer 3's slot gate enable
   * - tree stage repair
     - 92 hold buffers
     - 32 buffers and 183 resized cells for setup (+0.51 ps), then 742 hold buffers for 6,357
       endpoints from -93.9 ps (mostly scan inputs) to +4.0 ps
   * - after the tree stage: setup, hold
     - +3.37 ps, -1.28 ps
     - -1.05 ps (TNS -4.38 ps, ``input_slice[6].u_input_buffer.second_full_reg`` through the arbiter
       into ``u_arbiter.granted_position[5]_reg``), +0.17 ps
   * - utilization after the tree stage
     - not recorded
     - 61% (98,243 um2)
   * - global route: overflow
     - 0
     - 0 (22.1% of the M1 to M7 resources used, 1,439,959 um of wire)
   * - global route: setup, hold before its repair
     - not recorded
     - -131.12 ps (TNS -282,885 ps over 7,286 endpoints), hold -64.89 ps (7,706 endpoints)
   * - global route: setup after its setup repair
     - -0.05 ps (top-route-10)
     - -22.82 ps (TNS -137.7 ps over 9 endpoints), worst at ``u_tile0/rr_in_valid``; its hold repair
       was still running when the build was stopped

The placed worst paths are the bus path from input buffer 0's head row select (``read_row[0]``,
fanout 8 at 220 ps of slew) through the head beat's AND-OR into port 1's FIFO entries (-17.78 ps),
and ``tile_grant[16]`` into input buffer 4's storage rows (-15.29 ps). The tree stage's repair
closes both. The arbiter's new class adds one level to its ranking, and the path that it ends
(-1.05 ps after the tree stage) starts at a buffer's registered flag and ends at the round-robin
pointer. The tree stage's report gives the top's own registers 349 to 699 ps of clock latency at
SS, from the strip trunk and the delay chains that the clock script adds to balance the registers
against the tiles' views. The project's clock script was not run on this database.

From the reports (``3_place_timing.txt``, ``4_cts_timing.txt``, and the global route's log)::

   placed:       worst slack max -17.78   worst slack min 16.22   tns max -1647.61
   tree stage:   worst slack max -1.05    worst slack min 0.17    tns max -4.38
                 Endpoint: u_arbiter.granted_position[5]_reg  -1.05 slack (VIOLATED)
   global route: Total ... 22.12%   0 / 0 / 0 (overflow)
                    0* | ... | -131.115 | -6071.2 | -282885.4 | 7286 | memory_port[0].u_port_fifo.entry[0]...
                 final | ... |  -22.815 |  -137.7 |    -137.7 |    9 | u_tile0/rr_in_valid
                 [WARNING RSZ-0062] Unable to repair all setup violations.
                 [INFO RSZ-0046] Found 7706 endpoints with hold violations.

The global route's worst endpoints after its setup repair are the read-return bus's input into
``u_tile0``, where the top's 445 ps input budget meets the tile's own input budget. The route repair,
the legalization, the detailed route, the ECO, the GDS and sign-off were not run, so nothing is
measured on routed wires.

Stage times on this machine: synthesis 137 s, tile views 134 s (SS) and 122 s (FF), floorplan
388 s, global placement 448 s, scan stitch 13 s, repair 235 s, detailed placement 46 s, tree stage
2,255 s, global route and its setup repair about 30 minutes, its hold repair over 45 minutes
without finishing.
