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

The tile after detailed placement (run tile-place-3): 86.4 x 121.2 um, 39,699 cells, with the M5 and
M6 supply straps over the rows. The top with the eight placed tiles and the switch strip above them
(run top-place-1) is in `doc/images/coal_top_place.png`.

Status
------

The design is not signed off. The specification, the RTL of both levels, the reference model, the
two testbenches, the Murphi protocol models, the constraints of both modes and the flow through
detailed placement are in place at both levels. Clock trees, routing, GDS, the hand-off views from a
routed tile and a whole `signoff` run are not done yet, so every check after placement is open and
listed in `signoff/pending`. Figures below come from the runs named, on the commit named (runs are
recorded in `runs/`).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| tile throughput, peak workload | at least 1.0 batch a cycle | 1.000 | signoff bench, tile `workload`, e612316 |
| tile latency, acceptance to first word | at most 14 cycles | 10 (and every batch asserted in every run) | signoff bench, tile `workload`, e612316 |
| tile words per batch, peak workload | 1.5 to 2.5 | 1.835 | signoff bench, tile `workload`, e612316 |
| top throughput, lowest tile | at least 1.0 batch a cycle | 1.0 | signoff bench, top `workload`, 915b158 |
| top words per batch | 1.5 to 2.5 | 1.8335 | signoff bench, top `workload`, 915b158 |
| tile placed setup slack (SS, 5% OCV, 27 ps) | no worse than -44 ps at placement | -3.4 ps (TNS -66 ps) | tile-place-3, 360fac8 |
| tile placed hold slack (SS, ideal clocks) | not negative | +16.3 ps | tile-place-3, 360fac8 |
| tile utilization | 52% | 52.65% | tile-place-3, 360fac8 |
| tile width | 86.4 um | 86.4 um | tile-place-3, 360fac8 |
| tile scan chains | at most 1,000 flops each | 8 chains of 794 to 797 | tile-place-3, 360fac8 |
| tile SLVT share | at most 25% of cells | 4 cells | tile-place-3, 360fac8 |
| tile cells | 50,000 (bar 75,000 synthesized) | 38,035 synthesized | tile-place-3, 360fac8 |
| top placed setup slack (SS, ideal clocks) | not negative | +0.6 ps | top-place-1, 4253fc5 |
| top cells | 26,000 (bar 39,000 synthesized) | 52,668 synthesized: **open** | top-place-1, 4253fc5 |
| top switch strip | fits the port buses' tracks | 60.1 um against 66 um needed: **open** | top-place-1, 4253fc5 |
| timing in both modes, SS and FF, routed | slack not negative | not run: no clock tree yet | |
| static IR drop, tile / top | 0.8% / 1.6% of 0.7 V | not run (own estimates: tile 3.9 mV of 5.6 mV; top 11.7 mV of 11.2 mV at `u_tile7`) | tile-place-3, top-place-1 |
| DRC, LVS | no class beyond a stock block's | not run | |

Open beyond the table: coverage is not yet part of CI, and the mutant checks pass with survivors in
the tile's admission logic that no test reaches yet (tile 26 of 30 and 17 of 20 in control logic, commit 9afda69; top 27 of 30 and 18 of
20; `signoff run --only mutants` on commit 8ad2d96); the tile pipeline model finds the
19-word admission limit one beat too high at its scale (design review item T2), and the bench's
directed test for that case is not written; the top's own scan chains are not stitched; the tile
views used by the top come from the placed tile with ideal clocks.

Building and testing
--------------------

The project needs the machine's installed tools where they lie: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. `make model` also needs the Debian package `rumur`, which
`murphi/run.sh` installs.

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff` on both levels with the checks lock, design, bench and mutants, then the tile flow through
global placement and scan stitching with its constraint and supply checks, early sign-off on the
stitched tile and on the top's synthesized netlist, detailed placement of the tile, and the floorplan
check (with its bad-input case, which must fail). It ends with a line `test: N passed, N failed`. Other targets: `make tile-place`, `make tile-check`, `make top-place`,
`make model` (the Murphi models, outside CI).

`build/` is a link to a folder under /var/cache and is never committed.

Layout of the repository
------------------------

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL: `common/` wrappers (clock gate, synchronizers), `tile/`, `top/` |
| `tb/` | reference model package and the two self-checking testbenches |
| `murphi/` | Murphi models of the register handshake and the tile pipeline |
| `flow/` | Tcl flow library, per-block setup, floorplan, grid, clock and ECO files, SDC by level and mode |
| `scripts/` | the project's own checks (floorplan and scan rules), stage hashing, layout pictures |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | runs table and records |
