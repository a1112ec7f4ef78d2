Harebell-COAL design review
===========================

The plan was reviewed twice against the requirements before the RTL was written. Each finding below
was shown with a concrete case, and the plan in the specification carries its fix. R1 to R12 come from
the first review and S1 to S5 from the second, which worked through the first review's fixes. T1 to
T16 were found later by the testbenches, the protocol models, synthesis, the layout runs, the
project's own checks and probes of the RTL at its ports.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A run of batches that all write one address folds each word into the next and holds it again,
       so the first batch's bytes wait until another address arrives and latency has no bound.
     - high
     - A folded word is never held again.
     - tile bench ``boundary`` (20 or more batches to one address, latency checked per batch)
   * - R2
     - ``advance`` from occupancy alone must assume eight incoming words. At ``STAGE_BATCHES`` = 1 the
       peak workload runs at 0.5 batch a cycle, and at 2 the pattern 8, 8, 0, 0 words runs at 0.8.
     - high
     - ``advance`` checks occupancy plus the registered word count at S6. The depth is chosen for
       throughput first, then size.
     - tile bench ``throughput`` (patterns 8,0,8,0 and 8,8,0,0 and random four-word mixes); cell counts
       per depth in the tile placement run
   * - R3
     - With egress blocked the stall closes every clock gate, so a synchronous reset never reaches the
       stopped banks and stale words leave after reset.
     - high
     - The core reset is ORed into each clock-gate enable, and ``out_valid`` is low in reset.
     - tile bench ``reset_stall``
   * - R4
     - A done level already in the register-side synchronizer when the core reset arrives raises
       ``reg_ack`` with read data that the reset has cleared.
     - high
     - The core side's read-data register and done flop are not cleared by the core reset, and the read
       data loads when an access ends.
     - top bench ``core_reset_reg``; the register-port model
   * - R5
     - One-word batches to new addresses wait a cycle in the boundary stage and three more for the drain
       to fill a beat, so latency is 14 with no stage to spare, and bursts reach 15.
     - high
     - The drain never waits to fill a beat, and the region check takes no stage of its own (it sits in
       S0 beside the word count), so the first word is out in 9 or 10 cycles.
     - tile bench ``throughput`` (one-word batches and bursts) and the ``workload`` latency figure
   * - R6
     - With eight words a batch and egress ready, the stall queues accepted batches inside the pipeline
       and latency reaches 20 cycles.
     - high
     - Ingress admits a batch only when a registered bound of the words ahead lets it reach egress in 14
       cycles. The stall remains only for egress back-pressure.
     - tile bench ``throughput`` (eight distinct words a batch, latency per batch); the tile pipeline
       model
   * - R7
     - Seven tiles sending one-word beats use 3.5 grants a cycle, so a tile that needs a grant each
       cycle for four-word batches gets one in two.
     - high
     - Full beats are served first and leftover ports go to partial beats. Back-pressure fills beats.
     - top bench ``heavy_light`` (its last phase holds every port off and checks that port 0 takes a
       full beat of tile 1 ahead of a partial beat of tile 0, at the head of tile 0's buffer and
       behind a row on the bus)
   * - R8
     - A tile's beat waits in a stalled port while its next beat, to the same address, is accepted on
       another port, so memory keeps the older value.
     - high
     - Superseded by S5. A port holds a tile's beat until all earlier beats of that tile are accepted.
     - top bench ``order`` (per-port ``mem_ready`` stalls, repeated addresses)
   * - R9
     - A single output register per port cannot take a beat each cycle, because the path from
       ``mem_ready`` through the grant and back along 315 µm of bus adds up to about 920 ps.
     - high
     - Each port has an output FIFO, and the arbiter grants against credits that ``mem_ready`` returns.
       The FIFO depth is set by S4.
     - top placement run (bus paths); top bench ``workload``
   * - R10
     - A level ``csr_req`` with a one-cycle acknowledge over registered wiring is seen twice by the
       tile, which repeats a counter clear.
     - medium
     - ``csr_req`` and ``csr_ack`` are one-cycle pulses.
     - top bench ``registers`` (back-to-back accesses, each counter cleared once under traffic)
   * - R11
     - ``in_ready``, ``out_ready`` and ``reg_ack`` flops with a synchronous reset are still high in the
       first cycle of reset, so a transfer is accepted and then lost.
     - high
     - Each ready and acknowledge is ANDed with its domain's reset, so it is low in each cycle of
       reset, the first included.
     - tile bench ``reset_stall`` and ``reset_traffic``; top bench ``resets``
   * - R12
     - The unit table was about 1,700 cells low, and the top needs a buffer at each of its ports, which
       puts it near 20,000 cells rather than 13,000.
     - medium
     - The size table is corrected. No logic is added or removed to reach an estimate.
     - tile placement run and top placement run (cell counts)
   * - S1
     - A held word released into a bubble overflows full staging. With ``STAGE_BATCHES`` = 2 and egress
       stalled with its register full, batches of 8, 8 and 1 words and then nothing put 16 words in
       staging, and the held word released into the bubble makes 17.
     - high
     - The S6 register holds the released word and its count, and ``advance`` checks occupancy plus
       that count.
     - tile bench ``stall`` (staging full under back-pressure); the tile pipeline model
   * - S2
     - Full-beat priority can starve a partial beat forever. Tiles 0 to 3 with full beats every cycle
       take all four ports, and a one-word beat of tile 4 never leaves.
     - high
     - A beat passed over ``AGE_LIMIT`` times becomes urgent, and urgent beats go first in
       round-robin order. The specification states the maximum wait.
     - top bench ``starve``
   * - S3
     - Admission by total words ahead cannot meet both latency and throughput. Eight-word batches need a
       limit of 48 words ahead, and four-word streams at one batch a cycle already have 52.
     - high
     - A registered virtual drain backlog, with an upper bound of each batch's word count taken at S0.
     - tile bench ``throughput`` (``in_ready`` high at four words a batch, latency at eight); the tile
       pipeline model
   * - S4
     - Two FIFO credits limit each port to two beats in three cycles, which is 10.7 words a cycle for
       the four ports.
     - high
     - Each port FIFO has as many entries as the grant-to-credit loop has cycles.
     - top bench ``workload`` and ``shared_port``; top placement run (loop timing)
   * - S5
     - The ordering rule locks two busy tiles to one port. Tiles 0 and 4 alternate on port 0 at half
       rate.
     - high
     - A tile may take any port. Beats carry per-tile sequence numbers, and a port holds its head beat
       until the tile's earlier beats are accepted.
     - top bench ``shared_port`` and ``order``
   * - T1
     - Partial beats waste port capacity. The tile's drain sends whatever is staged, so with three
       plain beats in each input buffer the eight-tile ``workload`` run filled memory beats to 3.4
       words on average (13.5 words a cycle against the 14.7 needed) and reached 0.90 batches a cycle.
     - high
     - Each input buffer is four rows that pack a tile's partial beats into its last row, the head
       included while it waits for a grant.
     - top bench ``workload`` (1.0 batches a cycle on every tile after the fix)
   * - T2
     - The tile pipeline model, scaled to two lanes, finds that admitting a batch with four beats of
       words ahead (19 words at full size) lets a batch reach egress one cycle late after a one-cycle
       egress stall with staging full. At full size the tile bench reproduces it: a one-word batch
       accepted into the skid register in the stall reaches the port in cycle 15.
     - high
     - The words-ahead limit is 16 (four beats), and a drain blocked in the current cycle counts as
       two beats, one for the words it leaves in staging and one for the stall that can follow. The
       model's own proposal, 15, breaks one batch a cycle at 8,8,0,0 and still misses the limit.
     - tile bench ``admission`` (four replayed sequences, 400 random episodes) and ``throughput``;
       tile pipeline model (``make model``, with its own scaled limit of one beat less than the plan)
   * - T3
     - The top synthesizes to 52,676 cells against the bar of 39,000. The kit's delay script adds
       6,272 buffers as fanout trees, the input buffers' two cascaded rotation stages map to about
       four cells a bit, and the arbiter counts over all 32 priority positions.
     - medium
     - The top maps without the delay script's closing buffering and sizing, the rotation is one
       four-way AND-OR a bit from a decoded select, and the arbiter ranks each tile against the other
       seven. Four packing rows stay, because three give 0.98 batches a cycle. The top now
       synthesizes to 37,272 cells. A SAT proof matched the old and new rotation over every reachable
       occupancy, and an equivalence check matched the old and new arbiter.
     - top bench (all runs, ``workload`` 1.0 batches a cycle); signoff ``size``
   * - T4
     - The core side's request synchronizer has no reset (R4), so at power-up it can hold a 1. When
       both raw resets are released after 8 cycles of their own clocks, the core leaves reset before
       the register side's 0 has crossed, and an access starts with the unreset command. The
       four-state simulation of the top's netlist showed ``in_ready`` unknown after reset.
     - high
     - The interface specification requires that at power-up raw ``rst_n`` is released no earlier
       than raw ``reg_rst_n``. A reset of one domain alone is unchanged.
     - four-state reset simulation of the top's netlist (``make reset-x``); top bench's power-up
       reset
   * - T5
     - The top's own registers need more chains than the twelve planned. Its 13,255 ``clk`` flops in
       eleven chains would be 1,205 long, over the limit of 1,000.
     - medium
     - The top has chains of its own, one for ``reg_clk`` and as many for ``clk`` as keep each within
       1,000 flops: nineteen for the 17,746 ``clk`` flops of the six-row input buffers
       (``scan_in[83:64]``).
     - scan stitching report of the top; scan shift simulation of the top
   * - T6
     - The switch strip is too narrow. The tile came out at 39,755 synthesized cells and 5,575 um2
       of cells after the scan swap (against about 4,000 planned), so at 52% utilization it is
       124.7 um high, not about 89. Under a 180 um die that leaves 50.9 um for the strip, against
       the 67 um that the four 276-bit port buses' horizontal tracks need at 45% use. The top's
       global routing (run top-route-1) could not clear its overflow in fourteen extra iterations.
     - high
     - The die has five bump rows and is 225 um high, so the strip is 90.1 um over a south margin
       of 9.6 um. The other ways out were weighed and left. A shorter tile needs a utilization above
       the specified 52%, or a wider tile, which the 90 um row pitch allows only by 3.6 um (4%).
       Fewer horizontal tracks in the strip need the port buses re-pipelined or moved off the
       centre, which changes the switch's RTL and latency. A die that is not a whole number of bump
       rows (196.8 um) would leave a strip about 62 um high, under the need. The fifth row costs 25%
       more die area but leaves the tile and the RTL as they are. It lies over the strip, beyond
       the three rows that feed the tiles, so it is not expected to lower their drop (the top's
       IR map has not been run on the new die). The wire from the tiles' scan pins to the north edge grows to
       91 um (from 51), which the top's routed timing has to show.
     - the floorplan stage's strip report (90.12 um) and the top's global routing (run top-route-2)
   * - T7
     - Top pins and the links between tiles lie too close to supply shapes. The routed top (run
       top-route-3) kept 206 router violations through its last sixteen iterations, each between a
       signal wire and VDD or VSS: 143 at the west edge on the read-return inputs ``rr_in_data``
       (M4 and M6, x under 5 um), 32 at the south edge on the tiles' ingress inputs (M5, y about
       0.2 um), 30 on the read-return links between tiles (M6, y = 82.4 and 112.9 um, beside the
       tiles' VDD pins) and one elsewhere.
     - high
     - Partly mended (commit 8e39eb4), not yet routed. The supply shapes are the landings of the
       core grid's M2-to-M7 via stacks, which pdngen writes as special wires of type DRCFILL on
       M3, M5 and M6 (77,984 in top-route-3's final DEF), one set on every rail under every M7
       strap. At the west edge the margin's outer strap lay at x = 0.012 to 0.300 um, so its
       landings stood against the ends of the 0.2 um edge pins; the margin pair now lies 0.5 um
       apart on the side away from the edge (x = 0.742 to 1.030 and 1.242 to 1.530 um, and the
       mirror at the east edge). At the north edge the centre pins, on M3 and M5, fell under core
       straps at the top rail (sign-off's LVS: VSS shorted to ``mem_addr[113]``, ``[125]`` and
       ``[136]``, each under the VSS strap at x = 310.5, 321.3 and 332.1 um); the floorplan now keeps
       every north pin, the tiles' scan pins among them, 0.1 um off a strap (top-route-4's floorplan:
       none under a strap, the least space 0.076 um after the placer's snap). At the south edge the
       core grid's M7 straps now stand in the gaps of the tile's south pin row, 18 in each tile, so
       no ingress wire meets a landing between the edge and its tile pin (least space 0.106 um
       against the 0.072 um rule, where top-route-4's floorplan had 477 such paths and 126 pins
       closer than that), and the tile grid keeps to the tiles in x, since with a 0.2 um halo pdngen
       had drawn a stray strap at each die edge over the read-return pins (run top-floorplan-1).
       Still open: the links between tiles. The tile's pins ``rr_in_data[43]``, ``[172]`` and
       ``rr_out_data[43]``, ``[172]`` lie 0.058 um from its own M6 VDD pins, where the rule asks
       0.072 um, and only the tile's floorplan can move them. Sign-off's LVS traced the same fault
       as two shorts, VSS to ``mem_addr`` pins on the north edge and VDD to ``rr_in_data`` pins on
       the west edge. None of the mends is detail-routed yet.
     - the top's detailed-routing report (``5_2_route_drc.rpt``), sign-off's routing check, and the
       top's pin check (``make top-pin-check``), which fails on the 28 link pins

   * - T8
     - Both raw resets fall together 0.5 to 3.5 ns before the ``reg_clk`` edge that first samples a
       write's ``reg_req``, with the minimum lengths, so the core leaves reset first (about 11 ns
       after the assertion). The front end drops its request level only at the third ``reg_clk``
       edge, and the core, seeing the level still high, wrote the tile again after the reset: a
       read of ``REGION_BASE`` then returned the abandoned write's 0x12345678.
     - high
     - The register master takes ``reg_rst_n`` through a reset synchronizer of its own in ``clk``
       and starts nothing after a core reset that overlapped the register-side reset until the
       front end has left reset. A core reset alone still issues a pending access again.
     - top bench ``resets`` (both resets swept over a write and a ``CTRL`` write, both orders of
       release), ``core_reset_reg`` and ``core_reset_traffic``
   * - T9
     - With a region of 0x1000 to 0x1FFF and batches of eight distinct addresses, four inside the
       region, ``in_ready`` fell one cycle in six, because the S0 word bound counted lanes outside
       the region (8 + 8 + 8 + 8 + 8 = 40 words against 36).
     - medium
     - S0 checks the region and clears the byte enables of lanes outside it, so its word count is
       exact for the region that the batch uses.
     - tile bench ``region_rate`` at ``STAGE_BATCHES`` 1, 2 and 3 (four, two and no lanes inside)
   * - T10
     - At ``STAGE_BATCHES`` = 1, eight-word batches offered every cycle reached egress 9, 11, 13 and
       15 cycles after acceptance, because each waits two stalled cycles for an empty staging,
       which the word limits do not see.
     - high
     - At ``STAGE_BATCHES`` = 1 admission also allows at most one batch of more than four words
       ahead (derived in the specification's Admission section).
     - tile bench ``latency`` at ``STAGE_BATCHES`` 1 (``make tile-bench-stages``)
   * - T11
     - All four ``mem_ready`` high and every tile offered a batch each cycle. With tiles 0 and 7 at
       four words a batch among 14 words a cycle (tile 0 at 0, 8, 0, 8 words, tile 7 at 8, 5, 0, 3,
       tiles 1, 4 and 6 lighter), tiles 0 and 7 took 15 batches in 16 cycles, because the ports
       spent cycles on partial beats (3.375 words a beat) while other tiles' words waited, and a
       tile at four words a batch never makes up a missed grant.
     - high
     - A partial row keeps taking the tile's words while it waits for a grant, its age restarting
       when a word joins it, and the arbiter serves urgent beats (four rows held, or passed over
       ``AGE_LIMIT`` times) first, overdue beats (three rows held) next, then a tile granted two
       cycles ago and not in the last, then full and then partial beats. No tile waits more than the interface's bound.
     - top bench ``shared_port`` (the two cases of 14 and 15 words a cycle, and six sets of random
       counts at 64 words in every four cycles), ``starve``, ``workload``
   * - T12
     - At ``STAGE_BATCHES`` = 1, with a region of 0x1000 to 0x1FFF, a batch of four addresses in
       the region and four in 0x2000 to 0x2FFF waited in S0 through an egress stall, and a write of
       ``REGION_LIMIT`` = 0x2FFF in the stall's last cycle raised its count from four to eight after
       admission had read four and let an eight-word batch in behind it: that batch's first word
       left 15 cycles after its acceptance.
     - high
     - At ``STAGE_BATCHES`` = 1, S0 keeps each lane's region check from the batch's first cycle
       there, so no count that admission has read can grow afterwards. The other depths count S0
       as eight words and are unchanged.
     - tile bench ``region_stall`` at ``STAGE_BATCHES`` 1, 2 and 3 (the scoreboard accepts either
       region for a batch in flight at a region write)
   * - T13
     - All four ``mem_ready`` high and every tile offered a batch each cycle. With tiles 0 to 3 at 3.5
       words a batch and tiles 4 to 7 each sending a one-word batch every six cycles (14.67 words a
       cycle), tiles 0 to 3 took 0.9445 to 0.9585 batches a cycle. With tiles 0 to 3 at four words
       and tile 4 sending one word every eight cycles in place of one of theirs (16 words a cycle),
       they took 0.976. A partial beat turned overdue after four passes, before the light tile's
       next word came, so each lone word took a whole beat.
     - high
     - A partial beat turns overdue only after ``AGE_LIMIT`` passes, so the words of a light tile
       that come up to ``AGE_LIMIT`` cycles apart share a beat (its value in T14).
     - top bench ``switch_loads`` (``make top-bench-loads``) and the two loads in ``shared_port``,
       ``starve``
   * - T14
     - All four ``mem_ready`` high and every tile offered a batch each cycle, 15 words a cycle. Tiles 4
       to 7 each send a one-word batch every ten cycles (every eleven in the second case), and tiles
       0 to 3 make up the rest at four or three words. With ``AGE_LIMIT`` = 8 each lone word left
       alone and took a beat, leaving 12/g slots a cycle unused against one to spare, and tiles 0 to
       3 took 0.9875 and 0.9945 batches a cycle.
     - high
     - ``AGE_LIMIT`` = 31 with a five-bit age, derived in the specification from the loads that the
       requirement allows. Lone words at most 31 cycles apart share beats, and loads above
       16 - 3m/g words a cycle with lone words further apart stay a listed miss (see T15 for the
       loads inside the band). The interface's memory-side bounds grow
       with it, a one-word batch of an idle tile to 13 to 45 cycles.
     - top bench ``switch_loads`` cases E and F (G and H fall short, as derived), ``starve``
   * - T15
     - All four ``mem_ready`` high and every tile offered a batch each cycle, each tile's size drawn
       afresh every cycle up to eight words, 16 over its last four accepted batches and 64 over the
       eight tiles' last four cycles (15.99 words a cycle). The arbiter grants partial beats when
       fewer than four fuller beats wait, and at 16 words a cycle their unused slots are never made
       up. The backlog filled the busy tiles' four-row buffers, and the lowest tile took 0.9970 to
       0.9982 batches a cycle. The count of slots behind ``AGE_LIMIT`` covers only lone words that
       leave after the wait, so it does not carry every load of 16 words a cycle.
     - high
     - Input buffers of six rows, which hold that backlog. The documents claim only what the
       count of slots bounds (the loads that are lost) and what the benches show.
     - top bench ``switch_loads`` case R and the randomly sized load in ``shared_port``
   * - T16
     - As in T15, but nine draws in ten take the whole room and a tile whose words were last taken
       12 cycles before draws first, for 40,000 cycles at 16.00 words a cycle. The backlog of about
       70 words gathered in one tile at a time, because tiles with three rows or more shared one
       round-robin class, and the lowest tile took 0.9999 batches a cycle, stalling with 17 to 21
       words in its six-row buffer.
     - high
     - Tiles with four rows, and aged beats, form an urgent class ahead of tiles with three rows, so
       the fullest buffers drain first. A beat ages in every class but the urgent one, so that a tile
       left with three rows behind four urgent tiles still leaves within the interface's bound.
     - top bench ``switch_loads`` case W, ``starve`` (its three-row phase)
