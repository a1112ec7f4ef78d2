Top clock tree 4: trials on the gated leaves and the balance
=============================================================

Trials of the tree stage on the placement of top-route-2 (commit 4905c85, ``3_place.odb``), each
followed by a fresh global route of its ``4_cts.odb`` without repair, so that the trees are judged
on routed-wire estimates. They ran from a branch of commit 3f9bd75 beside top-route-3; none of them
was taken to detailed routing. The scripts of the trial tree are in ``flow/coal_top/clock.tcl`` and
``flow/coal_top/clock_balance.tcl`` as committed after this record; the measuring script (not
committed) read the database, propagated the clocks, estimated parasitics on placement and then on
a fresh global route, and counted failing endpoints at SS and FF.

What the fresh global route of top-route-2 showed
-------------------------------------------------

The worst hold path of the detailed-routing stage's global route (-60.3 ps at FF, the same figure
as in top-route-2) ends at a strip input-buffer register captured through its slot gate::

   Startpoint: u_tile4 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: input_slice[4].u_input_buffer.storage[0].word[1].stored[13]_reg
     22.10  327.09 ^ input_slice[4].u_input_buffer.storage[0].word[1].u_slot_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    104.07  431.16 ^ clk_gate_leaf_131/Y (BUFx12f_ASAP7_75t_L)
     25.39  456.54 ^ input_slice[4].u_input_buffer.storage[0].word[1].stored[13]_reg/CLK (SDFHx1_ASAP7_75t_L)
            -60.32   slack (VIOLATED)

The gate sits at x = 440.9 um and its leaf buffer ``clk_gate_leaf_131`` at x = 345.0 um: the
gate's output runs 96 um to the leaf, whose 34 registers span 114 um by 36 um. The placer put the
gates by their enables, before the tree stage gave them leaf buffers. Of the 286 gate leaves the
median spans 58 um (half perimeter of the registers' box), the 90th percentile 78 um, the widest
151 um. The same late leaves make the gates' clock pins early, which is the worst setup path (a
slot gate's enable from ``tile_grant``).

The hold repair of the global-route stage does not hold on a fresh route. On ``5_1_grt.odb`` of
top-route-2, a fresh global route read setup -54.43 ps and hold -60.32 ps; hold repair on that
route (margin 4 ps) inserted 1,573 buffers for 1,589 endpoints and read +4.01 ps, the same after
estimating the parasitics again; on placement estimates the same database read -29.2 ps.
After legalization and another fresh global route the same database read setup -68.3 ps (TNS
-2,784) and hold -29.9 ps (TNS -4,614): the repair held in part, and a new route of the same
placement moves the worst paths by tens of picoseconds.

Trials
------

Base is the tree of top-route-2. T1 splits each gate's registers into leaves of at most 34
registers within 20 um (by halving the longer side) and gives split gates an ``ICGx4``. T2 keeps
the leaves of top-route-2 and moves each gate to the middle of its leaf buffers. T3 is T2 with the
balance holding back the pads of a group whose registers launch paths with less setup slack than
the pads would take (``clock_balance.tcl``). T4 is T3 with leaves of at most 34 registers within
40 um.

.. list-table:: tree stage (placement estimates, clock wires on M5) and a fresh global route
   :header-rows: 1

   * - tree
     - leaf buffers, pads
     - setup before repair (ps, endpoints)
     - hold buffers at the tree
     - global route: setup WNS / TNS (ps), SS endpoints
     - global route: hold WNS / TNS (ps), FF endpoints
   * - base (top-route-2)
     - 286, 314
     - -134.8 (744)
     - 752 (578 endpoints)
     - -48.2 / -5,848, 435
     - -59.9 / -26,579, 2,139
   * - T1: leaves within 20 um, ICGx4
     - 1,093, 338
     - -140.8
     - 946 (874 endpoints)
     - -89.0 / -32,610, 1,467
     - -42.4 / -12,250, 1,932
   * - T2: gates moved to their leaves
     - 286, 303
     - -159.5 (558)
     - 532 (377 endpoints)
     - -77.8 / -17,157, 1,097
     - -56.9 / -9,798, 1,698
   * - T3: T2 and pads held back by launch slack
     - 286, 177 (30 groups held back)
     - -59.8 (43)
     - 750 (399 endpoints)
     - -52.1 / -1,674, 75
     - -26.1 / -11,790, 1,876
   * - T4: T3 and leaves within 40 um
     - 474, 222 (32 groups held back)
     - -60.1 (45)
     - 132 (767 endpoints; RSZ-0064, -104.1 ps left on a scan link)
     - -80.8 / -1,869, 85
     - -101.5 / -1,356, 240

T1's worst setup path was a slot gate's data path launched by ``tile_grant[21]_reg``, whose
clock had been padded late. T2's worst was a slot gate's enable from ``tile_grant[27]_reg``, whose
leaf group the balance had padded by four pads (130 ps at SS) up to the target, while the gate's
clock pin stood at 411 ps: holding back such pads (T3) took the tree stage's setup from -159.5 ps
at 558 endpoints to -59.8 ps at 43. T3's worst setup on the global route is
``u_arbiter.granted_position[12]_reg`` from ``input_slice[0].u_input_buffer.have_second_reg``; its
worst hold is between two input buffers' gated registers, and the leaves of 114 um width are still
the slowest (``clk_gate_leaf_147``, 69.9 ps at FF).

Outcome
-------

T3 is taken into the committed tree scripts for the next top run: on the fresh global route it
cut the setup TNS from -5,848 to -1,674 ps and the hold WNS from -59.9 to -26.1 ps against the tree
of top-route-2, with fewer pads. Top-route-3 was built with the tree of top-route-2 (it was in
detailed routing while the trials ran). T4 left the fewest failing hold endpoints (240) but its
tree-stage hold repair stopped short on scan links between the split leaves (worst hold -101.5 ps
on the global route, from the reset pipeline's registers into the port FIFOs' and input buffers'
scan inputs), and its setup WNS was the worst of the four after T1; the leaf split stays a trial.

The committed tree (T3) then went through the global-route stage as the flow runs it, in a build
folder of its own: before repair setup -52.1 ps (TNS -1,674) and hold -26.1 ps, as in the trial;
after repair setup +0.5 ps and hold +4.0 ps on the stage's estimates, with 27 buffers and 3,550
hold buffers for 2,643 endpoints (top-route-2: 2,029 for 2,975). That stage took 68 minutes. Its
database was not taken to detailed routing in this run.
