#!/usr/bin/env python3
"""Congestion map of a global route, drawn from its route guides

Each guide box longer than one gcell is a wire on its layer. A gcell's horizontal use is the number
of such wires on M2, M4 and M6 that cover it over the tracks those layers have across it; vertical
use likewise on M3, M5 and M7. Over a macro M2 to M4 have no tracks. The map shows the larger of the
two per gcell, in bands of 10% (blue below 50%, green to 70%, yellow to 85%, orange to 100%, red
over), with the macros outlined in black. It is an estimate from the guides, not the router's own
capacity, which also counts the supply straps and its layer adjustments.
"""

import argparse
import os
import struct
import sys
import zlib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_density import BANK, BUFFER, read_def, read_sizes  # noqa: E402

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
BLOCKED_OVER_MACROS = ("M2", "M3", "M4")
BANDS = [(0.5, (60, 90, 200)), (0.7, (60, 170, 80)), (0.85, (235, 210, 40)), (1.0, (245, 140, 30)),
         (9e9, (220, 30, 30))]


def read_guides(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in PITCH_UM:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    if not boxes:
        sys.exit(f"congestion map: no guide box in {path}")
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="route.guide of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same stage")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=int, default=4, help="pixels per gcell")
    arguments = parser.parse_args()

    sizes = read_sizes()
    die, core, components, rows = read_def(arguments.def_file)
    boxes = read_guides(arguments.guides)
    gcell = min(min(b[2] - b[0], b[3] - b[1]) for b in boxes)
    units = 1000.0
    columns = int(round(die[2] * units / gcell)) + 1
    lines = int(round(die[3] * units / gcell)) + 1
    print(f"congestion map: {len(boxes)} guide boxes, gcell {gcell / units:.2f} um, {columns} x {lines} gcells")

    demand = defaultdict(int)
    for x1, y1, x2, y2, layer in boxes:
        along = (x2 - x1) if layer in HORIZONTAL else (y2 - y1)
        if along <= gcell:
            continue
        for i in range(x1 // gcell, (x2 - 1) // gcell + 1):
            for j in range(y1 // gcell, (y2 - 1) // gcell + 1):
                demand[(i, j, layer)] += 1

    macros = []
    for name, master, x, y, orient in components:
        if master in (BANK, BUFFER):
            width, height = sizes[master]
            macros.append((x, y, x + width, y + height))

    def over_macro(i, j):
        cx = (i + 0.5) * gcell / units
        cy = (j + 0.5) * gcell / units
        return any(m[0] <= cx < m[2] and m[1] <= cy < m[3] for m in macros)

    use = {}
    worst = 0.0
    over = 0
    for i in range(columns):
        for j in range(lines):
            blocked = over_macro(i, j)
            ratios = []
            for group in (HORIZONTAL, VERTICAL):
                capacity = sum(gcell / units / PITCH_UM[layer] for layer in group
                               if not (blocked and layer in BLOCKED_OVER_MACROS))
                load = sum(demand.get((i, j, layer), 0) for layer in group)
                ratios.append(load / capacity if capacity else 0.0)
            use[(i, j)] = max(ratios)
            worst = max(worst, use[(i, j)])
            over += use[(i, j)] > 1.0

    scale = arguments.scale
    legend = 6 * scale
    width = columns * scale + legend
    height = lines * scale
    pixels = bytearray([255] * (width * height * 3))

    def paint(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(colour)

    for (i, j), value in use.items():
        colour = next(c for limit, c in BANDS if value < limit)
        if value == 0:
            colour = (235, 235, 235)
        for dx in range(scale):
            for dy in range(scale):
                paint(i * scale + dx, j * scale + dy, colour)
    for x1, y1, x2, y2 in macros:
        px1, py1 = int(x1 * units / gcell * scale), int(y1 * units / gcell * scale)
        px2, py2 = int(x2 * units / gcell * scale), int(y2 * units / gcell * scale)
        for px in range(px1, px2 + 1):
            paint(px, py1, (0, 0, 0))
            paint(px, py2, (0, 0, 0))
        for py in range(py1, py2 + 1):
            paint(px1, py, (0, 0, 0))
            paint(px2, py, (0, 0, 0))
    # Legend strip, the bands from low at the bottom to high at the top
    for index, (_, colour) in enumerate(BANDS):
        for py in range(index * height // len(BANDS), (index + 1) * height // len(BANDS)):
            for px in range(columns * scale + scale, width):
                paint(px, py, colour)
    write_png(arguments.out, width, height, pixels)
    print(f"congestion map: worst gcell at {100 * worst:.0f}% of its tracks, {over} gcells over 100%, "
          f"{100.0 * over / (columns * lines):.2f}% of the die; wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
