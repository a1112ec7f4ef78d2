Top clock tree 9: hold repair with the kit's hold buffer
=========================================================

The top from its tree stage to global route on the flow of 14a95dc, over the views of tile-route-6
(b9ef5c3), in top-cts-8's build folder, whose stamps matched up to detailed placement. The only
change from top-cts-8 is that hold repair may take ``HB4xp67_ASAP7_75t_L`` (``hold_cells``), which
the fractional-drive rule keeps out of every other step. Seven cores (8 to 14), beside the tile's
ECO run. Every figure is on placement or global-route estimates.

Cause
-----

Hold repair takes the buffer with the most delay per area. With the LVT buffers alone that was
BUFx2, 12 ps at FF, and the 4,620 tile input pins that missed hold by 10 to 38 ps (the ingress
buses straight from the south ports, see top-cts-8) took 14,868 of them, after which global routing
ran 39 overflow iterations without clearing. The kit's four-stage hold buffer gives 29.6 ps (rise)
and 34.9 ps (fall) at FF for 1.4 times BUFx2's area, 290 ps per um2 against 166.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-8 (BUFx2)
     - top-cts-9 (HB4xp67)
   * - hold endpoints before repair, worst (FF)
     - 5,275, -83.3 ps
     - 5,275, -83.3 ps
   * - hold cells in the tree stage
     - 14,868
     - 5,588 (the repair's own line reads 197; the database holds 5,588 new ``hold*`` cells, all HB4xp67)
   * - hold misses at FF after the tree stage
     - not recorded
     - 9: ``u_tile0/rr_in_valid`` -19.9 ps and the eight tiles' ``in_valid`` down to -5.8 ps
   * - tree stage time
     - 2,403 s
     - 1,718 s
   * - global route: extra iterations against overflow
     - stopped after 39
     - 12, then 0 overflow (busiest layer M4 at 33.5%)
   * - global route: setup and hold before repair
     - not reached
     - -101.3 ps, -30.8 ps (226 slew and 19 fanout violations)
   * - after repair (293 buffers for slew, 48 for setup, 90 for hold)
     - not reached
     - setup -24.75 ps (TNS -71.7 ps, 4 endpoints), hold -7.10 ps at ``u_tile0/rr_in_valid``
   * - instances after global route (tiles and taps included)
     - 
     - 71,684
   * - global route stage time
     - stopped after 110 min
     - 2,441 s

On the tree stage's database, a bit of the ingress bus now reads (FF)::

   input_slice[4]...stored[13]_reg/CLK (reference register, early)     382.2 ps
   in_data[808] (in)                                                   382.7
   hold32276/Y (HB4xp67_ASAP7_75t_L)                         33.5      416.2
   input24745/Y (BUFx4_ASAP7_75t_L)                          17.7      433.9
   u_tile3/in_data[40]                                                 435.0 arrival
   u_tile3/clk 317.4 + uncertainty 8.0 + the view's hold check 87.4    412.8 required
                                                                        22.2 slack

The valid inputs
----------------

The nine misses left after the tree stage are the valid inputs, which no buffer on the top's side
can mend. ``u_tile0/rr_in_valid`` reads -19.9 ps of hold at FF and +24.1 ps of setup at SS, and a
buffer costs about 1.75 times at SS what it gives at FF. Inside the tile the pin's window runs from
the hold of ``rr_out_valid_reg`` (clocked 163 ps after the tile's clock pin at FF, behind the tree
builder's delay buffers) to the setup of the read-return banks' clock gate enables (clocked at 83
to 95 ps), and ``in_valid``'s likewise from the valid registers to the lanes' gate enables. The top's
derates between the budgets' reference register and the tile's clock pin close what is left. The
tile's ECO now puts hold cells on those registers' D pins alone (58db349, tile-eco-6).

Worst setup paths after the global route's repair
-------------------------------------------------

- -24.75 ps: ``u_reset_pipeline.final_stage[2].tile_rst_q_reg`` through ``u_tile2``'s arc from
  ``rst_n`` to ``out_word_valid[2]`` (336.4 ps in the view) into input buffer 2's slot gate enable
  (``storage[1].word[0].u_slot_gate.u_icg/ENA``). The reset register is clocked at 706.2 ps (SS,
  seven balance pads), the gate at 492.1 ps.
- -9.87 ps: ``tile_grant[8]_reg`` into input buffer 2's ``storage[0].word[0].stored[22]_reg/D``,
  through an HB4xp67 from the tree stage's hold repair that reads 113.4 ps at SS on the global
  route's wires. The tree stage's hold repair keeps only a setup margin of 0 on placement estimates.

Findings
--------

- The hold cell takes the top's hold repair from 14,868 cells to 5,588, and the global route clears
  its overflow in 12 iterations.
- Not run: detailed routing, the ECO and sign-off. The setup misses above and a setup margin for
  the hold repair are the next work at global route.
