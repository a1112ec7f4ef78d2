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

![Routed tile](doc/images/coal_tile_final.png)

The tile after routing (run tile-route-3): 86.4 x 124.7 um, 44,489 cells, drawn from its GDS by
`scripts/layout_picture.py`. Its routed signal wire per 1 um bin, as a share of each layer's
tracks (largest over M2 to M6; blue empty, then green, yellow, and red at 100%), drawn from the
final DEF by `scripts/congestion_picture.py`, is `doc/images/coal_tile_congestion.png`: the busiest
bins (up to 96%) lie along the south edge, where the ingress pins and their first registers sit,
and along the north edge of the egress pins. Both pictures are made by `make tile-picture`.

![Routed top](doc/images/coal_top_final.png)

The top after routing (run top-route-3): 720 x 225 um, the eight tiles along the south and the
switch strip above them, drawn from its GDS with M2 to M6 shown (the grid's M7 to M9 would cover
the rest; `make top-picture`). Its congestion picture, `doc/images/coal_top_congestion.png` (`make
top-congestion-picture`, the top's own wires only, so the tiles read empty), has its busiest bins
in the strip's centre under the north-edge ports: 27 bins of 162,946 at 90% or more. The placed top
of top-route-2 is `doc/images/coal_top_place.png`.

Status
------

The design is not signed off. Both levels are routed, streamed to GDS and through whole `signoff`
runs, and the ECO stage now mends timing on the routed database by threshold swaps, which move no
cell and change no wire (`flow/lib/vt_swap.tcl`, commit 6bf8715).

The tile (tile-eco-2: tile-route-3's wires, routed on commit 41c0997, with the swaps of the ECO
stage) reads SIGNOFF FAIL in its whole run only on a pending row under which nothing fails any more
(removed): 26 checks pass, slack among them (setup +4.3 ps, hold +3.0 ps), as do routing, DRC, LVS,
IR drop, power, clocks, equivalence and gate simulation. One check is open: a single net
(`net1995`, 108 loads) over the 0.32 ns slew limit on 6 pins at SS and 55 at FF, worst 0.340 ns,
whose slew is set by its wire.

The top has three runs in hand. Top-route-3 (placement, tree and global route of commit 4905c85,
detailed routing with the flow of 3f9bd75) is on a 225 um die with five bump rows (design review
T6); its detailed route ended with 206 violations, every one a signal wire against a supply shape
(design review T7), which sign-off's LVS traces as two shorts. Its second whole sign-off run reported
every check but routing, IR drop, the constraint audits, the clock checks, levels and record, and was stopped
after four hours in its audit of mode `func` at SS, which times each of the 6,236 ports in turn, twice
a mode (at the rates seen, more than seven hours for both modes; a 'tool:' row in `signoff/pending`).
A run of routing and IR drop alone passes IR (1.38% on VDD, 1.21% on VSS, against 1.6%), and the
own IR map puts every tile instance within 1.70% of 3%. Top-eco-1 is that routed top with the ECO's swaps over the
tile of tile-eco-2: sign-off's slack check reads setup -16.9 ps at SS (33 endpoints, against -70.4
ps and 1,067) and hold -21.9 ps at FF (109 endpoints, against -36.0 ps and 326); what is left is
the clock tree's (a balance pad on a launching register, a slow gated leaf). Top-route-4 takes the
committed tree of top-cts-4 (gates amid their leaves, pads held back by launch slack), the grid's
cut pitch and the edge mends of T7 from the floorplan on; it is globally routed (no overflow;
setup +0.01 ps and hold +4.0 ps after repair) and not yet detail-routed (runs/top_route_4.rst).

