Harebell-COAL interface
=======================

The tile's ports are all on the core clock ``clk``. At the top, the register port is on ``reg_clk``
and the other signal ports are on ``clk``. A transfer on a valid/ready link happens in each cycle in
which valid and ready are both high, at the rising edge that ends the cycle.

Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 6 8 8 50

   * - port
     - width
     - dir
     - edge
     - clock
     - meaning
   * - ``in_valid``
     - 1
     - in
     - south
     - ``clk``
     - a batch is offered
   * - ``in_ready``
     - 1
     - out
     - south
     - ``clk``
     - the tile takes a batch offered in this cycle (flop output, ANDed with ``rst_n``)
   * - ``in_addr``
     - 256
     - in
     - south
     - ``clk``
     - word address of lane l at ``[32l +: 32]``
   * - ``in_data``
     - 256
     - in
     - south
     - ``clk``
     - value of lane l at ``[32l +: 32]``
   * - ``in_be``
     - 32
     - in
     - south
     - ``clk``
     - byte enable of lane l at ``[4l +: 4]``
   * - ``out_valid``
     - 1
     - out
     - north
     - ``clk``
     - a beat is offered (register output)
   * - ``out_ready``
     - 1
     - in
     - north
     - ``clk``
     - the beat is taken
   * - ``out_word_valid``
     - 4
     - out
     - north
     - ``clk``
     - bit s is set when slot s holds a word
   * - ``out_addr``
     - 128
     - out
     - north
     - ``clk``
     - word address of slot s at ``[32s +: 32]``
   * - ``out_data``
     - 128
     - out
     - north
     - ``clk``
     - data of slot s at ``[32s +: 32]``
   * - ``out_be``
     - 16
     - out
     - north
     - ``clk``
     - byte enable of slot s at ``[4s +: 4]``
   * - ``csr_req``
     - 1
     - in
     - north
     - ``clk``
     - one-cycle register request pulse
   * - ``csr_we``
     - 1
     - in
     - north
     - ``clk``
     - the request is a write
   * - ``csr_addr``
     - 4
     - in
     - north
     - ``clk``
     - register address
   * - ``csr_wdata``
     - 32
     - in
     - north
     - ``clk``
     - write data
   * - ``csr_ack``
     - 1
     - out
     - north
     - ``clk``
     - one-cycle answer in the cycle after ``csr_req``
   * - ``csr_rdata``
     - 32
     - out
     - north
     - ``clk``
     - read data, valid while ``csr_ack`` is high
   * - ``rr_in_valid``
     - 1
     - in
     - west
     - ``clk``
     - read-return valid from the western neighbour
   * - ``rr_in_data``
     - 256
     - in
     - west
     - ``clk``
     - read-return data from the western neighbour
   * - ``rr_out_valid``
     - 1
     - out
     - east
     - ``clk``
     - ``rr_in_valid`` one cycle later
   * - ``rr_out_data``
     - 256
     - out
     - east
     - ``clk``
     - ``rr_in_data`` of the last cycle in which ``rr_in_valid`` was high
   * - ``clk``
     - 1
     - in
     - north
     - 
     - core clock, pin at the centre of the edge
   * - ``rst_n``
     - 1
     - in
     - north
     - ``clk``
     - core reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - 1
     - in
     - north
     - 
     - scan shift enable, also the test enable of the clock gates, static in each mode
   * - ``scan_in``
     - 8
     - in
     - north
     - ``clk``
     - input of scan chain c (unread in the RTL)
   * - ``scan_out``
     - 8
     - out
     - north
     - ``clk``
     - output of scan chain c, undefined while ``scan_en`` is low (tied to 0 in the RTL, where the
       chains are not yet stitched)

Top ports
---------

