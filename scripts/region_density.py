#!/usr/bin/env python3
"""Cell area and density by floorplan region of a placed or routed DEF

The regions come from the macros: the west column up to the return buffers' halo, the middle up to
the western bank column's halo, the two bank columns with the shared channel between their halos,
the east edge channel, and the north field above the bank columns' halo. A cell counts in the region
that holds its centre. Density is the cells' area over the region's row area outside the macros and
their halos, as the rows that the tap stage left. Fillers and decaps are left out; taps count.
"""

import argparse
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_DFFHQNV2X.lef", "asap7sc7p5t_DFFHQNV4X.lef",
        "asap7sc7p5t_DFFHQNH2V2X.lef", "asap7sc7p5t_DFHV2X.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"]
BANK = "fakeram_256x64"
BUFFER = "fakeregfile_64x64"
HALO = 2.0
ROW_HEIGHT = 0.27
LEFT_OUT = re.compile(r"^(FILLER|DECAP)")
ORDER = ["west column", "middle", "west bank column", "shared channel", "east bank column", "east edge", "north"]


def read_sizes():
    sizes = {}
    for name in LEFS:
        path = os.path.join(PLATFORM_LEF, name)
        if not os.path.exists(path):
            continue
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    if BANK not in sizes or BUFFER not in sizes:
        sys.exit("region density: no LEF size for the SRAM macros")
    return sizes


def read_def(path):
    units = 1000.0
    die = core = None
    components = []
    rows = []
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not found:
        sys.exit(f"region density: no DIEAREA in {path}")
    die = [int(value) / units for value in found.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    if not rows:
        sys.exit(f"region density: no ROW in {path}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)
    return die, core, components, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", help="table to write as well as print")
    arguments = parser.parse_args()

    sizes = read_sizes()
    die, core, components, rows = read_def(arguments.def_file)
    macros = []
    cells = []
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master in (BANK, BUFFER):
            macros.append((master, box))
        elif not LEFT_OUT.match(master):
            cells.append((x + width / 2, y + height / 2, width * height))
    if missing:
        sys.exit(f"region density: no LEF size for {', '.join(sorted(missing)[:5])}")
    banks = [box for master, box in macros if master == BANK]
    buffers = [box for master, box in macros if master == BUFFER]
    if len(banks) != 8 or len(buffers) != 4:
        sys.exit(f"region density: {len(banks)} banks and {len(buffers)} return buffers")
    west_bank = min(box[0] for box in banks)
    east_bank = max(box[0] for box in banks)
    bank_width = banks[0][2] - banks[0][0]
    a = max(box[2] for box in buffers) + HALO
    b = west_bank - HALO
    c = west_bank + bank_width + HALO
    d = east_bank - HALO
    e = east_bank + bank_width + HALO
    f = max(box[3] for box in banks) + HALO
    left, bottom, right, top = core
    regions = {
        "west column": (left, bottom, a, top),
        "middle": (a, bottom, b, f),
        "west bank column": (b, bottom, c, f),
        "shared channel": (c, bottom, d, f),
        "east bank column": (d, bottom, e, f),
        "east edge": (e, bottom, right, f),
        "north": (a, f, right, top),
    }

    def overlap(one, two):
        return max(0.0, min(one[2], two[2]) - max(one[0], two[0])) * max(0.0, min(one[3], two[3]) - max(one[1], two[1]))

    lines = [f"Cell area by region in {arguments.def_file}",
             f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {left:.2f} {bottom:.2f} {right:.2f} {top:.2f}",
             f"{'Region':18s} {'x from':>7s} {'x to':>7s} {'y from':>7s} {'y to':>7s} {'rows um2':>9s} {'cells um2':>9s} {'density':>8s}"]
    total_cells = 0.0
    total_free = 0.0
    for name in ORDER:
        box = regions[name]
        # Row area: the rows that the tap stage left, inside the region
        free = sum(max(0.0, min(row[2], box[2]) - max(row[0], box[0])) * ROW_HEIGHT
                   for row in rows if box[1] <= row[1] + ROW_HEIGHT / 2 < box[3])
        cell_area = sum(c[2] for c in cells if box[0] <= c[0] < box[2] and box[1] <= c[1] < box[3])
        total_cells += cell_area
        total_free += free
        density = 100.0 * cell_area / free if free > 0 else 0.0
        lines.append(f"{name:18s} {box[0]:7.2f} {box[2]:7.2f} {box[1]:7.2f} {box[3]:7.2f} {free:9.0f} {cell_area:9.0f} {density:7.1f}%")
    counted = sum(c[2] for c in cells)
    lines.append(f"{'all':18s} {'':7s} {'':7s} {'':7s} {'':7s} {total_free:9.0f} {total_cells:9.0f} {100.0 * total_cells / total_free:7.1f}%")
    if abs(counted - total_cells) > 1.0:
        lines.append(f"FAIL: {counted - total_cells:.0f} um2 of cells lie in no region")
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if abs(counted - total_cells) > 1.0 else 0


if __name__ == "__main__":
    sys.exit(main())
