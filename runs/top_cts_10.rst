Top clock tree 10: the top over the signed-off tile's views
============================================================

The top from synthesis to global route on the flow of b22945f, over the views of tile-route-7
(32fca79, SIGNOFF PASS), each corner written in a run of its own. The change from top-cts-9 is
that the tree stage's hold repair keeps 40 ps of setup slack (``hold_setup_margin``), so that it
no longer puts a hold cell on a path that the global route's wires will make critical; the tile's
views now carry the hold cells on its valid registers. Eight threads on the machine's 15 cores,
beside the tile's sign-off run. Every figure is on placement or global-route estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-9
     - top-cts-10
   * - clock balance: groups, pads, registers' arrivals at SS
     - not recorded
     - 353 groups, 1,643 pads (2 at each tile's clock pin), 627.9 to 710.3 ps (median 667.3);
       78 groups held back by their launch slack in the first round, 8 in the second
   * - hold cells in the tree stage (HB4xp67)
     - 5,588
     - 4,466
   * - after the tree stage: setup, hold
     - hold misses at the valid inputs (``u_tile0/rr_in_valid`` -19.9 ps)
     - +0.23 ps; -17.67 ps (TNS -536 ps), the ingress buses into the tiles (``u_tile5/in_data[5]``,
       whose hold check in the view is 102.1 ps at FF), which the 40 ps setup margin kept from repair
   * - global route: extra iterations, overflow
     - 12, 0
     - 11, 0 (busiest layer M4 at 32.8%, 1,344,258 um of wire)
   * - before repair: setup, hold
     - -101.3 ps, -30.8 ps
     - -120.25 ps (6,305 endpoints), -33.19 ps (705 endpoints)
   * - after repair: setup, hold
     - -24.75 ps (TNS -71.7 ps, 4 endpoints), -7.10 ps
     - -25.41 ps (TNS -2,057 ps, 257 endpoints), -4.94 ps
   * - hold cells after the global route
     - not recorded
     - 5,130 (664 more)
   * - instances after global route
     - 71,684
     - 71,042
   * - stage time: tree, global route
     - 1,718 s, 2,441 s (earlier machine)
     - 1,013 s, 1,649 s

The valid inputs are no longer among the misses: the tile's hold cells on its valid registers
opened their window, as the tile's ECO intended.

Worst setup paths after repair
------------------------------

- -25.41 ps: ``tile_grant[24]_reg`` into ``input_slice[6]...storage[2].word[3].stored[26]_reg``.
  The grant register is clocked at 686 ps (SS) behind seven balance pads, and the path ends in an
  HB4xp67 from the global route's hold repair that takes 86.6 ps at SS.
- -25.37 and -24.85 ps: the port FIFOs' ``read_slot`` registers to ``mem_data`` outputs.
- -24.53 ps: ``u_reset_pipeline.final_stage[2].tile_rst_q_reg`` through ``u_tile2``'s arc from
  ``rst_n`` to ``out_word_valid[2]`` (335 ps in the view) into a slot gate's enable, as in
  top-cts-9. On the tree stage's database the reset registers of tiles 0, 2 and 7 launch with 1.0
  to 3.2 ps of setup slack and 15.6 to 19.8 ps of hold slack (SS and FF loaded); their group of ten registers
  stands behind seven pads (675 ps at SS), while the slot gate is clocked at 485 ps.

Cause and next step
-------------------

Both launch-side misses are groups that the balance padded against their launch slack: a group
whose paths cannot take the pads is still padded to within ``clock_launch_lead`` (20 ps) of the
target, which was set so that the grant registers did not stand far early. The lower bound belongs
to each group's hold slack, not to a fixed lead, and the hold repair of the global route stage
should keep a setup margin as the tree stage's does. Neither is tried in this run; top-cts-11
tries a longer lead instead.

Detailed routing starts from this database (top-route-5). Its placement is
``doc/images/coal_top_place.png`` (``make top-place-picture``): the switch strip's cells above
the tile row, densest at the centre under the north-edge ports.