Tile t's ingress is at the top's ingress ports under it. Lane l of tile t is at bits ``(8t+l) x 32``
of ``in_addr`` and ``in_data`` and at bits ``(8t+l) x 4`` of ``in_be``. Slot s of memory port p is at
bits ``(4p+s) x 32`` of ``mem_addr`` and ``mem_data``, at ``(4p+s) x 4`` of ``mem_be`` and at bit
``4p+s`` of ``mem_word_valid``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 6 14 10 42

   * - port
     - width
     - dir
     - edge
     - clock
     - meaning
   * - ``in_valid``
     - 8
     - in
     - south
     - ``clk``
     - bit t is high when tile t is offered a batch
   * - ``in_ready``
     - 8
     - out
     - south
     - ``clk``
     - bit t is tile t's ``in_ready``, passed straight through
   * - ``in_addr``
     - 2048
     - in
     - south
     - ``clk``
     - word addresses, tile t lane l at ``[(8t+l)*32 +: 32]``
   * - ``in_data``
     - 2048
     - in
     - south
     - ``clk``
     - values, as ``in_addr``
   * - ``in_be``
     - 256
     - in
     - south
     - ``clk``
     - byte enables, tile t lane l at ``[(8t+l)*4 +: 4]``
   * - ``mem_valid``
     - 4
     - out
     - north, centre
     - ``clk``
     - bit p is high when port p offers a beat
   * - ``mem_ready``
     - 4
     - in
     - north, centre
     - ``clk``
     - bit p is high when port p's beat is taken
   * - ``mem_word_valid``
     - 16
     - out
     - north, centre
     - ``clk``
     - bit 4p+s is set when slot s of port p holds a word
   * - ``mem_addr``
     - 512
     - out
     - north, centre
     - ``clk``
     - word addresses, port p slot s at ``[(4p+s)*32 +: 32]``
   * - ``mem_data``
     - 512
     - out
     - north, centre
     - ``clk``
     - data, as ``mem_addr``
   * - ``mem_be``
     - 64
     - out
     - north, centre
     - ``clk``
     - byte enables, port p slot s at ``[(4p+s)*4 +: 4]``
   * - ``reg_clk``
     - 1
     - in
     - north
     - 
     - register clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - north
     - 
     - register-side reset, active low, asynchronous
   * - ``reg_req``
     - 1
     - in
     - north
     - ``reg_clk``
     - four-phase request
   * - ``reg_we``
     - 1
     - in
     - north
     - ``reg_clk``
     - the request is a write
   * - ``reg_addr``
     - 8
     - in
     - north
     - ``reg_clk``
     - bits 7:4 select tile 0 to 7 or 8 for the top, bits 3:0 the register
   * - ``reg_wdata``
     - 32
     - in
     - north
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - north
     - ``reg_clk``
     - four-phase acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - north
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``rr_in_valid``
     - 1
     - in
     - west
     - ``clk``
     - read-return valid, into ``u_tile0``
   * - ``rr_in_data``
     - 256
     - in
     - west
     - ``clk``
     - read-return data, into ``u_tile0``
   * - ``rr_out_valid``
     - 1
     - out
     - east
     - ``clk``
     - read-return valid, from ``u_tile7``
   * - ``rr_out_data``
     - 256
     - out
     - east
     - ``clk``
     - read-return data, from ``u_tile7``
   * - ``clk``
     - 1
     - in
     - north
     - 
     - core clock, 1.125 GHz
   * - ``rst_n``
     - 1
     - in
     - north
     - 
     - core reset, active low, asynchronous
   * - ``scan_en``
     - 1
     - in
     - north
     - 
     - scan shift enable
   * - ``scan_in``
     - 84
     - in
     - north
     - ``clk``
     - bit 8t+c is chain c of tile t, bits 64 to 83 the top's chains (83 holds the ``reg_clk`` flops)
   * - ``scan_out``
     - 84
     - out
     - north
     - ``clk``
     - as ``scan_in``, undefined while ``scan_en`` is low (tied to 0 in the RTL)

Data links
----------

Ingress
~~~~~~~

