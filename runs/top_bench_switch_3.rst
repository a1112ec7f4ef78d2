Top bench switch 3: randomly sized loads at 16 words a cycle and the input buffer's depth
=========================================================================================

The top bench's random sets repeat one list of four sizes on every tile, in phase, so their beats
pack the same way in every period. A load whose sizes are drawn afresh every cycle within the
requirement's windows held tiles below one batch a cycle. In that load every tile offers a batch in
every cycle with every ``mem_ready`` high. The tiles are taken in a random order, and each gets a size
up to the least of eight words, 16 less its last three accepted batches, and 64 less the words
accepted in the last three cycles and the sizes already drawn in this cycle. Half the draws take that
whole room. The bench now has this load as case R of ``switch_loads`` (six loads of 4,000 cycles) and
as the last load of ``shared_port`` (4,000 cycles). On 36874ca's parent (5de4e70, four rows)::

   random sizes in every window: lowest tile 0.9978 batches a cycle, 3.997 words a beat, 15.989 words a cycle
   BENCH FAIL shared_port: tile 1 accepted 3998 batches in 4000 cycles, below one a cycle (cycle 11512)
   case R5: lowest tile 0.9970 batches a cycle, 3.997 words a beat, 15.986 words a cycle

The ports took four beats in nearly every cycle, at 3.997 words a beat. The arbiter serves a partial
beat when fewer than four tiles have a fuller beat waiting, and each such beat leaves one to three
slots unused. At 16 words a cycle no slot is spare, so the words behind build a backlog of full rows
in the busy tiles' buffers. With four rows the buffer filled, ``out_ready`` fell and admission
lowered ``in_ready``. The count of slots in the specification covered only lone words that leave
after the wait, not these earlier partial beats, so its claim for loads up to 16 words a cycle did
not follow from it.

We ran the bench with the buffer's ``ROWS`` parameter at 4, 5 and 6 on scratch copies (everything
else as on 5de4e70). Lowest tile, batches a cycle:

.. list-table::
   :header-rows: 1

   * - rows
     - ``switch_loads`` R0 to R5 (seed 13)
     - ``shared_port`` seed 5
     - ``shared_port`` seed 7
     - synthesized top cells
   * - 4
     - 0.9978, 0.9975, 0.9978, 0.9980, 0.9982, 0.9970
     - 0.9978
     - 0.9982
     - 37,820
   * - 5
     - 1.0000, 0.9998, 1.0000, 1.0000, 0.9998, 1.0000
     - 1.0000
     - 0.9998
     - not synthesized
   * - 6
     - 1.0000 in every load
     - 1.0000
     - 1.0000
     - 45,485

The fix (36874ca) gives each input buffer six rows. On its RTL, ``switch_loads`` on seeds 1 to 12
reads 1.0000 in all 72 loads of case R (288,000 cycles), and a scratch copy with 40,000-cycle loads
in ``shared_port`` reads 1.0000 on seeds 5, 21, 22 and 23 (15.997 words a cycle). The twelve
sign-off runs of the top bench pass, 33.8 s together on one core of this machine. Each buffer maps
to 3,731 cells on its own against 3,193 with four rows (the flow's synthesis script run on the
module alone), and the flattened top to 45,485 cells with 17,825 flops.

Cases G and H, lone words further apart than the partial beat's wait, stay below one batch a cycle
as derived: at seed 13 tiles 0 to 3 take 0.9915 (G) and 0.9955 (H), against 0.9905 and 0.9945 with
four rows. Depth does not help there, because each lone word leaves in a beat of its own.

Not run: a proof that six rows carry every load inside the windows, and randomly sized loads with
``mem_ready`` stalls. The 5-row point was not synthesized.
