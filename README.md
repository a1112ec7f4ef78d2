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
runs. The tile (tile-route-3, routed on commit 41c0997, sign-off run again on commit 3f9bd75)
reads SIGNOFF OPEN: 26 checks pass, routing, DRC and LVS among them, as do IR drop, power, clocks,
equivalence and gate simulation of the final netlist; open are 1.2 ps of setup at one endpoint,
3.2 ps of hold at six, and 44 pins over the 0.32 ns slew limit. The top (top-route-3: placement,
tree and global route of commit 4905c85, detailed routing to sign-off with the flow of commit
3f9bd75) is on a 225 um die with five bump rows, so the switch strip is 90.1 um against the 67 um
its port buses need (design review T6). Its detailed route ended after twenty iterations with 206
violations, every one a signal wire against a supply shape at the die's edges or between the tiles
(design review T7, open), which sign-off's LVS also traces as two shorts. The top's whole sign-off run (started at 11:28
on the GDS) had reported 24 checks when this was written: lock, size, design, coverage, bench and mutants
pass, and structure, antenna, equivalence, RTL, gate simulation, placement, grid, macros, power,
parasitics and corners found nothing beyond pending rows that they cleared (removed); slack,
electrical, LVS, DRC and crossings are open (the crossing entries since added pass a run of their
own); routing, IR drop, clocks and the constraint audits had not reported (runs/top_route_3.rst).
Sign-off reads the top's setup at -70.4 ps at SS (1,067 endpoints; the worst from a grant register
whose clock the balance padded 130 ps late; the flow's own extraction at the ECO stage had read
+24.9 ps, a gap not yet explained) and its hold at -36.0 ps at FF (326 endpoints): repair on the
routed database is still off. The top's clock tree fails the own skew limit (247.6 ps at SS). A new tree
(gates moved to their leaves, pads held back by launch slack; run top-cts-4) is committed and
globally routed in a trial, but not yet routed. The scan shift simulation passes on both final
netlists; flat timing across both levels finds hold from the tiles into the top about 13 ps worse than the top's sign-off on the tile's views (-41.4 against -28.3 ps at SS). The RTL is frozen at commit 6ecc177 (specification, section
Verification). Figures below come from the runs named, on the commit named (runs are recorded in
`runs/`, sign-off figures in `runs/signoff.csv`).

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
| tile routed setup and hold (SS and FF, both modes) | not negative | setup -1.2 ps (1 endpoint), hold -3.2 ps (6 endpoints): **open** | tile-route-3 sign-off, 41c0997 |
| tile slew (Liberty limit) | at most 0.32 ns | 44 pins over at SS, worst 0.331 ns: **open** | tile-route-3 sign-off, 41c0997 |
| tile clock tree (sign-off) | | skew 37.9 ps, slew 39.0 ps, insertion 231 ps at SS | tile-route-3 sign-off, 41c0997 |
| tile clock tree (own script, extracted) | skew at most 60 ps, slew at most 60 ps at TT | skew 37.8 ps at SS, 31.7 at TT, 28.5 at FF; slew 84.8 ps at TT at a leaf buffer's input (`clkbuf_leaf_0_clk/A`): **open** | tile-route-3, 1d663d3 |
| tile static IR drop | at most 0.8% | 0.42% on VSS, 0.36% on VDD | tile-route-3 sign-off, 41c0997 |
| tile power (TT, workload activity) | | 32.4 mW | tile-route-3 sign-off, 41c0997 |
| tile routing, DRC, LVS | no class beyond a stock block's | pass (router 0 violations; the deck ran on 36 of 117 windows, sign-off's sampling) | tile-route-3 sign-off, 41c0997 |
| tile utilization | 52% at placement | 53% placed, 58.0% routed | tile-route-1, 5e9a95f; tile-route-3 sign-off, 41c0997 |
| tile scan chains | at most 1,000 flops each | 8 chains of 794 to 797 | tile-route-1, 5e9a95f |
| tile SLVT share | at most 25% of cells | 38 of 44,489 (0.09%) routed | tile-route-3, 1d663d3 |
| tile cells | 50,000 (bar 75,000 synthesized) | 39,755 synthesized, 44,489 placed | tile-route-3, 1d663d3 |
| top cells | 26,000 (bar 39,000 synthesized) | 38,886 synthesized (signoff `size` passes) | top-cts-1, 6ecc177 |
| top scan chains | at most 1,000 flops each | 64 tile chains and 16 own chains of at most 884 | top-cts-1, 6ecc177 |
| top placed setup slack (SS, ideal clocks) | not negative | +20.0 ps | top-route-2, 4905c85 |
| top clock tree (own script, the tiles' flops counted) | skew at most 60 ps, slew at most 60 ps at TT | 247.6 ps at SS, 196.0 at TT, 163.0 at FF; slew 253.2 ps at TT at `clk_gate_leaf_114/A` (extracted wires of the routed top): **open** (the committed tree of top-cts-4 is not yet routed) | top-route-3, 3f9bd75 |
| top slack after global routing (SS and FF, estimated) | not negative | +0.3 ps setup, +4.0 ps hold after repair; -54.4 / -60.3 ps on the detailed-routing stage's fresh global route; with the tree of top-cts-4 -52.1 / -26.1 ps before repair, +0.5 / +4.0 ps after | top-route-2, 4905c85; top-cts-4, 17eb206 |
| top routed setup and hold (sign-off, SS and FF, both modes) | not negative | setup -70.4 ps at SS (1,067 of 33,628 endpoints, TNS -22.96 ns); hold -28.3 ps at SS (127 endpoints), -25.1 at TT (94), -36.0 at FF (326), the same in mode scan; slew over 0.32 ns on 106 pins at SS (worst 0.377 ns): **open** | top-route-3 sign-off, 3f9bd75 |
| top switch strip | fits the port buses' tracks | 90.1 um against 67 um needed (five bump rows, design review T6) | top-route-2, 4905c85 |
| top routing | no overflow, no router violations | global routing 0 overflow; detailed routing 206 violations after 20 iterations, all against supply shapes (design review T7): **open** | top-route-3, 3f9bd75 |
| scan shift simulation (own script) | every chain shifts | tile: 8 chains of 794 to 797 flops; top: 80 chains of 79 to 884 flops (the tiles' 64 among them) shift zeros, ones and random bits on the final netlists (2,062 s) | tile-route-3, 1d663d3; top-route-3, 3f9bd75 |
| four-state reset simulation (own script) | no control output unknown after reset | passes on the RTL and the synthesized netlists of both levels | tile-route-1 and top-cts-1 netlists, 6ecc177 |
| SLVT share (own script) | at most 25% | tile 38 of 44,489 routed; top 165 of 60,391 routed (0.27%) | tile-route-3, 1d663d3; top-route-3, 3f9bd75 |
| flat timing across the hierarchy (own script, SS and FF, both modes) | slack not negative | func SS: setup -70.4 ps inside the top, -1.2 ps inside each tile; hold -41.4 ps from the tiles to the top, -8.7 ps inside the top. func FF: hold -40.1 ps tiles to top, -36.0 ps inside the top, -3.9 ps top to tiles, -3.2 ps inside each tile. scan FF: hold -7.2 ps inside the top; scan SS passes: **open** | top-route-3 and tile-route-3 sign-off outputs, script of b768da3 |
| static IR drop, top (own map per tile instance) | 1.6% of 0.7 V | not judged: sign-off's IR check of top-route-3 had not reported, so the own map has not run | top-route-3 sign-off, 3f9bd75 |
| DRC, LVS, top | no class beyond a stock block's | DRC (deck on 332 of 1,656 windows): 64,348 V6 spacing markers in the grid's M6 to M7 via arrays, 94 M5 bends at the north edge, 36 spacing and bend markers at the west and south edges (T7): **open**; LVS: two supply shorts, VSS to `mem_addr` pins and VDD to `rr_in_data` pins (design review T7): **open** | top-route-3 sign-off, 3f9bd75 |

Open beyond the table: repair on the routed database, which is off at both levels (on the tile a
trial ran without the DRT-1231 stop but had 807 violations after three passes of about 45 minutes
each), so the hold misses of both levels stand; the top's supply faults at its edges (design review
T7); the top's clock tree, whose new form (run top-cts-4) waits for a routed run; the top's
synthesized count, 114 cells under its bar; and the tile's slew and timing misses.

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