``in_ready`` is a flop output that does not depend on ``in_valid``. The tile places no rule on the
source, which may raise, change or withdraw an offer in any cycle. A batch offered while ``in_ready``
is low is not taken. An update's byte enable bit j covers data bits 8j+7 to 8j, and lane 0 is the
oldest update of the batch. A tile whose ``CTRL`` bit 0 is clear holds ``in_ready`` low and still
drains what it has accepted.

Egress beat
~~~~~~~~~~~

A beat holds one to four merged words in slots 0 upward, so ``out_word_valid`` is 0001, 0011, 0111 or
1111 while ``out_valid`` is high, and 0000 while it is low. In the tile's stream, slot 0 of a beat
comes before slot 1, and each beat comes before the next. A slot whose valid bit is clear keeps its
last value. A byte whose enable is clear in a valid word is zero.

Once ``out_valid`` is high, the beat stays unchanged and ``out_valid`` stays high until a cycle in which
``out_ready`` is high. ``out_valid`` does not depend on ``out_ready`` in the same cycle, and the top may
change ``out_ready`` in any cycle. While ``out_valid`` is low, the data outputs keep their last value.

For example, the batch of the worked example in the Harebell-COAL specification leaves as one beat with
``out_word_valid`` 0011, slot 0 at address 0x1010 (data 0x7722BBCC, byte enable 1111) and slot 1 at
0x1020 (0x55555555, 1111).

Memory ports
~~~~~~~~~~~~

Each of the four ports carries beats in the same format as the tile's egress, from any tile. A port
keeps its beat unchanged and ``mem_valid`` high until a cycle in which ``mem_ready`` is high, and
``mem_valid`` does not depend on any ``mem_ready`` in the same cycle. The memory side may change each
``mem_ready`` in any cycle. While ``mem_valid`` is low, ``mem_word_valid`` is 0 and the port's data
outputs carry no defined value. Beats carry no tile number. A memory-side beat holds words of one tile
only, but the top packs a tile's consecutive egress beats, so its word boundaries need not match the
tile's beats. A tile never has two beats accepted in one cycle, and its words are accepted in its
egress order.

