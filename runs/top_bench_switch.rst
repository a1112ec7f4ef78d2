Top bench switch: lone words from light tiles
=============================================

Loads under 16 words a cycle in which light tiles send a one-word batch now and then held busy tiles
below one batch a cycle. With every ``mem_ready`` high, ``switch_loads`` (seed 13) read::

   case A: lowest tile 0.9445 to 0.9585 batches a cycle   (tiles 0 to 3 at 3.5 words, tiles 4 to 7 a word every six cycles)
   case B: lowest tile 0.976                              (tiles 0 to 3 at 4 words, tile 4 a word every eight cycles)

A partial beat passed over ``AGE_LIMIT`` = 4 times turned overdue and left alone, so each lone word
took a whole beat. In case A the lone words took two thirds of a port a cycle, and the 3.33 ports
left carry 13.3 words against the 14 that tiles 0 to 3 send. Once a light tile's words share a beat
the load fits. A word seen by the arbiter in cycle t+1 turns overdue in t+1+``AGE_LIMIT``, and the
next word restarts its age if it comes by t+``AGE_LIMIT``, so words six and eight cycles apart need
``AGE_LIMIT`` of 8. The fix (24b40ac) sets it to 8 with a four-bit age.

.. list-table::
   :header-rows: 1

   * - ``AGE_LIMIT``
     - case A
     - case B
     - case D (a word every sixteen cycles)
   * - 4 (ea3369d)
     - 0.9445 to 0.9585
     - 0.976
     - not run
   * - 6 (trial, not kept)
     - 1.0000
     - 0.976
     - not run
   * - 7 (trial, not kept)
     - not recorded
     - 0.9925 in ``shared_port``'s eight-apart load
     - not run
   * - 8 (24b40ac)
     - 1.0000
     - 1.0000
     - 0.9885 (e9cc908)

The six random sets at 64 words in every four cycles run at 1.0000 before and after. ``shared_port``
now also runs cases A and B for 400 cycles each: on ea3369d's arbiter it fails (tile 0 took 378 of
400), on 24b40ac it passes. Case D stays in ``switch_loads`` as a listed miss, since a partial beat
that waits a bounded time cannot share a beat with a word that comes later than the wait. The trials
at 6 and 7 were runs of a scratch copy of the RTL, and their figures are not rerun on main.
