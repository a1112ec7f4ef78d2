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

![Placed tile](doc/images/coal_tile_place.png)

The tile after detailed placement (run tile-route-1): 86.4 x 124.7 um, 39,801 cells, with the M5
and M6 supply straps over the rows. The top with the eight tiles and the switch strip above them
(run top-cts-1) is in `doc/images/coal_top_place.png`; its input buffers are drawn towards the
centre of the strip, where the arbiter and the port FIFOs sit.

Status
------

The design is not signed off. The specification, the RTL of both levels, the reference model, the
two testbenches, the Murphi protocol models and the constraints of both modes are in place, and the
flow runs from synthesis to GDS at both levels as scripts (`make tile-gds`, `make top-gds`). In the
latest runs the tile reached detailed routing, which did not finish in the run (tile-route-1 and
tile-route-2), and
the top reached its clock tree, whose repair failed (top-cts-1). So no level has a routed database,
GDS or whole `signoff` run yet, and every check after placement is open in `signoff/pending`. The
RTL is not yet frozen: the top's clock tree may still call for changes. Figures below come from the
runs named, on the commit named (runs are recorded in `runs/`).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| tile throughput, peak workload | at least 1.0 batch a cycle | 1.000 | signoff bench, tile `workload` (clean clone), 6ecc177 |
| tile latency, acceptance to first word | at most 14 cycles | 10 (and every batch asserted in every run, the `admission` run included) | signoff bench, tile (clean clone), 6ecc177 |
| tile words per batch, peak workload | 1.5 to 2.5 | 1.835 | signoff bench, tile `workload` (clean clone), 6ecc177 |
| top throughput, lowest tile | at least 1.0 batch a cycle | 1.0 | signoff bench, top `workload` (clean clone), 6ecc177 |
| top words per batch | 1.5 to 2.5 | 1.8335 | signoff bench, top `workload` (clean clone), 6ecc177 |
| coverage, both levels | 90% of lines and branches | 100% and 100% at both levels | signoff coverage (clean clone), 6ecc177 |
| mutants, tile / top | 26 of 30 and 14 of 20 | 27 and 17 / 28 and 18 | signoff mutants (clean clone), 6ecc177 |
| tile placed setup slack (SS, 5% OCV, 27 ps) | no worse than -44 ps at placement | +2.3 ps | tile-route-1, 5e9a95f |
| tile setup and hold after the tree (SS and FF) | not negative | +1.2 ps, +1.6 ps (estimated wires) | tile-route-1, 5e9a95f |
| tile slack at global route (SS and FF) | not negative | -6.2 ps setup, -7.8 ps hold: **open** (ECO stage after detailed routing) | tile-route-2, 091750e |
| tile clock tree | skew at most 60 ps, slew at most 60 ps at TT | 57 ps at SS, 44 at TT, 36 at FF; slew 18 ps at TT | tile-route-1, 5e9a95f |
| tile utilization | 52% at placement | 53% | tile-route-1, 5e9a95f |
| tile scan chains | at most 1,000 flops each | 8 chains of 794 to 797 | tile-route-1, 5e9a95f |
| tile SLVT share | at most 25% of cells | 3 cells at placement | tile-route-1, 5e9a95f |
| tile cells | 50,000 (bar 75,000 synthesized) | 39,755 synthesized | tile-route-1, 5e9a95f |
| top cells | 26,000 (bar 39,000 synthesized) | 38,886 synthesized (signoff `size` passes) | top-cts-1, 6ecc177 |
| top scan chains | at most 1,000 flops each | 64 tile chains and 16 own chains of at most 884 | top-cts-1, 6ecc177 |
| top placed setup slack (SS, ideal clocks) | not negative | -4.5 ps | top-cts-1, 6ecc177 |
| top clock tree | skew at most 60 ps | 374 ps at SS: **open** | top-cts-1, 6ecc177 |
| top slack after the tree | not negative | -72.7 ps setup, -77.6 ps hold, repair stopped: **open** | top-cts-1, 6ecc177 |
| top switch strip | fits the port buses' tracks | 50.9 um against 66 um needed: **open** | top-cts-1, 6ecc177 |
| scan shift simulation (own script) | every chain shifts | tile: 8 chains of 794 to 797 shift zeros, ones and random bits (netlist after the tree); top: not run | tile-route-1, 5e9a95f |
| four-state reset simulation (own script) | no control output unknown after reset | passes on the RTL and the synthesized netlists of both levels | tile-route-1 and top-cts-1 netlists, 6ecc177 |
| SLVT share (own script) | at most 25% | tile 9 of 44,142 cells after the tree; top 457 of 52,562 at placement | tile-route-1, top-cts-1 |
| timing in both modes, SS and FF, routed | slack not negative | not run: no routed database | |
| static IR drop, tile / top | 0.8% / 1.6% of 0.7 V | not run by sign-off (own trial on the tile's tree: 6.9 mV at SS, over 5.6) | tile-cts-1 |
| DRC, LVS | no class beyond a stock block's | not run: no GDS | |

Open beyond the table: the tile's detailed routing took 25 minutes a pass with M2 and M3 at 55% and
57% of their tracks after global routing, and tile-route-2 reserves more of them (its detailed
routing had not finished when this was written); the top's clock tree
puts its clock gates on a separate, much later tree than its ungated registers; the top's
synthesized count is only 114 cells under its bar, and ABC's mapping has moved it by about a
thousand cells between runs of similar RTL; the own checks for flat timing, the IR map and the top's
scan shift have only run on their bad cases, because the routed levels and their sign-off runs do
not exist yet.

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
