Protocol models
===============

Two parts of the design have ordering and replay rules that are easy to get wrong and hard to
reach in simulation. The register port hands a request and its completion across the
asynchronous ``reg_clk`` and ``clk`` domains, with a reset in each. The tile's flow control
decides admission from a registered backlog, holds one word back for the boundary merge, and
stalls every stage on one enable. We check both with explicit-state models written in Murphi and
run by rumur (``murphi/reg_port.m`` and ``murphi/tile_pipeline.m``). ``make model`` runs
``murphi/run.sh`` outside CI. It installs rumur when it is missing, compiles each verifier with
``cc -O2 -mcx16``, runs it on four threads with a limit of five minutes, and fails when a model
fails, runs over time or cannot be built.

In both models a message that a state does not expect is an error, every ``cover`` must be hit,
and rumur's deadlock check is on.

Register port model
-------------------

The model has the register-bus master, the front end and its two-flop done synchronizer in
``reg_clk``, and the request synchronizer, the core-side master, the done flop and the read-data
register in ``clk``. The master raises ``reg_req`` with a read or a write, drops it after
``reg_ack`` and waits for ``reg_ack`` to fall. The front end captures the command, raises the
request level once the synchronized done level is low, raises ``reg_ack`` when the synchronized
done level is high, and drops both when ``reg_req`` falls. The core-side master issues one tile
access when the synchronized request is high and done is low, and sets done and the read data
when the access ends. Done falls when the synchronized request falls.

The two clocks' edges interleave freely, so any ratio of the clocks is covered. Each reset can be
asserted at any time, alone or overlapping the other, up to three assertions on a path. Liveness
is checked on the states after the last one.

.. list-table:: Register port model sizes
   :header-rows: 1

   * - quantity
     - model
     - reason
   * - request identities
     - 4
     - enough for an abandoned request, the one after it and a spare
   * - core access, issue to done
     - 3 ``clk`` edges
     - request stage, tile, acknowledge stage
   * - register-side reset
     - 2 ``reg_clk`` edges and 5 ``clk`` edges
     - the least that passes, see below
   * - core reset at the logic
     - 2 ``clk`` edges
     - clears the master and the access in flight

The model checks these properties.

- Every acknowledged read returns the data of the access that executed for it, and every
  acknowledged write executed.
- ``reg_ack`` belongs to the current request, so no access is acknowledged twice.
- No access executes twice, except an access that had not completed when a core reset came, which
  is issued again after it.
- The core never samples the command in the cycle it changes, and the front end never captures
  read data in the cycle it changes.
- A write that reached the core domain executes (liveness).
- After the last reset every request is acknowledged (liveness).
- ``reg_ack`` is low in every cycle of the register-side reset.

It leaves out the contents of the registers, the top's own status block (an access with a shorter
completion), metastability beyond the choice of edge order, and power-up with unknown values,
which the four-state simulation covers.

Tile pipeline model
-------------------

The tile model runs cycle by cycle. One rule is one rising edge of ``clk``, with ``in_valid``,
``out_ready`` and the batch's contents as free inputs. It has the admission register
``in_ready``, the skid register, the stages before the boundary stage, the boundary stage
register with its word count, the held word, staging as a circular buffer with read pointer and
occupancy, the egress register and the virtual drain backlog. It has only the stall and the
bypasses that the specification states. Every stage before staging, and the held word, stops on
``advance``, which is high when the occupancy plus the boundary stage's count fits in staging. The
skid register takes a batch accepted in a stall cycle. The drain reads staging when the egress
register is free or being emptied.

We scaled the tile down to two lanes and two addresses, keeping the ratios of lanes to beat and of
staging to beat, and the latency slack above the shortest path.

.. list-table:: Tile model sizes
   :header-rows: 1

   * - quantity
     - tile
     - model
   * - updates per batch
     - 8
     - 2
   * - addresses, bytes per word
     - 32 bits, 4
     - 2 addresses, 2 bytes
   * - words per egress beat
     - 4
     - 1
   * - ``STAGE_BATCHES``, staging words
     - 2, 16
     - 2, 4
   * - stages before the boundary stage
     - S0 to S5 (6)
     - ingress, sort and run merge, compaction (3)
   * - count of a batch before its bound is registered
     - 8
     - 2
   * - first word at the port with nothing ahead
     - cycle 9
     - cycle 6
   * - latency limit
     - 14 cycles
     - 11 cycles
   * - words-ahead limit for admission
     - 16
     - 3 (4 fails)

A batch before the boundary stage is only its counts. The bound (distinct addresses among enabled
lanes) is chosen at ingress, and the exact count, which can be lower because of region nulls, is
chosen when the batch enters compaction. The words themselves are chosen when the batch reaches
the boundary stage. Nothing reads them earlier, so this loses nothing, and it keeps the state
space small. A two-word batch takes both addresses in order, a one-word batch either address.
Byte enables are 01 or 11 in a two-word batch and 01 in a one-word batch, which still gives every
pair of masks at a fold, because every word of a two-lane batch is its first or its last.