With ``mem_ready`` high on all four ports, each port can take a beat each cycle, so the eight tiles
together can send 16 words a cycle, averaged over every four consecutive cycles, when their beats are
full. A beat holds one tile's words. A partial beat waits for the tile's next words, and one that no
word joins for ``AGE_LIMIT`` (31) cycles leaves as it is. Words of a tile that come at most 31 cycles
apart therefore share beats, up to four to a beat. A load in which m tiles send lone words g > 32
cycles apart runs below one batch a cycle when it is above 16 - 3m/g words a cycle, and so does a load
of 16 words a cycle with lone words 32 cycles apart, because each lone word then takes a beat of its
own or shares it with one other. These loads are a known miss of the throughput requirement. Other
loads of up to 16 words a cycle ran at one batch a cycle on every tile in the top testbench's loads
(listed in the specification's arbiter section), which shows but does not prove that the ports carry
them.

A tile's next beat is granted at most 33 cycles (``AGE_LIMIT`` + 2) after it becomes the next or after
the tile's last words joined it, whichever is later, and it is offered two cycles after its grant. A
partial beat keeps taking the tile's next words while it waits, at most three times, so the first word
of a tile's next beat is offered at most 128 cycles after it left the tile. A one-word batch accepted at
an idle tile that takes no further batch until the word is offered is offered at the memory side 13 to
45 cycles after its acceptance, whatever the other tiles send. The first word of a batch is never
offered sooner than 11 cycles after acceptance, which it reaches when it joins a beat in the cycle of
that beat's grant.

Read-return bus
~~~~~~~~~~~~~~~

In each tile, ``rr_out_valid`` is ``rr_in_valid`` one cycle later, and ``rr_out_data``
loads ``rr_in_data`` in each cycle in which ``rr_in_valid`` is high and holds it otherwise. The top
passes the bus through the tiles only, from ``rr_in_*`` through ``u_tile0`` to ``u_tile7`` to
``rr_out_*``, so the top's outputs are its inputs eight cycles later. A reset cycle clears both
``rr_out_valid`` and ``rr_out_data`` to 0. The bus has no other function.

Register protocol
-----------------

Tile
~~~~

In the cycle in which ``csr_req`` is high, ``csr_we``, ``csr_addr`` and ``csr_wdata`` are valid. The
tile answers each request with ``csr_ack`` high for one cycle, the cycle after ``csr_req``,
with ``csr_rdata`` valid in that cycle. ``csr_rdata`` is 0 for a write and for addresses 7 to 15, and
writes to those addresses are ignored. A written value holds from the cycle after ``csr_req``. A new
request may follow in any cycle, including the ``csr_ack`` cycle. A request in a cycle in which
``rst_n`` is low is ignored and not answered.

Top
~~~

The register port is a four-phase handshake in ``reg_clk``.

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four
   until ``reg_ack`` is high.
2. The top raises ``reg_ack`` with ``reg_rdata`` valid (0 for a write), after the access has executed
   in the core domain.
3. The master drops ``reg_req``.
4. The top drops ``reg_ack`` at the first ``reg_clk`` edge that samples ``reg_req`` low. The master may
   raise the next request once ``reg_ack`` is low.

``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low.

At the specified clocks, the top takes a request at the first ``reg_clk`` edge that samples ``reg_req``
high and comes at least three edges after the previous ``reg_ack`` rose, because it first waits for the
core side's done level to fall. ``reg_ack`` rises at the fourth edge after the one that took the
request for a tile register, and at the third or fourth for selects 8 to 15. A read returns the
register's value at the moment the tile executes it, which lies between the edge that took the request
and the rise of ``reg_ack``.

Registers
---------

The top address of a tile register is 16t + a, where t is the tile and a the tile address in the table.
For example, ``CNT_FOLDS`` of tile 6 is at 0x65.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 18 14 30

   * - register
     - tile address
     - top address
     - access
     - reset
     - meaning
   * - ``CTRL``
     - 0
     - 16t + 0
     - read/write
     - 1
     - bit 0 enables ingress, other bits read 0 and ignore writes
   * - ``REGION_BASE``
     - 1
     - 16t + 1
     - read/write
     - 0x0000_0000
     - lowest address of the region
   * - ``REGION_LIMIT``
     - 2
     - 16t + 2
     - read/write
     - 0xFFFF_FFFF
     - highest address of the region
   * - ``CNT_UPDATES``
     - 3
     - 16t + 3
     - read, write clears
     - 0
     - non-null updates, counted as their batch leaves S4
   * - ``CNT_WORDS``
     - 4
     - 16t + 4
     - read, write clears
     - 0
     - merged words sent, counted at each egress transfer
   * - ``CNT_FOLDS``
     - 5
     - 16t + 5
     - read, write clears
     - 0
     - boundary folds, counted at S6
   * - ``CNT_NULLS``
     - 6
     - 16t + 6
     - read, write clears
     - 0
     - null updates, counted as their batch leaves S4
   * - unused
     - 7 to 15
     - 16t + 7 to 16t + 15
     - read 0
     - 
     - writes ignored
   * - ``STATUS``
     - 
     - 0x80
     - read only
     - 0
     - bits 7:0 input buffer t not empty, bits 11:8 port FIFO p not empty, other bits 0
   * - unused
     - 
     - 0x81 to 0x8F, 0x90 to 0xFF
     - read 0
     - 
     - writes ignored, still acknowledged

Counters are 32 bits and wrap. The null rule is given in the Harebell-COAL specification under
Updates and null updates. ``CNT_WORDS`` counts the words of each beat that the top takes from the
tile, which is earlier than the memory side takes them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two updates to one address in one batch
     - merged into one word. For each byte the youngest update that enables it wins.
   * - two words of one tile to one address
     - in the tile's egress order, so the later word is accepted later and wins. Within one beat the
       higher slot is the later word, so the memory side must apply a beat's slots in ascending order.
       This happens across batches, for example when a held word leaves before a later batch starts
       with the same address.
   * - words of two tiles to one address
     - unordered, even in one cycle on two ports. The coalescer gives no order between tiles.
   * - held word and the next worded batch's lowest word at one address
     - fold or two words in order, as the fold table below gives. Both write the same bytes.
   * - held word when traffic stops
     - it leaves in the first advancing cycle in which no batch with words reaches S6, and it never
       waits for further traffic. It enters staging one cycle after the rest of its batch and leaves
       directly behind it. With egress ready and nothing ahead, the held word of a batch accepted in
       cycle t is at the egress port in cycle t+10.
   * - register write and counter event in one cycle
     - the write sets the counter to that cycle's events, so no event is lost.
   * - register read and counter event in one cycle
     - the read returns the value before that cycle's events.
   * - region change under traffic
     - applies to batches that leave S0 after the write, and at ``STAGE_BATCHES`` 1 to batches whose
       first cycle in S0 follows the ``csr_req`` cycle. A batch accepted after the ``csr_req`` cycle
       uses the new region, and a batch in flight at the write may use either. At the top, a batch
       accepted after ``reg_ack`` rises uses the new region.
   * - ``CTRL`` bit 0 change under traffic
     - ``in_ready`` follows the new bit from the second cycle after the ``csr_req`` cycle, so a
       batch can still be accepted in the ``csr_req`` cycle and the one after it. At the top,
       ``in_ready`` has followed the bit by the time ``reg_ack`` rises. Batches already accepted drain
       normally.
   * - register access and traffic
     - independent. An access does not stall the datapath.
   * - beats of several tiles for the four ports
     - the arbiter grants at most one port to each tile and one tile to each port in a cycle. Urgent
       beats come first and overdue beats next, both in round-robin order, then in tile order a tile
       that has just missed a grant, full beats and partial beats. A beat is urgent when its tile holds
       four rows or when it has been passed over ``AGE_LIMIT`` times, and overdue when its tile holds
       three rows.
   * - beats of one tile on several ports
     - a port holds its head beat with ``mem_valid`` low until all earlier beats of that tile have been
       accepted.
   * - two register accesses
     - one at a time, by the handshake.

Fold or no fold
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - fold
     - when the held word's address equals the next worded batch's lowest address
   * - guaranteed
     - the two batches were accepted in consecutive cycles and the pipeline did not stall. For example,
       with ``out_ready`` high since reset and no batch merging to more than four words, the pipeline
       cannot stall. At the top this holds with every ``mem_ready`` high and only that tile sending.
   * - forbidden
     - an advancing cycle without a worded batch at S6 separated them. This is the case when a batch
       with no words (all null) was accepted between them, or when ingress was idle for a cycle between
       them while the pipeline did not stall.
   * - either
     - any other case, for example an idle ingress cycle between the two batches that a stall closed
       up before the first batch reached S6

A folded word is never held again, so after a fold the next batch's lowest word is compared with the
folded batch's highest word only when that is a different word.

Resets
------

Cycles in reset
~~~~~~~~~~~~~~~

At the tile, a cycle is in reset when ``rst_n`` is low in it. ``in_ready``, ``out_valid`` and
``csr_ack`` are low in each such cycle, the first included, because they are ANDed with ``rst_n``.
All flops take their reset values at the rising edge that ends the first such cycle. In the first
cycle after ``rst_n`` rises, ``in_ready`` is still low, because its flop was cleared by the reset,
and it rises in the second. A ``csr_req`` in the first cycle after reset is answered, and one in
the last cycle of reset is ignored.

At the top, number the rising edges of ``clk`` from the first one at which raw ``rst_n`` is sampled low
(edge 1). The reset passes the two synchronizer flops and two pipeline stages, so it reaches the tiles
and the top's core logic just after edge 4. ``in_ready[7:0]`` and ``mem_valid[3:0]`` are low from edge
4 on. Numbering again from the first edge at which raw ``rst_n`` is sampled high, the core leaves reset
just after edge 4, and ``in_ready`` rises just after edge 5, because each tile's ``in_ready`` flop
was cleared. A raw edge close to a clock edge can be sampled one cycle later, because the first
synchronizer flop may resolve either way.

The register side works the same way in ``reg_clk``, with only the two synchronizer flops. Numbering
the ``reg_clk`` edges from the first at which raw ``reg_rst_n`` is sampled low, ``reg_ack`` is low from
edge 2 on, and after the release it follows the handshake again from edge 2. A request sampled at the
first edge out of reset is served.

No port accepts a transfer while the logic behind it is in reset. At the top ``in_ready``,
``mem_valid`` and ``reg_ack``, and at the tile ``in_ready``, ``out_valid`` and ``csr_ack``, are low in
each cycle of their domain's reset.

Minimum length
~~~~~~~~~~~~~~

Each raw reset must be held low for at least 8 cycles of its clock, with that clock running, and
both must be asserted at power-up. At power-up raw ``rst_n`` must also be released no earlier than
raw ``reg_rst_n``, so at least 8 ``reg_clk`` cycles (40 ns, 45 ``clk`` cycles) after both were
asserted. The tile's ``rst_n`` needs one cycle.

The core side's request synchronizer has no reset, so that a request level still high after a core
reset alone starts its access again. The register master also takes raw ``reg_rst_n`` through a
``coal_reset_sync`` of its own in ``clk``. If the core logic leaves reset while that synchronizer
shows the register side in reset, the master starts no access until it shows the register side out
of reset. This is what keeps the request level of an abandoned access from starting when both resets
are asserted together. The front end drops that level at the third ``reg_clk`` edge after the
assertion (15 ns at most), and the 0 reaches the core side 2 ``clk`` cycles later. A core reset of
minimum length ends about 11 ns after the assertion, but the register side is seen out of reset in
``clk`` no sooner than 40 ns after it, so the level has fallen by then in either order of release.
The power-up order above is the one that the four-state reset simulation of the top's netlist
checks.

These lengths are long enough for the following reasons.

- All flops have a synchronous reset, and the reset opens all clock gates, so one cycle of reset at
  the logic clears all flops, a bank that the stall has stopped included.
- A raw edge can be seen one cycle early or late by the first synchronizer flop, so an 8-cycle raw
  reset gives at least 7 cycles of reset at the logic and cannot be missed.
- The core reset must clear the tiles, the input buffers, the FIFOs and the core side of the register
  port, and none of these needs more than one cycle. The register crossing's request synchronizer and
  done flop are left alone on purpose.
- The register-side reset drops the request level. The core side then finishes any access it has
  started (at most about 7 ``clk`` cycles) and drops its done level, which takes under 10 ns in all.
  Eight ``reg_clk`` cycles (40 ns) cover this, so the front end, whose done synchronizer restarts at
  0, leaves reset with the core side idle.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - what it does
   * - core (``rst_n``)
     - clears all tiles (stages, skid, staging, held word, counters and registers back to their
       reset values) and the top's input buffers, arbiter, credits, port FIFOs and sequence numbers.
       Accepted updates whose words have not been accepted at the memory side are lost. The register
       side keeps its state. An access whose done level was raised before the reset still completes
       with its data, and a pending access is issued again after the reset ends, on the registers'
       reset values.
   * - register side (``reg_rst_n``)
     - clears the register front end and abandons the handshake, with ``reg_ack`` low from the first
       cycle. The datapath is not touched. A write that the front end took at edge 2 or earlier (edges
       numbered as in Cycles in reset) still executes in the core domain, once, although it is not
       acknowledged. After the reset the front end raises a new request level only once the
       synchronized done level is low, so a late completion of the abandoned access cannot be taken
       for the new one.
   * - both together
     - the access in progress is abandoned, and whatever it wrote is cleared by the core reset. Both
       sides start idle. If the register side leaves reset first, a new request waits in the front end,
       with ``reg_ack`` low, until the core side has left reset and executed it. If the core side
       leaves first, nothing happens until a request arrives.
