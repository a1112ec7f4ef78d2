Top bench mutants 2: stale full-beat flags
==========================================

A one-line fault in the input buffer passed all twelve runs of the top bench on d545e18. In the
cycles without a push, ``coal_input_buffer`` stops updating ``first_full``::

   rtl/top/coal_input_buffer.v:170
     old: first_full <= |(full_held & read_next);
     new: ;

The flag then changes only when the tile pushes a beat. When a full head row leaves in a cycle in
which the tile sends nothing, the flag still says full, although the next row is the tile's last and
partial. The arbiter reads that partial row as a full beat and ranks it among the full beats in tile
order, ahead of any full beat of a higher-numbered tile. The interface specification's rule for beats
of several tiles puts every full beat ahead of every partial beat, so the fault is seen at the ports
as the order in which one port takes two tiles' beats.

No run showed it, because the rank between a full and a partial beat matters only when more beats
wait than the ports have room for, and the stale flag needs a tile that stops sending with a partial
row behind a full one. In the loads of ``heavy_light``, ``shared_port`` and ``starve`` the tiles
that hold partial rows send steadily, so a push soon refreshes the flag (this follows from the load
shapes and was not traced in the runs). The scoreboard checks each tile's words and order but not the
order between tiles.

We then emptied each of the other flag updates of the same branch (lines 166 to 172) in turn. All
but ``second_full`` (line 171) already failed some run. ``second_full`` is the rank of the row behind
a row on the bus, and it goes stale in the same way when a tile's full head row leaves without a
push and the tile is granted again in the next cycle.

Fix
---

``heavy_light`` now ends with a directed phase, ``full_before_partial``, in two cases. In each, every
``mem_ready`` is held low, and tiles 2 to 7 send twelve four-word batches eight cycles apart. Each
becomes one full beat and is granted alone to the first port with room, so port 0 holds tiles 2, 3
and 4 and ports 1 to 3 are full. Tiles 0 and 1 then send their batches. A new bench control,
``ready_beats``, raises port 0's ``mem_ready`` for a set number of beats while ``mem_valid`` is high,
and each such step frees that many entries in consecutive cycles. At the end every port is released,
the bench drains, and port 0's accepted beats (tile and word count) must match the expected list. By
the phase's timing no beat waits near the 31 cycles at which it would age (tile 1's beat waits about
16), which is worked out from the step delays and was not read from the arbiter.

.. list-table::
   :header-rows: 1

   * - case
     - tile 0 sends
     - tile 1 sends
     - port 0 steps
     - port 0 must take
   * - head row
     - 5 words (rows of 4 and 1)
     - 4 words
     - 1, 1, 1 beats
     - 2:4 3:4 4:4 0:4 1:4 0:1
   * - row behind the bus
     - 8 words and then 1 (rows of 4, 4 and 1)
     - 4 words
     - 1, 2, 1 beats
     - 2:4 3:4 4:4 0:4 0:4 1:4 0:1

In the first case tile 0's full row takes the first free entry in tile order, and at the second
entry tile 0 holds only its one-word row, so tile 1's full beat must win. In the second, tile 0's
three rows make it overdue for the first entry, the step of two then grants tile 0's second full row
and, in the next cycle, picks between tile 0's one-word row (behind the row on the bus) and tile 1's
full beat.

Results
-------

Each fault was put by hand into a scratch copy of the RTL, and the bench was built with Verilator
(``-O1``, the same simulator as the project's own bench targets, not sign-off's run) and run over the
twelve sign-off runs. With the final bench the two faults print::

   full before partial, head row: port 0 took tile:words 2:4 3:4 4:4 0:4 0:1 1:4, expected 2:4 3:4 4:4 0:4 1:4 0:1
   full before partial, row behind the bus: port 0 took tile:words 2:4 3:4 4:4 0:4 0:4 0:1 1:4, expected 2:4 3:4 4:4 0:4 0:4 1:4 0:1

.. list-table::
   :header-rows: 1

   * - RTL (scratch Verilator build)
     - d545e18's bench
     - 1df4d99's bench (head row case)
     - 2f48bc7's bench (both cases)
   * - unchanged
     - 12 of 12 pass
     - 12 of 12 pass; ``heavy_light`` passes at seeds 1 to 8
     - 12 of 12 pass; ``heavy_light`` passes at seeds 1 to 8
   * - line 170 (``first_full``) emptied
     - 12 of 12 pass
     - fails ``heavy_light`` at seeds 1 to 8, passes the other 11 runs
     - fails ``heavy_light`` (head row) at seeds 1 to 8
   * - line 171 (``second_full``) emptied
     - not run
     - 12 of 12 pass
     - fails ``heavy_light`` (row behind the bus) at seeds 1 to 8
   * - line 166 (``have_first``) emptied
     - not run
     - fails 11 runs (``mem_word_valid`` 0000 with ``mem_valid`` high)
     - not run
   * - line 167 (``have_second``) emptied
     - not run
     - fails 10 runs (``mem_word_valid`` 0000)
     - not run
   * - line 168 (``have_third``) emptied
     - not run
     - fails ``shared_port`` (a tile at 3,998 batches in 4,000 cycles)
     - not run
   * - line 169 (``have_fourth``) emptied
     - not run
     - fails 7 runs (lost and doubled beats)
     - not run
   * - line 172 (``took_beat``) emptied
     - not run
     - fails ``starve`` (a light word never reaches memory)
     - not run

The phase adds 524 cycles to ``heavy_light`` at seed 3, which now ends at cycle 5,807 of its
8,000-cycle watchdog. Sign-off's ``--only lock,design,bench,coverage,mutants`` on the top passes with
1df4d99's bench and again with 2f48bc7's (bench 16 of 16, lines 513 of 513, branches 270 of 270,
mutants 30 of 30 and 19 of 20, with survivor 94 as before).
The README's test command, run through ``.ci/run`` with an empty HOME on a clean clone at 0004b73,
ends with ``test: 3 passed, 0 failed`` after 16 minutes.
