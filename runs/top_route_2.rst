Top route 2: the first routed top, on the 225 um die
=====================================================

The top of commit 4905c85: five bump rows (225 um die), a 9.6 um south margin, the tiles balanced
40 ps ahead of the strip's registers, hold repair allowed 30% of the cells, and the tile's views from
the routed tile (tile-route-3) timed on its extracted parasitics. The strip is 90.1 um high
(``switch strip: 90.12 um over tiles of 124.74 um (at least 67.3 um wanted)``).

Placement and clock tree
------------------------

Placed with ideal clocks, setup was +20.0 ps at SS (top-cts-3: +11.0 ps). The tree and its balance::

   clock balance round 0: registers' arrivals at SS min 400.2, 10% 546.2, median 568.9, 90% 605.8, max 659.2 ps
   clock balance round 0: u_tile0/clk at 490.8 ps, 1 pads
   clock balance round 1: registers' arrivals at SS min 527.5, 10% 554.5, median 571.9, 90% 606.5, max 744.7 ps
   clock balance: 314 pad buffers
   scan reorder: 16 chains, clock-group changes along the chains 12017 before and 607 after

The tile's pin now needs one pad where top-cts-3 took six, because the corrected views give the
tile 180 to 231 ps of its own insertion at SS. Repair after the tree:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells added
   * - tree built, before repair (placement estimates, clock wires on M5)
     - -134.8 / -15,648 (744 endpoints, worst a slot gate's enable)
     - 578 endpoints failing
     -
   * - after repair (stage report, ``4_cts.odb``)
     - +2.0 / 0
     - -2.2 (TNS -4.9)
     - 100 buffers, 129 resized, 752 hold buffers
   * - global route, before repair
     - -48.2 / -5,848
     - -59.9 (2,975 endpoints, TNS -26,653)
     - 
   * - global route, after repair (before legalization)
     - +0.3 / 0
     - +4.0
     - 38 slew buffers, 61 buffers, 114 resized, 2,029 hold buffers; 96,674 um2 with the tiles (60%)

Top-cts-3's 9,292 hold buffers fell to 752 at the tree and 2,029 more at global route. The worst
hold endpoints at global route were again the strip's gated input-buffer registers that capture
from tiles 3 and 4. The global route stage took 77 minutes, most of it in that hold repair, on
global-route parasitics (the tree stage's repair of 578 endpoints took minutes on placement
estimates).

Global route
------------

The first pass left overflow, cleared in four extra iterations (top-route-1, on the 180 um die, had
not cleared it in fourteen)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1884139        396331           21.04%             0 /  0 /  0
   M3             2435822        450403           18.49%             0 /  0 /  0
   M4             2027290        546006           26.93%             0 /  0 /  0
   M5             1829643        126645            6.92%             0 /  0 /  0
   M6             1383445        328750           23.76%             0 /  0 /  0
   M7             1223689           959            0.08%             0 /  0 /  0
   Total         10784028       1849094           17.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1200840 um

The project's clock-skew script on ``4_cts.odb`` (estimated wires at the kit's clock resistance,
51 ohm/um, which is above the M5 figure that the tree stage uses) gave 192.8 ps of skew over the
strip's own ``clk`` registers at SS (567.6 to 760.4 ps) and 204.0 ps with the tiles' flops, and a
clock slew of 268 ps at ``clk_gate_leaf_280/A``: a clock gate of the register master (tile 6's
command stage) placed 130 um from its two leaf buffers. The latest groups are the centre strip
tap's leaves built by the tree builder (about 810 ps) and the input buffers' slot gates (720 to
750 ps).

Clock arrivals: estimates against global routing
-------------------------------------------------

Why hold broke again at global routing was measured on ``5_1_grt.odb``: the latest (late, SS)
arrival at each register clock pin, by group, on placement estimates with several clock wire
resistances and on the global route's own parasitics (medians, ps):

