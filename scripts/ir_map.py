#!/usr/bin/env python3
"""Static IR map of each tile instance at 1.25 times the peak workload's power.

Each instance's drop is the top's drop at that instance's supply pins plus the tile's own map, both
from sign-off's static analysis at the workload's power, scaled by 1.25. Drop is linear in current,
so scaling the sum scales both parts. The script writes one map a rail and instance (CSV, in top
coordinates) and a table of the largest drop on each rail, and fails above 3% of the supply.

usage: ir_map.py TILE_IR_DIR TOP_IR_DIR TOP_DEF OUT_DIR [--supply 0.70] [--scale 1.25] [--limit-pct 3]
"""

import argparse
import csv
import os
import re
import sys


def fail(message):
    print(f"FAIL ir_map {message}")
    sys.exit(1)


def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            fail(f"{path} has columns {reader.fieldnames}, not {sorted(wanted)}")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                             float(row["Voltage"])))
            except ValueError:
                fail(f"{path} line {line} cannot be read: {row}")
    if not rows:
        fail(f"{path} holds no voltages")
    return rows


def tile_origins(def_path):
    """Placement of every coal_tile instance in the top's DEF, in um."""
    if not os.path.isfile(def_path):
        fail(f"no top DEF {def_path}")
    units = None
    origins = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+coal_tile\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = pattern.match(line)
            if match:
                name, x, y, orientation = match.groups()
                if orientation != "N":
                    fail(f"{name} is placed in {orientation}; the maps assume R0")
                origins[name.replace("\\", "")] = (int(x), int(y))
    if units is None:
        fail(f"{def_path} gives no DEF units")
    if not origins:
        fail(f"{def_path} places no coal_tile")
    return {name: (x / units, y / units) for name, (x, y) in origins.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_ir")
    parser.add_argument("top_ir")
    parser.add_argument("top_def")
    parser.add_argument("out")
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    origins = tile_origins(arguments.top_def)
    limit_mv = arguments.limit_pct / 100.0 * arguments.supply * 1000.0
    table = []
    worst = 0.0
    for rail, nominal in (("VDD", arguments.supply), ("VSS", 0.0)):
        tile_rows = read_voltages(os.path.join(arguments.tile_ir, f"{rail}.voltage.csv"))
        top_rows = read_voltages(os.path.join(arguments.top_ir, f"{rail}.voltage.csv"))
        tile_drop = [(x, y, abs(nominal - volts)) for _, x, y, volts in tile_rows]
        for instance, (origin_x, origin_y) in sorted(origins.items()):
            pins = [abs(nominal - volts) for name, _, _, volts in top_rows if name == instance]
            if not pins:
                fail(f"the top's {rail} map has no pin of {instance}")
            top_drop = max(pins)
            path = os.path.join(arguments.out, f"{instance}_{rail}.csv")
            with open(path, "w") as stream:
                stream.write("x_um,y_um,drop_mv\n")
                for x, y, drop in tile_drop:
                    stream.write(f"{origin_x + x:.3f},{origin_y + y:.3f},"
                                 f"{arguments.scale * (top_drop + drop) * 1000.0:.3f}\n")
            tile_worst = max(drop for _, _, drop in tile_drop)
            total = arguments.scale * (top_drop + tile_worst) * 1000.0
            worst = max(worst, total)
            table.append((instance, rail, arguments.scale * top_drop * 1000.0,
                          arguments.scale * tile_worst * 1000.0, total))

    report = os.path.join(arguments.out, "ir_map.txt")
    with open(report, "w") as stream:
        stream.write(f"Static drop at {arguments.scale} times the workload's power, limit {limit_mv:.1f} mV "
                     f"({arguments.limit_pct}% of {arguments.supply} V)\n")
        stream.write(f"{'instance':10} {'rail':4} {'top (mV)':>9} {'tile (mV)':>10} {'total (mV)':>11} {'% of supply':>12}\n")
        for instance, rail, top, tile, total in table:
            stream.write(f"{instance:10} {rail:4} {top:9.2f} {tile:10.2f} {total:11.2f} "
                         f"{100.0 * total / 1000.0 / arguments.supply:12.2f}\n")
    print(open(report).read(), end="")
    over = [row for row in table if row[4] > limit_mv]
    if over:
        fail(f"{len(over)} instance rails over {limit_mv:.1f} mV, worst {worst:.2f} mV (see {report})")
    print(f"PASS ir_map {len(origins)} instances, worst {worst:.2f} mV of {limit_mv:.1f} mV (see {report})")


if __name__ == "__main__":
    main()
