Top clock tree 11: launch groups held further ahead of the balance target
=========================================================================

The tree stage and the global route of top-cts-10, from its detailed placement, with one change:
a register group whose launch paths cannot take its pads may now stay 60 ps ahead of the balance
target (``clock_launch_lead``, 20 ps before). In top-cts-10 the bound, not the launch slack,
decided the pads of the reset and grant registers' groups: seven pads each, and setup misses of
about 25 ps on their paths once the global route's wires were in. Eight threads, alone on the
machine but for a CI run. Every figure is on placement or global-route estimates. The run was made
on 153c2e4 with the lead changed in the working tree; fa90c53 commits that setting, and its other
change, the detailed route's thread count, is not read by the tree stage or the global route.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-10 (lead 20 ps)
     - top-cts-11 (lead 60 ps)
   * - balance: pads; groups held back in the second round
     - 1,643; 8
     - 1,570; 44
   * - registers' arrivals at SS after the balance
     - 627.9 to 710.3 ps
     - 608.7 to 710.3 ps
   * - after the tree stage: setup, hold
     - +0.23 ps; -17.67 ps (TNS -536 ps)
     - -2.77 ps; -21.14 ps (TNS -1,398 ps)
   * - global route: extra iterations, overflow
     - 11, 0
     - 13, 0
   * - before repair: setup (endpoints), hold
     - -120.25 ps (6,305), -33.19 ps
     - -113.83 ps (5,241), -33.91 ps
   * - after setup repair: setup (endpoints)
     - -25.41 ps (257)
     - -13.01 ps (96)
   * - hold endpoints into hold repair
     - 705
     - 1,607
   * - after repair: setup (TNS), hold
     - -25.41 ps (-2,057 ps), -4.94 ps
     - -13.01 ps (-573.6 ps), +0.21 ps
   * - stage time: tree, global route
     - 1,013 s, 1,649 s
     - 1,117 s, 2,300 s

The worst setup paths left start at ``input_slice[6].u_input_buffer.read_row[2]_reg`` (-13.01 and
-12.12 ps) and at the grant registers (``tile_grant[23]``, ``[27]``, ``[7]``: -12.89 to -12.11 ps).
The hold that the earlier groups leave is repaired at the global route with no miss left.

The setting is kept (the flow's value is now 60 ps). Not run: the detailed route of this
database, whose build folder was a trial's.