.. list-table::
   :header-rows: 1

   * - clock wires
     - tiles' clock pins
     - gated registers (own leaves)
     - other strip registers
     - strip minus tiles
   * - estimate, M5 (the tree stage's)
     - 323.7
     - 567.2
     - 583.9
     - 260
   * - estimate, M4
     - 338.7
     - 586.8
     - 602.2
     - 264
   * - estimate, M3
     - 369.8
     - 608.7
     - 623.2
     - 253
   * - estimate, the kit's clock figure (51 ohm/um)
     - 413.5
     - 656.2
     - 670.7
     - 257
   * - global route
     - 355.6
     - 620.2
     - 642.5
     - 287

No single wire figure gives both: on the global route the strip's registers stand 26 to 34 ps later
against the tiles' pins than on any estimate, as the tiles' long trunk runs on the upper layers and
the strip's leaves reach their flops through via stacks that the estimate leaves out. The tiles,
balanced 40 ps ahead, were then about 70 ps ahead of the strip's mean.

A trial with the tiles balanced 10 ps ahead (``clock_tile_lead`` 10, otherwise as this run) did
worse on both counts: the tree stage took 6,416 hold buffers for 4,521 endpoints, mostly ingress
pins, and global routing then found 4,697 hold endpoints at worst -96.2 ps (TNS -83,784 ps), again
at input buffer 3's registers, against 2,975 at -59.9 ps here. It was stopped in that repair, and the
lead of 40 ps stays. The worst egress endpoints are the gated registers of the two centre input
buffers, whose clocks the global route delays far more than the medians above show.

Detailed route
--------------

The detailed-routing stage routes the repaired placement globally afresh (eight extra iterations,
no overflow, 17.66% of the resources). On that route the estimate read setup -54.4 ps (TNS -16,802)
and hold -60.3 ps (TNS -12,276): the repairs of the global route stage did not hold on a new route.
The worst setup path runs from the arbiter's ``tile_grant[22]_reg`` to the enable of a slot gate in
input buffer 5, a clock-gating check about 300 um from the centre (``5_2_route_timing.txt``, lines
kept)::

   Endpoint: input_slice[5].u_input_buffer.storage[1].word[0].u_slot_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
      2.12  635.30 ^ tile_grant[22]_reg/CLK (SDFHx1_ASAP7_75t_L)
     73.90  709.20 v tile_grant[22]_reg/QN (SDFHx1_ASAP7_75t_L)
      0.03 1313.06 v input_slice[5].u_input_buffer.storage[1].word[0].u_slot_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
      1.56 1303.14 ^ input_slice[5].u_input_buffer.storage[1].word[0].u_slot_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
    -27.00 1276.14   clock uncertainty
    -36.56 1258.62   library setup time
           -54.43   slack (VIOLATED)

The gate's clock arrives 414 ps after the edge, 221 ps before the arbiter's register that launches
the grant (635 ps, behind the centre tap), so the gate's own early clock, not the wire, takes most
of the period from this path.

The first pass of the detailed router::

   Completing 10% with 3475 violations.   elapsed time = 00:03:43, memory = 16484.16 (MB).
   Completing 20% with 9579 violations.   elapsed time = 00:10:53, memory = 22937.60 (MB).
   Completing 30% with 10437 violations.  elapsed time = 00:13:51, memory = 23029.64 (MB).

With the tile's ECO trial beside it, the machine had 7 of 47 GB left, and at that pace the first
pass alone would have taken about 45 minutes, so the stage was stopped. ``5_1_grt.odb`` stands for
the next run.

Not run: detailed routing to the end, ECO, fill, GDS, sign-off, flat timing, IR map and scan shift
of the top.

What the next run needs: the routed estimate's setup and hold misses come back after every fresh
global route. A trial that repaired hold to 30 ps at the tree stage found 18,879 endpoints within
that margin and was stopped, and the tiles' lead does not help either (above). The centre input
buffers' gated clocks, the slot gates' enables, the late gated groups and the distant gate of the
register master also want a look in the tree before the router's time is spent.