The ECO stage's figures now equal sign-off's (hold to 0.1 ps on both levels, setup too but on the
top's port paths, 4.6 ps apart): the stage had extracted in a session with two corners, which
annotates neither (runs/tile_eco_2.rst). Flat timing across both levels reads hold from the tiles
into the top at -30.7 ps at FF, about 13 ps worse than sign-off on the tile's views. The own
constraint check of the top (`make top-constraints`) counts the two reset synchronisers' first
stages as unconstrained, since their only paths come from ports with `set_max_delay` and no input
delay; sign-off's constrained check passes them as timed by that bound alone (an early run on the
synthesized top), so the two disagree (open). The scan
shift simulation passes on both levels' final netlists. The RTL is frozen at commit 6ecc177
(specification, section Verification). Figures below come from the runs named, on the commit
named (runs are recorded in `runs/`, sign-off figures in `runs/signoff.csv`).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| tile throughput, peak workload | at least 1.0 batch a cycle | 1.000 | signoff bench, tile `workload`, tile-route-3 sign-off, 41c0997 |
| tile latency, acceptance to first word | at most 14 cycles | 10 (and every batch asserted in every run, the `admission` run included) | signoff bench, tile, 41c0997 |
| tile words per batch, peak workload | 1.5 to 2.5 | 1.835 | signoff bench, tile `workload`, 41c0997 |
| top throughput, lowest tile | at least 1.0 batch a cycle | 1.0 | signoff bench, top `workload` (clean clone), 6ecc177 |
| top words per batch | 1.5 to 2.5 | 1.8335 | signoff bench, top `workload` (clean clone), 6ecc177 |
| coverage, both levels | 90% of lines and branches | 100% and 100% at both levels | signoff coverage (clean clone), 6ecc177; tile again in tile-route-3's sign-off |
| mutants, tile / top | 26 of 30 and 14 of 20 | 27 and 17 / 28 and 18 | signoff mutants (clean clone), 6ecc177 |
| tile placed setup slack (SS, 5% OCV, 27 ps) | no worse than -44 ps at placement | +2.3 ps | tile-route-1, 5e9a95f |
| tile routed setup and hold (SS and FF, both modes) | not negative | setup +4.3 ps, hold +3.0 ps (tile-route-3 before the swaps: -1.2 and -3.2 ps) | tile-eco-2 sign-off, 6bf8715 |
| tile slew (Liberty limit) | at most 0.32 ns | one net, `net1995`: 6 pins over at SS (0.3207 ns), 25 at TT, 55 at FF (0.3404 ns): **open** | tile-eco-2 sign-off, 6bf8715 |
| tile clock tree (sign-off) | | skew 37.9 ps, slew 39.0 ps, insertion 231 ps at SS | tile-route-3 sign-off, 41c0997 |
| tile clock tree (own script, extracted) | skew at most 60 ps, slew at most 60 ps at TT | skew 37.8 ps at SS, 31.7 at TT, 28.5 at FF; slew 84.8 ps at TT at a leaf buffer's input (`clkbuf_leaf_0_clk/A`): **open** | tile-route-3, 1d663d3 |
| tile static IR drop | at most 0.8% | 0.42% on VSS, 0.36% on VDD | tile-route-3 sign-off, 41c0997 |
| tile power (TT, workload activity) | | 32.4 mW | tile-route-3 sign-off, 41c0997 |
| tile routing, DRC, LVS | no class beyond a stock block's | pass (router 0 violations; the deck ran on 36 of 117 windows, sign-off's sampling) | tile-route-3 sign-off, 41c0997 |
| tile utilization | 52% at placement | 53% placed, 58.0% routed | tile-route-1, 5e9a95f; tile-route-3 sign-off, 41c0997 |
| tile scan chains | at most 1,000 flops each | 8 chains of 794 to 797 | tile-route-1, 5e9a95f |
| tile SLVT share | at most 25% of cells | 77 of 44,489 (0.17%) routed | tile-eco-2, 6bf8715 |
| tile cells | 50,000 (bar 75,000 synthesized) | 39,755 synthesized, 44,489 placed | tile-route-3, 1d663d3 |
| top cells | 26,000 (bar 39,000 synthesized) | 38,886 synthesized (signoff `size` passes) | top-cts-1, 6ecc177 |
| top scan chains | at most 1,000 flops each | 64 tile chains and 16 own chains of at most 884 | top-cts-1, 6ecc177 |
| top placed setup slack (SS, ideal clocks) | not negative | +20.0 ps | top-route-2, 4905c85 |
| top clock tree (own script, the tiles' flops counted) | skew at most 60 ps, slew at most 60 ps at TT | 247.6 ps at SS, 196.0 at TT, 163.0 at FF; slew 253.2 ps at TT at `clk_gate_leaf_114/A` (extracted wires of the routed top): **open** (the committed tree of top-cts-4 is not yet routed) | top-route-3, 3f9bd75 |
| top slack after global routing (SS and FF, estimated) | not negative | top-route-4 (the new tree, grid and edges): -58.1 / -51.1 ps before repair, +0.01 / +4.0 ps after (1,414 hold buffers); earlier +0.3 / +4.0 ps after repair, -54.4 / -60.3 ps on the detailed-routing stage's fresh global route | top-route-4, eed07a0; top-route-2, 4905c85 |
| top routed setup and hold (sign-off, SS and FF, both modes) | not negative | top-eco-1: setup -16.9 ps at SS (33 of 33,628 endpoints, TNS -0.18 ns); hold -12.1 ps at SS (24), -8.3 at TT (9), -21.9 at FF (109); slew over 0.32 ns on 68 pins at SS, 73 at FF (worst 0.380 ns). Top-route-3 before the swaps: setup -70.4 ps (1,067 endpoints), hold -36.0 ps at FF (326): **open** | top-eco-1 sign-off (slack, electrical), 8af4219; top-route-3 sign-off, 3f9bd75 |
| top switch strip | fits the port buses' tracks | 90.1 um against 67 um needed (five bump rows, design review T6) | top-route-2, 4905c85 |
| top routing | no overflow, no router violations | global routing 0 overflow; detailed routing 206 violations after 20 iterations, all signal wires against supply shapes (design review T7); sign-off's routing check fails 11 of 15 items, among them 98 traced shorts of VSS to north pins under core straps: **open** (the west and north edges are mended from top-route-4 on, not yet routed) | top-route-3, 3f9bd75; sign-off `--only routing,ir`, 8af4219 |
| scan shift simulation (own script) | every chain shifts | tile: 8 chains of 794 to 797 flops (143 s, on tile-eco-2's netlist with its RVT cells); top: 80 chains of 79 to 884 flops (the tiles' 64 among them) shift zeros, ones and random bits on the final netlists (2,062 s) | tile-eco-2, c528ac2; top-route-3, 3f9bd75 |
| four-state reset simulation (own script) | no control output unknown after reset | passes on the RTL and the synthesized netlists of both levels | tile-route-1 and top-cts-1 netlists, 6ecc177 |
| SLVT share (own script) | at most 25% | tile 77 of 44,489 routed (0.17%; 38 before the swaps); top 1,402 of 60,391 (2.32%; 165 before the swaps) | tile-eco-2, top-eco-1 (`scripts/slvt_share.tcl` on their final databases), 8af4219 |
| flat timing across the hierarchy (own script, SS and FF, both modes) | slack not negative | top-eco-1 with tile-eco-2: func SS setup -11.5 ps inside the top, +4.9 ps inside each tile; hold -24.9 ps from the tiles to the top (sign-off on the tile's views: -12.1 ps). func FF hold -30.7 ps tiles to top, -21.9 ps inside the top, -1.9 ps top to tiles, +3.0 ps inside each tile. scan SS and FF pass, but in mode scan the script leaves the registers behind clock gates untimed (the kit's clock gate with its test enable held high passes no edge in OpenSTA), so those passes are partial. The bad case fails as it must: **open** | top-eco-1 (slack run) and tile-eco-2 sign-off outputs, script of b768da3 |
| static IR drop, each tile instance (own map: the top's drop at the instance's pins plus the tile's own, at 1.25 times the workload's power) | 3% of 0.7 V (21.0 mV) on each rail | worst 11.89 mV (1.70%) on VSS at `u_tile0`, 10.88 mV on VDD at `u_tile7`; the top's own drop in sign-off 1.38% on VDD (9.69 mV) and 1.21% on VSS, 298 mW | top-route-3 sign-off (`--only routing,ir`) with tile-route-3's, 8af4219 |
| DRC, LVS, top | no class beyond a stock block's | DRC (deck on 332 of 1,656 windows): 64,348 V6 spacing markers in the grid's M6 to M7 via arrays, 94 M5 bends at the north edge, 36 spacing and bend markers at the west and south edges (T7): **open**; LVS: two supply shorts, VSS to `mem_addr` pins and VDD to `rr_in_data` pins (design review T7): **open**; both the same in a second whole run. The grid's cut pitch and the west and north edges are mended from top-route-4 on, which is not yet routed | top-route-3 sign-off, 3f9bd75, and again with 677248b's configuration |

Open beyond the table: repair that adds cells on the routed database is still off at both levels
(on the tile a trial ran without the DRT-1231 stop but had 807 violations after three passes of
about 45 minutes each); the threshold swaps leave the tile's one slow net and the top's misses that
come from its clock tree; the top's supply faults at the south edge and on the links between tiles
(design review T7); top-route-4, which has the new tree and the edge mends, is globally routed but
not yet detail-routed; the top's whole sign-off run takes more than nine hours, since its
constraint audits time the 6,236 ports one at a time (a 'tool:' row in `signoff/pending`, with the
own constraint check `make top-constraints` standing in); and the top's synthesized count, 114
cells under its bar.

Building and testing
--------------------

The project needs the machine's installed tools where they lie: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. `make model` also needs the Debian package `rumur`, which
`murphi/run.sh` installs.

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff` on both levels with the checks lock, design, bench, coverage and mutants, then the tile flow through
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
