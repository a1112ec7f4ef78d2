"""Picture of a routed level's congestion: for each 1 um bin, the largest share of a routing
layer's tracks that the routed signal wires take there (M2 up to the level's top signal layer),
read from the level's final DEF. Supply straps are left out of both wires and tracks, so a bin
under a strap reads high. Dark blue is empty, then green, yellow and red at 100% of the tracks.

python3 scripts/congestion_picture.py DESIGN.def OUT.png LAYER:PITCH_UM:DIR ...
  e.g. M2:0.036:H M3:0.036:V M4:0.048:H M5:0.048:V M6:0.064:H
"""
import re
import struct
import sys
import zlib

BIN_UM = 1.0


def colour(share):
    stops = [(0.0, (20, 20, 90)), (0.4, (30, 160, 60)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    share = min(share, 1.0)
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if share <= b:
            t = (share - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, pixels, scale):
    height = len(pixels) * scale
    width = len(pixels[0]) * scale
    raw = bytearray()
    for row in pixels:
        line = bytearray()
        for rgb in row:
            line.extend(bytes(rgb) * scale)
        for _ in range(scale):
            raw.append(0)
            raw.extend(line)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)
    return width, height


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: congestion_picture.py DESIGN.def OUT.png LAYER:PITCH_UM:DIR ...")
    layers = {}
    for spec in sys.argv[3:]:
        name, pitch, direction = spec.split(":")
        layers[name] = (float(pitch), direction)
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not units or not die or not nets:
        sys.exit("FAIL congestion_picture: no UNITS, DIEAREA or NETS section in " + sys.argv[1])
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    nx = int((x1 - x0) / dbu / BIN_UM) + 1
    ny = int((y1 - y0) / dbu / BIN_UM) + 1
    used = {name: [[0.0] * nx for _ in range(ny)] for name in layers}
    segments = 0
    # Each routing statement: a layer, then points and vias; a via such as VIA23 moves the wire
    # between M2 and M3, so the layer of later points follows the vias.
    statements = []
    for routed in re.finditer(r"\+ ROUTED (.*?);", nets.group(1), re.S):
        statements.extend(re.split(r"\sNEW\s", routed.group(1)))
    for statement in statements:
        words = statement.split(None, 1)
        if len(words) < 2:
            continue
        layer = words[0]
        previous = None
        patch = False
        for token in re.findall(r"\( [^)]*\)|[A-Za-z]\S*", words[1]):
            # A router's patch, RECT ( dx1 dy1 dx2 dy2 ), is an offset box at the last point, not a point
            if token == "RECT":
                patch = True
                continue
            if patch:
                patch = False
                continue
            if not token.startswith("("):
                via = re.match(r"VIA(\d)(\d)", token)
                if via:
                    low, high = "M" + via.group(1), "M" + via.group(2)
                    layer = high if layer == low else low
                continue
            fields = token[1:-1].split()
            x = previous[0] if fields[0] == "*" else int(fields[0])
            y = previous[1] if fields[1] == "*" else int(fields[1])
            if previous is not None and (x, y) != previous and layer in layers:
                segments += 1
                ax, bx = sorted((previous[0], x))
                ay, by = sorted((previous[1], y))
                # Spread the segment's length over the bins it crosses
                length = (bx - ax) + (by - ay)
                steps = max(1, int(length / dbu / (BIN_UM / 2)))
                for k in range(steps):
                    fx = ax + (bx - ax) * (k + 0.5) / steps
                    fy = ay + (by - ay) * (k + 0.5) / steps
                    i = min(nx - 1, max(0, int((fx - x0) / dbu / BIN_UM)))
                    j = min(ny - 1, max(0, int((fy - y0) / dbu / BIN_UM)))
                    used[layer][j][i] += length / dbu / steps
            previous = (x, y)
    if segments == 0:
        sys.exit("FAIL congestion_picture: no routed segments on " + " ".join(layers))
    for name in layers:
        total = sum(sum(row) for row in used[name])
        print(f"congestion_picture: {name} {total:.0f} um of routed signal wire")
    capacity = {name: (BIN_UM / pitch) * BIN_UM for name, (pitch, _) in layers.items()}
    worst = 0.0
    full = 0
    pixels = []
    for j in reversed(range(ny)):
        row = []
        for i in range(nx):
            share = max(used[name][j][i] / capacity[name] for name in layers)
            worst = max(worst, share)
            full += share >= 0.9
            row.append(colour(share))
        pixels.append(row)
    width, height = write_png(sys.argv[2], pixels, 6)
    print(f"congestion_picture: {sys.argv[2]}, {nx} x {ny} bins of {BIN_UM} um, {segments} segments, "
          f"worst share {worst:.2f}, {full} bins at 90% or more")


if __name__ == "__main__":
    main()
