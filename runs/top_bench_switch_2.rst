Top bench switch 2: lone words further apart than the partial beat's wait
=========================================================================

With ``AGE_LIMIT`` = 8 the switch still held busy tiles below one batch a cycle at 15 words a cycle,
when the light tiles' lone words came more than nine cycles apart. ``switch_loads`` (seed 13) on
029fc7c, with the two new cases, read::

   case D: lowest tile 0.9885 batches a cycle, 3.953 words a beat, 15.812 words a cycle
   case E: lowest tile 0.9875 batches a cycle, 3.700 words a beat, 14.802 words a cycle
   case F: lowest tile 0.9945 batches a cycle, 3.728 words a beat, 14.911 words a cycle

In case E tiles 4 to 7 each send a one-word batch every ten cycles (every eleven in case F) and tiles
0 to 3 make up 15 words a cycle. Each lone word turned overdue before the tile's next word came and
left alone in a beat, which leaves three slots unused. Four light tiles whose words come g cycles
apart then leave 12/g slots a cycle unused, against 16 - w to spare at w words a cycle, so any wait
shorter than the spacing loses throughput once the load is above 16 - 12/g.

We ran a scratch copy of the top bench in which every tile offers a batch every cycle for 1,500
cycles, tiles 4 to 7 each send a word every g cycles and tiles 0 to 3 fill the rest up to w words a
cycle, on copies of the arbiter with four values of ``AGE_LIMIT``. Lowest tile, batches a cycle:

.. list-table::
   :header-rows: 1

   * - load
     - 8 (four-bit age)
     - 15 (four-bit)
     - 20 (five-bit)
     - 31 (five-bit)
   * - 15 words a cycle, g = 10 and 11
     - 0.9880, 0.9953
     - 1.0000
     - 1.0000
     - 1.0000
   * - 15.5 words a cycle, g = 10 to 20
     - 0.9380 to 0.9887
     - 0.9753 to 0.9893 at g = 17 to 20
     - 1.0000
     - 1.0000
   * - 15.75 words a cycle, g = 9 to 40
     - 0.9253 to 0.9880
     - 0.9567 to 0.9893 at g = 17 to 40
     - 0.9687 to 0.9907 at g = 24 to 40
     - 0.9920 at g = 40
   * - 16 words a cycle, g = 9 to 64
     - 0.9167 to 0.9847
     - 0.9553 to 0.9853 at g = 16 to 64
     - 0.9587 to 0.9853 at g = 24 to 64
     - 0.9693 to 0.9853 at g = 32 to 64

Every other point ran at 1.0000, among them g = 6 and 8 at every value and all loads at 15 words a
cycle from g = 12 on. Each shortfall sits where the count of slots puts it: words at most
``AGE_LIMIT`` cycles apart fill their rows, a word one cycle later joins the beat in the cycle of its
grant (two to a beat), and further apart the load fails once it is above 16 - 12/g. The fix
(cb10138) sets ``AGE_LIMIT`` to 31, the largest value of a five-bit age, which carries every load of
at most 15.63 words a cycle. It adds 45 cells to the synthesized top (37,820 against 37,775) and
raises the memory-side bounds to a grant within 33 cycles and a first word within 128.

On cb10138 ``switch_loads`` reads 1.0000 in cases A, B, D, E and F and in the six random sets, and
0.9905 and 0.9945 in cases G (tiles 4 to 7 each a word every 40 cycles at 15.75 words a cycle) and H
(tile 4's words 33 cycles apart at 16 words a cycle), which stay as a listed miss. ``shared_port``
runs the ten-, eleven- and sixteen-cycle loads for 400 cycles each: on 029fc7c's arbiter it fails at
the ten-cycle load, on cb10138 it passes. ``starve`` measures its light tiles' words at 13 to 45
cycles after acceptance against the new bound of 45.

Not run: the sweep's loads with one light tile at 15.5 words a cycle and above (the scratch run stopped
early among them, and cases D and H stand for them on main), and any load with light tiles sending words in bursts other than one word. The
sweep ran on scratch copies of the RTL and bench, and only the ``switch_loads`` and ``shared_port``
figures above come from main.
