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
and along the north edge of the egress pins. Both pictures are made by `make tile-picture`. The
placed top of top-route-2 (225 um die, tiles along the south, the strip's cells over them and up
to the north-edge pins at the centre) is `doc/images/coal_top_place.png`, drawn from its DEF by the same
script.

Status
------

The design is not signed off. The tile is routed, streamed to GDS and through a whole `signoff`
run (tile-route-3, commit 41c0997): 22 checks pass, routing, DRC and LVS among them, as do IR drop,
power, clocks, equivalence and gate simulation of the final netlist; open are its timing, 1.2 ps
of setup at one endpoint and 3.2 ps of hold at six, and 44 pins over the 0.32 ns slew limit (the
run's FAIL verdict came only from pending rows that it cleared, since removed). Its views (LEF and
SS, TT and FF Liberty, one corner a session) are built from the routed database and timed on its
extracted parasitics (views written before commit 0ddf7df had no wire delay). The top die now has
five bump rows (225 um), so the switch strip is 90.1 um against the 67 um its port buses need
(design review T6). On it the top (top-route-2, commit 4905c85) placed at +20 ps with ideal
clocks, and global routing cleared its overflow and closed at setup +0.3 ps and hold +4.0 ps after
repair, though a fresh global route of the repaired placement read -54 ps and -60 ps. Detailed routing was stopped 14 minutes into its first pass (10,437 violations at 30%, 23
GB), so the top has no routed database, GDS or sign-off run, and flat timing, the IR map and the
top's scan shift have only run on their bad cases. The RTL is not frozen. Figures below come from
the runs named, on the commit named (runs are recorded in `runs/`, sign-off figures in
`runs/signoff.csv`).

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
| top clock tree (own script, the tiles' flops counted) | skew at most 60 ps, slew at most 60 ps at TT | 204.0 ps at SS, 145.9 at TT, 116.0 at FF; slew 242 ps at TT at `clk_gate_leaf_280/A` (estimated wires, after the tree): **open** | top-route-2, 4905c85 (script of 48a0795) |
| top slack after global routing (SS and FF, estimated) | not negative | +0.3 ps setup, +4.0 ps hold, 2,029 hold buffers; -54.4 / -60.3 ps on the detailed-routing stage's fresh global route | top-route-2, 4905c85 |
| top switch strip | fits the port buses' tracks | 90.1 um against 67 um needed (five bump rows, design review T6) | top-route-2, 4905c85 |
| top routing | no overflow, no router violations | global routing 0 overflow; detailed routing stopped at 30% of its first pass: **open** | top-route-2, 4905c85 |
| scan shift simulation (own script) | every chain shifts | tile: 8 chains of 794 to 797 shift zeros, ones and random bits on the final netlist; top: not run | tile-route-3, 1d663d3 |
| four-state reset simulation (own script) | no control output unknown after reset | passes on the RTL and the synthesized netlists of both levels | tile-route-1 and top-cts-1 netlists, 6ecc177 |
| SLVT share (own script) | at most 25% | tile 38 of 44,489 routed; top 165 of 60,391 after global routing | tile-route-3, 1d663d3; top-route-2, 4905c85 |
| timing of the top and flat timing (own script) | slack not negative | not run: no routed top | |
| static IR drop, top (own map per tile instance) | 1.6% of 0.7 V | not run: no routed top | |
| DRC, LVS, top | no class beyond a stock block's | not run: no GDS of the top | |

Open beyond the table: repair on the routed database, which is off (its route used to stop with
DRT-1231 where an old wire ends on a scan flop's long M2 pin away from the pin's access points; those
nets are now rerouted as well, and a trial ran without the stop but had 807 violations after three
passes of about 45 minutes each); the top's clock tree, whose skew and slew the own script fails; the top's
synthesized count, 114 cells under its bar; and RTL freeze, which waits for the top's routing.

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