The backlog and admission follow the specification's description, written out as follows.

- In every cycle with ``out_ready`` high the backlog falls by one beat, but not below zero.
- A batch entering S1 adds its bound.
- When a batch's exact count is known the backlog falls by the unused part of its bound, but by
  no more than the part of that batch still in the backlog, which is the backlog after the drain
  less the bounds of the batches behind it, limited to the batch's own bound. Subtracting more
  would remove words of the batches behind it, and the backlog would stop being an upper bound.
- The next ``in_ready`` is computed from registers only. Starting from the backlog, we subtract
  one beat, add the bound of the batch in S0, subtract one beat, add eight (two in the model) when
  the skid register is full or ``in_ready`` is high, and subtract one beat, never going below
  zero. The result is the number of words ahead of a batch accepted in the next cycle when it
  enters S1, and it must not exceed the words-ahead limit.
- The skid term allows ``in_ready`` only when ``advance`` is high, or when the skid register is
  empty and ``in_ready`` was low, since a batch may have been accepted in a stall cycle.

The model checks these properties.

- Each word leaving the boundary stage for staging is the next word of the reference stream, or
  the fold of the last word of one worded batch with the first word of the next on the same
  address, with the newer batch's enabled bytes and the held word's others. Every expected word
  has been written when the tile is empty. This covers order, data by byte, loss and repeats.
- Staging and the drain keep that order (a word index at each staging entry).
- Staging never overflows, and the skid register is never written while full.
- A watched batch, picked at acceptance, has its first word at the port within the latency limit
  when ``out_ready`` is high from its acceptance on. A batch with no words has no latency.
- With ``out_ready`` high and ingress idle the tile empties within 13 cycles, and with
  ``out_ready`` high ``in_ready`` is never low for more than 2 cycles in a row. These bounded
  checks replace liveness, which takes several times longer than the search itself.
- With egress always ready, ``in_ready`` stays high while the accepted bounds average one beat a
  batch, with bursts of one word over (the scaled throughput requirement).
- With egress always ready, the held word of a batch accepted in the cycle after its predecessor
  is still there when the batch arrives, and a held word never survives an advancing cycle in
  which no batch entered S0.

The checks with egress always ready need ghost state that does not fit in the same five minutes
as back-pressure, so ``run.sh`` runs the model twice, with ``BACKPRESSURE`` true and false.

The model leaves out the sorter and the run merge (the bench checks them against the reference
model), the region registers (a region null appears only as a count below the bound), ``CTRL``,
the counters, the read-return bus, reset, and beats of more than one word. It does not check
that ``out_*`` data holds while ``out_valid`` is low.

Results
-------

.. list-table:: Model runs, four threads
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``reg_port``
     - 130,931
     - 593,457
     - under 1 s
     - pass
   * - ``tile_backpressure``
     - 3,026,852
     - 46,234,272
     - 133 s
     - pass
   * - ``tile_ready``
     - 1,824,196
     - 18,740,704
     - 59 s
     - pass

Findings
--------

At the model's scale a words-ahead limit of four words (five beats less one word) lets a batch reach
the port in cycle 12 against a limit of 11. The backlog counts a word as sent when the drain could
send it, but a word read into an empty egress register is still in the tile, and a held word reaches
staging a cycle after the rest of its batch. In the counterexample egress is held off for one cycle
while staging is full, a one-word batch is accepted into the skid register during the stall that
follows, and eleven words are ahead of it. A limit of three words passes, and one batch a cycle at one
beat a batch still holds.

The model's limit does not carry over to full size as it is. Scaled up it is 15 words (four beats
less one word), which stops one batch a cycle in the pattern 8,8,0,0 and still lets the tile
testbench's ``admission`` run find batches one cycle late. The RTL admits at 16 words and counts a
drain blocked in the current cycle as two beats (see Admission in the Harebell-COAL specification).
The model is not run with that rule, so at full size it is checked by the ``admission`` run (four
replayed sequences and 400 random episodes), the bench's latency assertion on every batch and the
throughput runs.

A correction that subtracts the whole unused part of a bound from the saturating backlog shows no
failure in ten minutes of search. Only one stage lies behind the compaction stage at this scale, so
the rule that limits the correction rests on the argument given with the backlog description rather
than on a counterexample.

The backlog must fall only in cycles in which ``out_ready`` is high. When it drains in every
cycle, a batch admitted just after back-pressure misses the latency limit.

The skid term must assume that a batch was accepted in a stall cycle. When ``in_ready`` depends
only on the skid register being empty, a second batch is accepted into a full skid register.

A folded word that is held again breaks the reference stream within a few batches, which is the
same fault as the unbounded latency of a run of batches to one address.

