Harebell-COAL
=============

Harebell-COAL is the scatter-update coalescer of a graph-analytics accelerator, one per memory stack.
Eight identical hardened tiles (`coal_tile`) each take a batch of eight 32-bit word updates a cycle
from a vertex-engine cluster, sort it by address, fold equal addresses into one word (the youngest
enabled byte wins), fold the batch's lowest word into the previous batch's held highest word when
the addresses match, and stream the merged words north at up to four a cycle. The top (`coal_top`)
carries the eight streams onto four memory-side write ports, holds the register port in its own
clock domain, and passes the 256-bit read-return bus west to east through the tiles. The kit is
ASAP7 and the core clock is 1.125 GHz (889 ps).

![Top, cells coloured by unit](doc/images/coal_top_units.png)

The top as placed and routed in top-eco-3 (720 x 225 um, 66,150 cells beside the tiles), its cells
coloured by the unit that their names give: the eight tiles along the south edge take their ingress
ports straight from the south edge, each tile's egress climbs into its input buffer in the switch
strip, the arbiter and port buses sit at the strip's centre, and the memory ports, the register port
and the clocks leave at the centre of the north edge (`make unit-pictures`,
`scripts/unit_picture.py`). Cells without a unit in their name take the unit of the nearest named
cell they feed, so the legend's counts are estimates. The tile's own picture, with its units from
the south-edge ingress through the sort network to the north-edge egress, is
`doc/images/coal_tile_units.png` (tile-route-4). Wire maps of both routed levels (`make
tile-picture`, `make top-picture`) are `doc/images/coal_tile_final.png` (tile-route-9, 808f4e8) and
`doc/images/coal_top_final.png` (top-eco-3, 6c20248), and their congestion pictures
`doc/images/coal_tile_congestion.png` (tile-route-9: busiest bin 86%, no bin of 1 um at 90% or more)
and `doc/images/coal_top_congestion.png` (top-eco-3: busiest bin 96%, 8 bins of 1 um at 90% or
more, all in the strip's centre under the north-edge ports). Top-eco-2's routed database, of the RTL
before the current register port and switch, is drawn in `doc/images/coal_top_eco2_final.png` and
`doc/images/coal_top_eco2_congestion.png` (runs/top_route_8.rst).

Status
------

The tile is signed off and the top is not, so the design is not signed off and release 1.0 is
not made. The figures below come from the runs and commits that each row names.

The tile (`coal_tile`) gives SIGNOFF PASS in a whole `signoff run` on tile-route-9 (808f4e8's flow
with 791b8c0's RTL, runs/tile_route_9.rst), rebuilt from synthesis: 27 checks pass, with setup
+9.2 ps at SS, hold +0.7 ps at FF, clock-pin slew 33.6 ps at TT, IR drop 0.35% and 31.3 mW at TT, on
a die of 86.4 x 122.58 um. Its egress valid bits have a 450 ps budget outside the tile, because the
top decodes them into its slot gates' enables in the same cycle, so the tile's arc from `rst_n` to
`out_valid` is now about 180 ps at SS (324 ps in tile-route-8). Its tree stage balances the clock
gates' early register groups up to the tree's latest register, and a partial placement blockage
keeps global placement off the ingress pin band. Of the project's own checks on it, the clock
script (41.8 ps of skew at SS against 60 ps), the scan shift simulation, the SLVT share (0.92%) and
the floorplan check (53.83%) pass.

The top (`coal_top`) with 6c20248's RTL over tile-route-8's views is routed and through its ECO,
finish and GDS (top-route-9 and top-eco-3, runs/top_route_9.rst). Since then the tile has been laid
out again (tile-route-9), and the top's RTL has changed twice in the switch arbiter. With a partial
beat's wait at 8 cycles (24b40ac), the top over tile-route-9's views was built through its clock-tree
stage (top-cts-13, runs/top_cts_13.rst: setup +3.37 ps and hold -1.28 ps on placement estimates) and
its route stages (top-route-10, runs/top_route_10.rst): the route repair ended at +0.73 / +4.01 ps on
its own route, and the legalization's fresh route read -118.31 ps setup and -39.95 ps hold. A
resistance-aware route of the same database read -8.43 / +3.86 ps, so the two route stages now route
that way (not yet run). The current RTL (cb10138, a partial beat waits up to 31 cycles) is synthesized
(37,820 cells) and not yet laid out, so nothing after synthesis is measured on it. In top-route-9 the router left 6
violations and the ECO's route 1, an M3 spacing to VSS in the switch strip. On the ECO stage's own
extraction setup is -24.84 ps at SS and hold -16.46 ps at FF, with 16 pins over the slew limit.
Sign-off's own timing of it (`--only`, top-signoff-9) reads setup -24.8 ps at SS on the same paths. Both misses sit in one window at the tiles' `rst_n` pins: the reset pipeline's
last stage reaches input buffer 3's slot gate enables through the tile's 324 ps arc from `rst_n` to
`out_valid` (setup), and `u_tile7/rst_n` needs 74 ps of hold, which a buffer cannot give without
the setup side. The top is therefore not signed off. Its route repair works on the router's own global route,
since the global-route stage's repair read +0.08 ps where a fresh route of its database read -89.16
ps, and it leaves the 1.6 um west margin's read-return chains alone, because a second hold cell a
bit filled the margin and left 28 router violations there. Sign-off's constraint audits cannot
finish on a routed top, since each of its 4,743 inputs takes about a second a call (top-audit-1 and
-2, a 'tool:' row with `make top-constraints` standing in). `make handoff` has run from end to end
on earlier databases, which are not signed off (handoff-1).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| tile throughput, peak workload | at least 1.0 batch a cycle | 1.000 | signoff bench, tile `workload`, tile-route-9 whole sign-off run, 808f4e8 |
| tile latency, acceptance to first word | at most 14 cycles | 10 in the workload, and every batch asserted against 14 in every run (worst 14 in `admission`); at `STAGE_BATCHES` 1 and 3 every batch within 14 (`make tile-bench-stages`, worst 13 at 1), including `region_stall` (a region write at the end of an egress stall, worst 13 at 1, where the RTL before the S0 region hold at `STAGE_BATCHES` 1 gave 15) | signoff bench, tile-route-9 whole sign-off run, 808f4e8; tile-bench-stages, 791b8c0 |
| tile words per batch, peak workload | 1.5 to 2.5 | 1.835 | signoff bench, tile `workload`, tile-route-9 whole sign-off run, 808f4e8 |
| tile throughput with lanes outside the region | one batch a cycle at four words a batch or fewer | 1.0 with four, two and no lanes of eight inside the region, at `STAGE_BATCHES` 1, 2 and 3 | tile bench `region_rate` (signoff bench and tile-bench-stages), aaf77e6 |
| top throughput, lowest tile | at least 1.0 batch a cycle | 1.0 in the workload; 1.0 on every tile at 14 and 15 words a cycle (two fixed patterns) and in six random sets at 64 words in every four cycles | signoff bench, top `workload` and `shared_port`, 9d9a1d9 |
| top throughput with lone words from light tiles | at least 1.0 batch a cycle | 1.0000 on every tile in cases A (tiles 4 to 7 each one word every six cycles beside tiles 0 to 3 at 3.5 words a batch, 14.67 words a cycle), B and D (tile 4's word every eight and sixteen cycles in place of one of tiles 0 to 3's, 16 words a cycle), E and F (tiles 4 to 7 each one word every ten and eleven cycles, 15 words a cycle; 0.9875 and 0.9945 on 029fc7c) and in six random sets at 64 words in every four cycles. A partial beat waits up to `AGE_LIMIT` = 31 cycles for the tile's next word. **Miss**: a load in which m light tiles send lone words g > 32 cycles apart and which is above 16 - 3m/g words a cycle, and a load of 16 words a cycle with lone words 32 cycles apart, since each such word leaves in a beat of its own or with one other. Every load of at most 15.63 words a cycle is carried by the specification's count of slots. With tiles 4 to 7 each sending a word every 40 cycles at 15.75 words a cycle (case G), tiles 0 to 3 take 0.9905 batches a cycle, and with tile 4's words 33 cycles apart at 16 words a cycle (case H), 0.9945 | top bench `switch_loads` (`make top-bench-loads`, seed 13, 2,000 cycles a case, outside CI; fails on cases G and H), cb10138; signoff bench `shared_port` (cases A, B, D, E and F, 400 cycles each), cb10138 |
| top words per batch | 1.5 to 2.5 | 1.8335 | signoff bench, top `workload`, 9d9a1d9 |
| coverage, both levels | 90% of lines and branches | tile 291 of 291 lines and 175 of 175 branches; top 510 of 510 and 270 of 270 | signoff coverage, tile-route-9 whole sign-off run, 808f4e8, and the top's `--only` run on 6239f10 (the same on 499dfb6) |
| mutants, tile / top | 26 of 30 and 14 of 20 | 27 and 17 / 30 and 19 (sign-off still lists one survivor, tile 6's stalled-pipeline limit on `pending` stuck at 1, since its own proof times out; a word-count model of the tile from S5 to egress, `scripts/stall_backlog.py`, finds at least 8 words known in every stalled cycle, which argues it equivalent, but that model is written beside the RTL and not proved against it, see the run record Top bench mutants) | signoff mutants, tile-route-9 whole sign-off run, 808f4e8, and the top's `--only` run on 6239f10 (the same on 499dfb6) |
| tile placed setup slack (SS, 5% OCV, 27 ps) | no worse than -44 ps at placement | +6.03 ps (tile-route-8: +0.16 ps) | tile-route-9, 808f4e8 |
| tile routed setup and hold (SS and FF, both modes) | not negative | setup +9.2 ps at SS, hold +0.7 ps at FF (+16.0 ps at SS, +9.0 ps at TT), every item passes (tile-route-8: +7.3 / +5.0 ps) | tile-route-9 whole sign-off run, 808f4e8; tile-route-8, fddae97 |
| tile slew (Liberty limit) | at most 0.32 ns | every slew, capacitance and port-buffer item passes at every corner in both modes (worst 0.259 ns at SS, 8.57 fF) | tile-route-9 whole sign-off run, 808f4e8 |
| tile clock tree (sign-off) | clock-pin slew at most 60 ps at TT; port registers within 5% of the period (44.45 ps) of their mean | slew 33.6 ps at TT; port registers within 15.8 ps of their mean | tile-route-9 whole sign-off run, 808f4e8 |
| tile clock tree (own script, extracted) | skew at most 60 ps; slew at most 60 ps at every pin of the tree (the script holds every corner) | skew 41.8 / 30.4 / 24.8 ps at SS / TT / FF, slew 50.9 / 38.8 / 33.2 ps at `clkbuf_0_clk/A`: pass (tile-route-8: 27.8 ps at SS) | tile-route-9, 808f4e8; tile-route-8, fddae97 |
| tile static IR drop | at most 0.8% | 0.35% on VDD, 0.33% on VSS | tile-route-9 whole sign-off run, 808f4e8 |
| tile power (TT, workload activity) | | 31.3 mW | tile-route-9 whole sign-off run, 808f4e8 |
| tile routing, DRC, LVS | no class beyond a stock block's | pass: router 0 violations after 7 iterations and the ECO's route after 7 passes; routing 6 of 6, DRC 3 of 3, LVS 7 of 7 | tile-route-9 whole sign-off run, 808f4e8 |
| tile utilization | 52% at placement | 51.94% at the floorplan, 53.83% placed (floorplan check up to 54.0%) | tile-route-9 (`make tile-check`), 808f4e8 |
| tile scan chains | at most 1,000 flops each | 8 chains of 794 to 797 | tile-route-9, 808f4e8 |
| tile SLVT share | at most 25% of cells | 408 of 44,366 (0.92%) routed | tile-route-9 (`scripts/slvt_share.tcl`), 808f4e8 |
| tile cells | 50,000 (bar 75,000 synthesized) | 38,423 synthesized, 44,366 routed | tile-route-9 whole sign-off run, 808f4e8 |
| top cells | 78,000 planned (locked at RTL freeze, twice the corrected estimate of 39,000) | 37,820 synthesized with the current RTL (37,775 with 24b40ac's, 37,733 with d4fc4a5's, 38,886 in top-cts-1) | top synthesis, cb10138; top synthesis, 24b40ac; top synthesis, d4fc4a5; top-cts-1, 6ecc177 |
| top scan chains | at most 1,000 flops each | 64 tile chains and 16 own chains of at most 884 | top-cts-1, 6ecc177 |
| top placed setup slack (SS, ideal clocks) | not negative | +20.0 ps | top-route-2, 4905c85 |
| top clock tree (own script, the tiles' flops counted) | skew at most 60 ps; slew at most 60 ps at every pin of the tree | top-route-3: 247.6 ps at SS, 196.0 at TT, 163.0 at FF, slew 253.2 ps at TT at `clk_gate_leaf_114/A` (extracted). Top-route-4's tree on placement estimates: 260.3 ps at SS, slew 171.6 ps. The rebuilt tree (top-cts-5, trial t5, before repair): 68.6 ps at SS, 58.0 at TT, 51.5 at FF, slew 121.9 ps at SS (wide slot gates of input buffers 3 and 4), port registers within 34 ps of their mean at every corner. After the balance's mend and branch pairing, through repair (top-cts-6, trial 3): skew 59.5 ps at SS, 44.9 at TT, 40.4 at FF with the tiles' flops; slew 86.7 ps at SS at a slot gate's branch (55 pins over 60 ps). Top-cts-7 trial 2 (halfway buffers, tap repeaters, pairing from 50 um; tree stage over tile-route-5's views): skew 80.7 / 61.4 / 52.8 ps, slew 68.8 ps at SS on one builder net (6 pins over 60 ps): **open** | top-cts-7, 02456c2; top-route-3, 3f9bd75; top-cts-5, fa82621; top-cts-6, 924544d |
| top slack after global routing (SS and FF, estimated) | not negative | top-cts-12 (d4fc4a5's RTL over tile-route-8's views): -164.36 / -61.28 ps before repair, +0.08 / -22.70 ps after (hold: tile 3's egress into input buffer 3's storage row), 0 overflow: **open**. Top-cts-11 (launch groups up to 60 ps ahead of the balance target): -113.83 / -33.91 ps before repair, -13.01 / +0.21 ps after (96 setup endpoints, an input buffer's read row and the grant registers), 0 overflow: **open**. Top-cts-10 (over tile-route-7's signed-off views): -120.25 / -33.19 ps before repair, -25.41 / -4.94 ps after (257 setup endpoints: launch groups that the balance padded against their launch slack, a grant register into an input buffer's storage and the tiles' reset registers into slot gate enables; the port FIFOs to `mem_data`), 0 overflow: **open**. Top-cts-9 (over tile-route-6's views): -24.75 / -7.10 ps after repair. Top-route-4 (older tree): +0.01 / +4.0 ps after repair | top-cts-12, 3cf54bc; top-cts-11, fa90c53; top-cts-10, b22945f; top-cts-9, 14a95dc; top-route-4, eed07a0 |
| top routed setup and hold (sign-off, SS and FF, both modes) | not negative | top-eco-3 (6c20248's RTL): setup -24.84 ps at SS in func (5 of 33,682 endpoints, TNS -53.8 ps: the reset pipeline into input buffer 3's slot gates through `u_tile3`'s `rst_n` arc, and two ingress bits into `u_tile0` at -2.4 and -0.8 ps); hold at `u_tile7/rst_n` alone, -2.3 / -7.1 / -16.5 ps at SS / TT / FF; slew over 0.32 ns on 16 pins at SS (worst 0.364 ns), 12 at TT and FF: **open**. Before the current RTL, top-eco-1: setup -16.9 ps at SS (33 of 33,628 endpoints, TNS -0.18 ns); hold -12.1 ps at SS (24), -8.3 at TT (9), -21.9 at FF (109); slew over 0.32 ns on 68 pins at SS, 73 at FF (worst 0.380 ns). Top-route-3 before the swaps: setup -70.4 ps (1,067 endpoints), hold -36.0 ps at FF (326): **open** | top-signoff-9 (`--only` on top-eco-3), 6c20248; top-eco-1 sign-off (slack, electrical), 8af4219; top-route-3 sign-off, 3f9bd75 |
| top switch strip | fits the port buses' tracks | 90.1 um against 67 um needed (five bump rows, design review T6) | top-route-2, 4905c85 |
| top routing | no overflow, no router violations | top-route-9 (6c20248's RTL): 0 overflow in the legalized route, 6 router violations (3 M1 spacing, 2 M3 and 1 M5 against the supply, none at the die's edges or on the grid's M3 landings), 1 after the ECO's route (M3 spacing of `_31501_` to VSS at (577.1, 159.6) um): **open**. Before the current RTL, the current floorplan's first routed database (top-route-8, f78ff2f): 0 overflow in the fresh global route; the router, ended with iteration 5, left 34 violations: 33 M3 signal wires against the M3 landings of the grid's M2-to-M7 via stacks (17 shorts, 16 spacing, all in the switch strip) and one M4 spacing at `u_tile0`'s west edge, none against the edges' supply shapes of design review T7; the ECO stage's reroute of the named nets left 28, 27 of them the same M3 faults (top-eco-2): **open**. Top-route-5 to -7 (b22945f, f57cb19, 9a71099) were killed for memory in the router's first stubborn-tiles iteration. Top-route-3 (older floorplan): 206 violations after 20 iterations, all signal wires against supply shapes, and sign-off's routing check failed 11 of 15 items | top-route-9 and top-eco-3, 6c20248; top-route-8, f78ff2f; top-route-5 to -7; top-route-3, 3f9bd75 |
| top pins against supply shapes (own check, `make top-pin-check`) | every pin, straight path and link at least the layer's space beside a wide shape | the floorplan over tile-route-7's pins (0.12 um clearance): every item passes, links between tiles and tile pins on them least 0.122 um, south pins 0.171 um and their paths 0.163 um, north pins 0.109 um and paths 0.147 um, no supply shape within 0.5 um of a west or east pin; the bad case fails as it must (top-floorplan-1 had 28 link pins at 0.058 um) | top-cts-10 floorplan, b22945f; top-floorplan-1, 43f7ecc |
| top constraints (own stand-in for sign-off's audits, `make top-constraints`) | no unconstrained endpoint but those a set_max_delay bounds, no constraint that matches nothing | func and scan pass on top-route-3's final database (two reset synchronizer stages bounded by set_max_delay alone); func passes on top-eco-1 with the RVT cells' Liberty read, and fails on any cell without a timing model; both bad cases fail as they must | checks-2, e5988ad; checks-3, 27fd940 |
| scan shift simulation (own script) | every chain shifts | tile: 8 chains of 794 to 797 flops shift zeros, ones and random bits (159 s, tile-route-9's final netlist, 808f4e8); top (RTL before the current switch and register port): 80 chains of 79 to 884 flops (the tiles' 64 among them) shift zeros, ones and random bits on the final netlists (2,062 s) | tile-eco-2, c528ac2; top-route-3, 3f9bd75 |
| four-state reset simulation (own script) | no control output unknown after reset | passes on the RTL and the synthesized netlists of both levels (the top's netlist run 135 s); the bad case, an `in_ready` flop without reset, fails as it must | `make reset-x` on tile-route-9's and top-cts-13's synthesized netlists, 8738621 |
| SLVT share (own script) | at most 25% | tile 408 of 44,366 routed (0.92%); top 1,402 of 60,391 (2.32%; 165 before the swaps) | tile-route-9, 808f4e8; top-eco-1, 8af4219 (`scripts/slvt_share.tcl` on their final databases) |
| flat timing across the hierarchy (own script, SS and FF, both modes) | slack not negative | top-eco-1 with tile-eco-2: func SS setup -11.5 ps inside the top, +4.9 ps inside each tile; hold -24.9 ps from the tiles to the top. func FF hold -30.7 ps tiles to top, -21.9 ps inside the top, -1.9 ps top to tiles, +3.0 ps inside each tile. Mode scan now times every register (64,318 clock pins, `scan_en` free): SS hold -24.9 ps and FF hold -30.7 ps tiles to top, the same paths as func. The tile's view had read hold from the tiles 9.1 ps better than flat at FF (one late clock-to-output arc); the mended view reads within 0.56 ps, and 1 ps under. Every driver but the clock tree's 4,802 open dummy-load outputs is annotated, and the script fails on any other (checks-3, the same table at FF). Both bad cases fail as they must: **open** | script of b768da3 (func) and e5988ad (scan); tile-views-1, 33b234c |
| static IR drop, each tile instance (own map: the top's drop at the instance's pins plus the tile's own, at 1.25 times the workload's power) | 3% of 0.7 V (21.0 mV) on each rail | worst 11.89 mV (1.70%) on VSS at `u_tile0`, 10.88 mV on VDD at `u_tile7` (own map, top-route-3 with tile-route-3, not yet redrawn on the current grid); the top's own drop in sign-off 1.36% (9.52 mV) at 300.8 mW on top-eco-3 | top-signoff-9 (`--only power,ir`), 6c20248; top-route-3 sign-off with tile-route-3's, 8af4219 |
| DRC, LVS, top | no class beyond a stock block's | LVS passes on top-eco-3 (8 of 8 items; the metal and vias traced to the cells' pins, the tiles not traced inside). DRC not run on it. Top-route-3 (older floorplan and grid): 64,348 V6 spacing markers in the grid's M6 to M7 via arrays, 94 M5 bends at the north edge, 36 spacing and bend markers at the west and south edges (T7), since mended in the floorplan and grid | top-signoff-9, 6c20248; top-route-3 sign-off, 3f9bd75 |

Open beyond the table: the top's rows that name runs before top-route-9 come from the RTL before the
current register port and switch. At the top, the tree stage's hold repair on the tiles' input pins
comes from the clock: the clocks are balanced on late arrivals at SS and FF, but the hold check
takes the budgets' reference register 5% early against the tile 5% late, on about 420 ps of latency
at FF that they share only at the clock root (top-cts-8). The same holds at the tiles' `rst_n`
pins, where it now sets the top's worst setup and hold (top-eco-3). The top's flow keeps
`flow/lib/global_route.tcl`, `detail_route.tcl` and `eco.tcl` shared with the signed-off tile, so its
own route-repair opening (`flow/coal_top/route_open.tcl`) repeats some of their lines. The GDS step
is not stamped, so a fresh checkout streams the tile's GDS again, with new header dates. The own
per-instance IR map and flat timing are not yet run on the current grid and RTL, and a clean `make
signoff` has not run from end to end.

The leaf-net edit of tile-eco-5 ran on tile-route-7 (32fca79) and is kept in
`eco/tile_route_7_leaf_move.tcl`, outside the build.

Run time
--------

Measured stage by stage at eight threads, the detailed routes at their own thread counts. The
tile's figures are tile-route-8's and the top's top-cts-10's, top-route-5 to -9's and top-eco-2 and -3's, on the present
machine of those runs; the rest of the top's are top-route-3's and top-eco-1's, on an earlier and
slower machine of the same size, where the tile's detailed route took 2 h 47 min at eight threads.
Tile-route-9 ran on a machine about three times slower again: its detailed route took 6,058 s at
14 threads, its ECO stage 5,288 s, its whole sign-off run 1,862 s on six cores, and the top over
its views took 1,387 s from synthesis to detailed placement. A whole `make signoff` from a clean
checkout has not yet been timed.

| stage | tile | top |
|---|---|---|
| synthesis | 47 s | 55 s |
| scan swap, floorplan | 9 s | 304 s (floorplan and grid) |
| global placement, scan stitching | 152 s | 191 s |
| repair and detailed placement | 73 s | 112 s |
| clock tree, balance and repair | 295 s | 1,013 s |
| global route and repair | 446 s | 1,649 s; then the top's repair on its own route, 45 min, and legalization with a fresh route, 13 min (top-route-9) |
| detailed route | 31 min at 14 threads with the fresh global route, 17.9 GB | 50 min at twelve threads to the end of iteration 5 on the route-repair stage's guides, 30.4 GB at most (top-route-9); 2 h 18 min at eight threads with its own pin access and global route (top-route-8); the next, stubborn-tiles iteration was killed at 49 GB in top-route-5 to -7 |
| ECO stage | 1,758 s with hold repair and seven route passes at 14 threads | 54 min with 109 repair cells and a 37-minute route at twelve threads, 35.7 GB (top-eco-3); 4,583 s at eight threads (top-eco-2) |
| timing views, one a corner | 88 to 93 s | 710 to 797 s at three threads (handoff-1) |
| hand-off read-backs and bad cases | | about 15 minutes (handoff-1) |
| whole `signoff run` | 14 minutes on seven cores | more than nine hours (the constraint audits), so run with `--only` |
| flat timing, four runs and two bad cases | | about 2.5 hours, about 8 GB each |
| scan shift simulation | 88 s | 2,062 s |

Building and testing
--------------------

The project needs the machine's installed tools where they lie: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. `make model` also needs the Debian package `rumur`, which
`murphi/run.sh` installs.

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff` on both levels with the checks lock, design, bench, coverage and mutants, then the tile
testbench at `STAGE_BATCHES` 1 and 3 (`make tile-bench-stages`) and the tile flow through
global placement and scan stitching with its constraint and supply checks, early sign-off on the
stitched tile and on the top's synthesized netlist, detailed placement of the tile, and the floorplan
check (with its bad-input case, which must fail). It ends with a line `test: N passed, N failed`. Other targets: `make tile-gds` and `make top-gds` (each level to
GDS), `make tile-views` (the tile's LEF and a Liberty model per corner, one corner a session),
`make signoff` (both levels from a clean checkout through GDS and `signoff`, then the project's own
checks: flat timing, IR map, scan shift, four-state reset, SLVT share, clock skew and the floorplan
check, each with a bad case that must fail), and `make model` (the Murphi models, outside CI).

`build/` is a link to a folder under /var/cache and is never committed.

Layout of the repository
------------------------

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL: `common/` wrappers (clock gate, synchronizers), `tile/`, `top/` |
| `tb/` | reference model package and the two self-checking testbenches |
| `murphi/` | Murphi models of the register handshake and the tile pipeline |
| `flow/` | Tcl flow library, per-block setup, floorplan, grid, clock and ECO files, SDC by level and mode |
| `scripts/` | the project's own checks (floorplan and scan rules, scan shift, four-state reset, SLVT share, clock skew, flat timing, IR map), stage hashing, layout pictures |
| `tests/` | benches of the own checks, and `cases/` with the bad inputs that each must fail |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | runs table and records |
