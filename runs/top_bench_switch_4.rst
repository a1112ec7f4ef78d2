Top bench switch 4: loads that fill the windows, and an urgent class in the arbiter
===================================================================================

Case R draws half of its sizes below the room, so it runs at about 15.99 words a cycle. A load that
fills the windows still held a tile below one batch a cycle with six-row buffers. In it every tile
offers a batch in every cycle with every ``mem_ready`` high, the tiles are taken in a random order,
and each gets the whole room (as in case R) with chance 90%, or else a size from zero up to it. A
tile whose last words were taken 12 or more cycles before draws first and gets at least one word.
The bench has this load as case W of ``switch_loads``, four loads of 40,000 cycles each at 16.00
words a cycle (197fee6). On dfd4812's RTL, in the whole ``switch_loads`` run at seed 13::

   case W0 tile 7 accepted 39996 batches in 40000 cycles (0.9999 a cycle), in_ready low 4 cycles
   BENCH FAIL switch_loads: lowest tile below one batch a cycle in case G at 0.9915, H at 0.9955,
   W0 at 0.9999, W1 at 0.9999, W2 at 1.0000, W3 at 1.0000

The lowest tiles of W0 to W3 took 39,996, 39,996, 39,998 and 39,998 batches (0.99990 to 0.99995),
with ``in_ready`` low in 22, 12, 8 and 9 tile-cycles. The figure is printed to five places from
2c59acc on, since four rounded these to 1.0000.

A monitor in a scratch copy of the bench printed the words held in each input buffer whenever an
``in_ready`` was low. Each stall came from a tile whose buffer held 17 to 21 words while others held
none to a few, with about 70 words held over the eight buffers. The ports lost almost no slot in the
steady state (the count of unused slots rose by about 3 per 10,000 cycles), so the total backlog was
steady and its spread was the fault. Tiles with three rows or more shared the first class in round
robin, so with five or more of them one missed a grant in turn, and a tile at four words a batch
never makes a miss up. The backlog wandered into one tile until its buffer filled.

Fix (2c59acc): each buffer also flags a fourth row, and tiles that hold four rows, or whose beat has
aged out, form an urgent class ahead of the tiles with three rows. Both classes keep round robin on
one pointer. The fullest buffers now drain first. Lowest tile at seed 13, on scratch copies with
``ROWS`` changed and nothing else (the same figures on 2c59acc's RTL and on 7cfdd4e's):

.. list-table::
   :header-rows: 1

   * - rows
     - R0 to R5
     - W0 to W3
     - G / H
     - ``shared_port`` seed 5
   * - 4
     - 0.99650 to 0.99825
     - 0.99557 to 0.99657
     - 0.99050 / 0.99450
     - 0.9978
   * - 5
     - 1.0000
     - 0.99970 to 0.99982
     - 0.99300 / 0.99550
     - 1.0000
   * - 6
     - 1.0000
     - 1.0000
     - 0.99350 / 0.99550
     - 1.0000

With six rows, the monitor's run of case W alone at seed 13 (160,000 cycles, on 2c59acc's RTL, not
repeated on 7cfdd4e) saw no buffer hold more than 20 words and no ``in_ready`` low. A first try with only the four-row tiles in the urgent class
carried case W but stopped the ``starve`` run at its watchdog: tiles 0, 1, 2 and 7 at four words a
batch hold four rows there once light words have taken their grants, so the light tiles' aged beats
never reached the top class. Aged beats are therefore urgent too.

That left a hazard found by reasoning: a beat held its age in the overdue class, which is now below
the urgent one, so a tile left with three rows behind four urgent tiles at four words a batch would
wait without limit. The ``starve`` run gained a phase for it (tiles 0, 1, 2 and 7 pushed past four
rows by light words from tiles 4 to 6, then tile 3 sending three four-word batches and stopping,
checked against the interface's bound of 128 cycles from egress, 138 from acceptance). It passes on
dfd4812 (45 cycles), fails on 2c59acc::

   BENCH FAIL starve: tile 3's three rows still wait 400 cycles after its last batch (cycle 2317)

and passes on 7cfdd4e, where a beat ages in every class but the urgent one (106 cycles).

On 7cfdd4e's RTL (bench scratch builds, Verilator):

- the twelve sign-off runs of the top bench pass;
- ``switch_loads`` on seeds 1 to 13 fails on cases G and H alone: case W reads 1.0000 in all 52 loads
  (2,080,000 cycles), case R in all 78, G 0.99250 to 0.99350 and H 0.99550;
- case W with the whole room taken at chance 80% and 95% and words up to 31 cycles apart
  (``window_full_chance`` and ``window_gap`` changed in a scratch copy) reads 1.0000 at seeds 5, 7,
  13 and 21 (32 loads of 40,000 cycles). Before the fix, dfd4812 read 0.9999 on seed 13 at 90%.

Not done: no proof that six rows and the urgent class carry every load inside the windows, no window
loads with ``mem_ready`` stalls, and the top is not yet laid out with this RTL. Cases G and H stay a
listed miss. Sign-off's function groups on 2c59acc (``--only lock,design,bench,coverage,mutants``)
passed, with the one survivor as before.
