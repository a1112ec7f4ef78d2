Top bench mutants: three survivors and the arbiter's wait
=========================================================

Sign-off's mutation check of the top (``--only mutants``, 8738621) passed at 29 of 30 and 18 of 20
but left three survivors in the top bench::

   survivor 3 (all): rtl/tile/coal_ingress.v:109: u_tile7.u_ingress.s0_words[443] inverted in
     's0_words[68*earlier+32 +: 4] != 4'b0000', in the logic of u_tile7.u_ingress.repeated
   survivor 93 (control): rtl/top/coal_port_fifo.v:135: memory_port[0].u_port_fifo.rst_n inverted in
     'if (!rst_n) begin', in the logic of memory_port[1].u_port_fifo.stay_stepped
   survivor 94 (control): rtl/tile/coal_admission.v:94: 'pending <= MAX_AHEAD + DRAIN_RATE *
     (DISTANCE_S4 - 1)' stuck at 1, in the logic of u_tile6.u_admission.fits_stalled

We also suspected that the bench would miss a change of the arbiter's ``AGE_LIMIT``. Each change
was put by hand into a scratch copy of the RTL and run through the twelve runs. All three survivors
and ``AGE_LIMIT`` = 9 passed every run. ``AGE_LIMIT`` = 7 already failed ``shared_port``, whose load
with lone words eight cycles apart fell to 0.9925 batches a cycle.

Survivor 3 makes tile 7 treat lane 6 as null, when lane 7 looks for an earlier lane at its address,
exactly when lane 6 enables byte 3 alone, and as live when lane 6 is null. The count in S0 is then
one high or one low. Only admission reads it, and none of the bench's lists came close enough to the
limits for one word to matter. ``count_phase`` now also runs the list 8,7,1,0,7,8,1,0,0, in which
every batch of fewer than eight words repeats its last address in lanes 6 and 7 with lane 6
enabling byte 3 alone. It averages under four words a batch, so every tile must take one batch a
cycle, and when the second seven-word batch is in S2 the whole pipeline holds 43 words against the
limit of 44. The mutant counts the one- and seven-word batches one high and tile 7 takes 135
batches in 150 cycles.

Survivor 93 clears port FIFO 1's ``stay_stepped`` in every cycle out of reset. When port 1's head has
waited for an earlier beat of its tile on another port, it then offers the beat a cycle after that
beat is taken instead of in the next cycle. No run held a tile's beats on two ports with the later
one standing still, so the lost cycle never showed. ``order`` now ends with a hand-over phase for two
tiles. Port 0 is held off while one tile sends 64 words, whose beats fill the FIFOs of ports 0 to 3
in turn. Once port 0 takes beats again, the tile must have a beat taken in every cycle until its
words are out, which covers the hand-over into each of the four ports.

``AGE_LIMIT`` = 9 gives 22 cycles in ``starve``, the top of the 13 to 22 bound, because the light word
there is always first among the overdue tiles. The bound counts a further cycle for a beat that
turns overdue behind others in round robin. ``starve`` now adds eight rounds in which tiles 0, 1, 2
and 7 send at exactly four words a cycle. They can never make up a grant that a light word takes, so
they soon hold three rows and are overdue in every cycle, which leaves the pointer past tile 7.
The lone words of tiles 3 to 6 then turn overdue together behind tiles 0 to 2, and tiles 4 to 6 wait
the extra cycle. The RTL reads 13 to 22 cycles and ``AGE_LIMIT`` = 9 reads 23.

Survivor 94 is equivalent. ``fits_stalled`` is read only while the pipeline is stalled, and its first
term already needs a total of at most 40 words, which is the known words plus ``pending``.
``scripts/stall_backlog.py`` searches the tile's word counts from S5 to egress with every merged
count, fold and ``out_ready`` left free. In every stalled cycle of its 844,796 states the known words
(the backlog, plus eight for a blocked drain) are at least 8, so the first term gives a ``pending``
of at most 32, within the second term's 36. The mutant cannot change ``in_ready``. Sign-off's own
proof did not finish within its minute, so 94 stays in its list as a survivor.

.. list-table::
   :header-rows: 1

   * - change (scratch copy of the RTL)
     - 8738621's bench
     - this bench (499dfb6)
   * - survivor 3
     - passes
     - fails ``heavy_light`` (tile 7 at 135 of 150)
   * - survivor 93
     - passes
     - fails both ``order`` runs (no beat after 3 in a row)
   * - survivor 94
     - passes
     - passes (equivalent)
   * - ``AGE_LIMIT`` = 9
     - passes (starve at 22)
     - fails ``starve`` (23 cycles)
   * - ``AGE_LIMIT`` = 7
     - fails ``shared_port`` (0.9925)
     - fails ``shared_port`` (0.9925)
   * - sign-off mutants, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20

The unmutated RTL passes every run. Sign-off's ``--only lock,design,bench,coverage,mutants`` on
499dfb6 passes design 14 of 14, bench 16 of 16 and coverage 510 of 510 lines and 270 of 270 branches,
with lock not applicable on this machine. The run took 21 minutes on three cores beside a layout
run, nearly all of it the mutants (1,258 s), and the twelve runs themselves take about 10 s. ``switch_loads``
still fails on case D alone at 0.9885. The hand mutations of survivors 3, 93 and 94 were made in
tile 7's ingress, port FIFO 1 and tile 6's admission only, as sign-off made them, and were not
repeated on other instances.