Admission on the total words ahead of a batch (staging, the boundary stage and the bounds in
flight) cannot keep one batch a cycle at one beat a batch. The model's throughput check fails in
the first cycles.

With egress always ready the tile still stalls, although staging never fills, and every batch
reaches the port at least one cycle inside the latency limit. Because of those stalls an idle
ingress cycle does not always leave a bubble. When the idle cycle is a stall cycle, the batches on
either side of it arrive at the boundary stage in consecutive advancing cycles and can fold. The
guarantee of a fold between batches accepted in consecutive cycles also needs an exception. With
three one-word batches to one address accepted back to back, the second folds into the first, the
folded word is not held, and the third cannot fold.

The register port model finds no fault in the handshake as specified. Each of the following
alternatives fails, which shows the parts of the handshake that are required.

.. list-table:: Register port alternatives that fail
   :header-rows: 1

   * - alternative
     - failure
   * - core reset clears the request synchronizer
     - done falls while ``reg_ack`` is high, and the completed access executes again
   * - core reset clears the done flop
     - the same
   * - core reset clears the read-data register
     - a read is acknowledged with the cleared data
   * - ``reg_ack`` is the flop alone
     - ``reg_ack`` is high in the first cycle of the register-side reset
   * - the front end raises a new request while the synchronized done is high
     - the new request is acknowledged with the previous access's done and data
   * - the register-side reset clears the command register
     - the core issues an access from the cleared command
   * - the bus master keeps ``reg_req`` high through the register-side reset
     - a completed write executes a second time after the reset
   * - the register-side reset lasts 4 ``clk`` cycles after the front end clears
     - a new read is acknowledged with the data of the abandoned one

Two rules on the register port's environment follow from these alternatives.

- The register-bus master shares the register-side reset and drops ``reg_req`` in it. A request
  still high when that reset ends is taken as a new request.
- The register-side reset, counted from the first ``reg_clk`` edge that clears the front end,
  must last the core's longest access (issue to done) plus two ``clk`` cycles. The minimum of
  eight ``reg_clk`` cycles leaves at least seven full cycles (35 ns, 39 ``clk`` cycles) after
  that edge, so the core-side access must take at most 37 ``clk`` cycles.

Bench tests from the counterexamples
------------------------------------

.. list-table::
   :header-rows: 1

   * - counterexample
     - bench test
   * - words-ahead limit too high
     - tile bench, egress ready, batches of eight distinct addresses with some lanes outside the
       region until ``in_ready`` first falls, then ``out_ready`` low for one cycle while staging
       is full and one-word batches offered every cycle, the low cycle swept over 20 positions,
       latency asserted per batch
   * - backlog drained without ``out_ready``
     - tile bench, ``out_ready`` low for 2 to 12 cycles under full ingress, then high with
       eight-word batches, latency asserted per batch
   * - skid term without the stall
     - tile bench, ``in_valid`` high every cycle and ``out_ready`` dropped in the cycle staging
       fills, scoreboard and ``in_ready`` low in the cycle after an acceptance in a stall cycle
   * - folded word held again
     - tile bench run of 20 or more batches to one address, latency per batch
   * - admission on total words ahead
     - tile bench, four-word batches back to back with egress ready, ``FIGURE batches_per_cycle``
       of 1
   * - fold across an idle stall cycle
     - tile bench, egress ready, a stall forced by eight-word batches, then a one-word batch, an
       idle cycle and a one-word batch to the same address, with the scoreboard accepting either
       outcome
   * - no fold after a folded one-word batch
     - tile bench, egress ready, three one-word batches to one address back to back, expecting
       the first two folded, the third alone and ``CNT_FOLDS`` of 1
   * - register-side reset too short
     - top bench, a read whose request has reached the core, ``reg_rst_n`` for the minimum eight
       cycles at each ``reg_clk`` cycle of the access, then a read of another register in the
       first cycle after the reset, data checked
   * - core reset clears the request synchronizer or done
     - top bench, core reset of minimum length while ``reg_ack`` is high, ``reg_ack`` held until
       ``reg_req`` falls, ``reg_rdata`` unchanged, one ``csr_req`` at the tile for the access
   * - core reset clears the read data
     - top bench, core reset in each ``clk`` cycle of a read, data checked
   * - ``reg_ack`` not gated by the reset
     - top bench, ``reg_rst_n`` asserted while ``reg_ack`` is high, ``reg_ack`` low in the first
       cycle
   * - new request before done is low
     - top bench, back-to-back reads of registers with different values, ``reg_req`` raised in the
       cycle after ``reg_ack`` falls
   * - command register cleared by the register-side reset, or ``reg_req`` kept through it
     - top bench, a counter write that has reached the core followed by ``reg_rst_n``, exactly one
       ``csr_req`` at the tile and no access from the reset command
