#!/usr/bin/env python3
"""Bump and power grid map"""

import argparse
import os
import re
import sys

import klayout.db as db

import bump_sources
import floorplan_picture

SRAM_LEFS = ["fakeram_256x64.lef", "fakeregfile_64x64.lef"]

RAIL_COLOURS = {"VDD": 0xb3121b, "VSS": 0x0d3b8c}
M9_COLOURS = {"VDD": 0xef8a8a, "VSS": 0x8aaae6}
M8_COLOURS = {"VDD": 0xf9dcdc, "VSS": 0xdce6f8}
PAD_TINTS = {"VDD": 0xfdf0f0, "VSS": 0xeef3fd}

PATTERN_RULES = {
    "odd": "VDD where i + j is odd, VSS where it is even",
    "even": "VDD where i + j is even, VSS where it is odd",
    "rows": "VDD on even rows j, VSS on odd rows",
}

NOTE = [
    "A pad feeds only the M9 straps of its own",
    "rail under it. The straps of the other rail",
    "pass under the pad without a connection.",
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def read_floorplan(path, masters):
    """Return the database units, the core box from the rows and the placed macros."""
    units = 1000.0
    rows = []
    macros = {}
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                found = ROW.match(line)
                if not found:
                    raise ValueError(f"{path}: unparsed row: {line.strip()}")
                rows.append([int(value) for value in found.groups()])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = COMPONENT.match(line)
                if found and found.group(2) in masters:
                    name, master, x, y, orient = found.groups()
                    macros[floorplan_picture.plain(name)] = (master, float(x), float(y), orient)
    if not rows:
        raise ValueError(f"{path}: no ROW statements")

    # Take the row height as the pitch of the row origins, because the DEF holds no site size
    heights = sorted({y for _, y, *_ in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    left = min(x for x, *_ in rows)
    right = max(x + count * step for x, _, count, _, step, _ in rows)
    core = db.DBox(left / units, heights[0] / units, right / units, (heights[-1] + height) / units)
    return units, core, macros


def outline(picture, layer, box, width):
    picture.box(layer, db.DBox(box.left, box.bottom, box.right, box.bottom + width))
    picture.box(layer, db.DBox(box.left, box.top - width, box.right, box.top))
    picture.box(layer, db.DBox(box.left, box.bottom, box.left + width, box.top))
    picture.box(layer, db.DBox(box.right - width, box.bottom, box.right, box.top))


# Cover the text origin with a white square, because the renderer marks it
# with a dot, and centre labels by their estimated width so that the origin
# stays clear of the glyphs
def label(picture, layer, mask, string, x, y, size, centred=False, halo=None):
    if centred:
        x -= 0.4 * size * len(string)
    picture.text(layer, string, x, y, size, halo=halo)
    picture.box(mask, db.DBox(x - 0.3, y - 0.3, x + 0.4, y + 0.4))


def main():
    parser = argparse.ArgumentParser(description="Draw the bump pads over the M8 and M9 power straps of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pattern", choices=sorted(PATTERN_RULES), default="odd")
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=1000, help="picture height in pixels")
    args = parser.parse_args()

    lefs = [os.path.join(floorplan_picture.PLATFORM_LEF, name) for name in SRAM_LEFS]
    for path in [args.def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"Bump map: {path} not found")

    # Read the straps, rows and macros
    print(f"Bump map: reading {args.def_file}")
    try:
        die_size, straps = bump_sources.read_straps(args.def_file)
        masters = {name: master for name, master in floorplan_picture.read_lefs(lefs).items()
                   if master["class"] == "BLOCK"}
        units, core, macros = read_floorplan(args.def_file, masters)
    except ValueError as error:
        sys.exit(f"Bump map: {error}")
    counts = {(rail, layer): sum(1 for strap in straps[rail] if strap["layer"] == layer)
              for rail in RAIL_COLOURS for layer in ("M8", "M9")}
    for rail in RAIL_COLOURS:
        if counts[(rail, "M9")] == 0:
            sys.exit(f"Bump map: {args.def_file} has no M9 strap of {rail} in SPECIALNETS")
    if not macros:
        sys.exit(f"Bump map: {args.def_file} places no macro of {', '.join(sorted(masters))}")
    die = db.DBox(0.0, 0.0, *die_size)
    print(f"Bump map: die {die.width():g} x {die.height():g} um, {len(macros)} macros, "
          + ", ".join(f"{rail} {counts[(rail, 'M9')]} M9 and {counts[(rail, 'M8')]} M8 straps" for rail in RAIL_COLOURS))

    # Place the pads and their feed points
    bumps = []
    for x, y, rail in bump_sources.sites(die_size, args.pattern):
        feeds = bump_sources.feed_points(x, y, rail, straps)
        if not feeds:
            sys.exit(f"Bump map: bump at ({x:g}, {y:g}) um on {rail} is over no strap of its rail")
        bumps.append((x, y, rail, feeds))
    fallback = [(x, y) for x, y, _, feeds in bumps if any(layer != "M9" for layer, _, _ in feeds)]
    for x, y in fallback:
        print(f"Bump map: bump at ({x:g}, {y:g}) um has no M9 strap of its rail under it and feeds M8")
    print(f"Bump map: pattern {args.pattern}, "
          + ", ".join(f"{sum(1 for bump in bumps if bump[2] == rail)} {rail}" for rail in RAIL_COLOURS) + " bumps")

    picture = floorplan_picture.Picture()
    half_pad = bump_sources.PAD_UM / 2
    pad_boxes = [db.DBox(x - half_pad, y - half_pad, x + half_pad, y + half_pad) for x, y, _, _ in bumps]

    # Draw the M8 straps faintly under the M9 straps
    m8_layers = {rail: picture.layer(colour) for rail, colour in M8_COLOURS.items()}
    m9_layers = {rail: picture.layer(colour) for rail, colour in M9_COLOURS.items()}
    for rail in RAIL_COLOURS:
        for strap in straps[rail]:
            half = strap["width"] / 2
            if strap["layer"] == "M8":
                picture.box(m8_layers[rail], db.DBox(strap["x1"], strap["y1"] - half, strap["x2"], strap["y2"] + half))
            else:
                picture.box(m9_layers[rail], db.DBox(strap["x1"] - half, strap["y1"], strap["x2"] + half, strap["y2"]))

    # Outline the macros, the core and the die
    macro_layer = picture.layer(0x505050)
    for name in macros:
        outline(picture, macro_layer, floorplan_picture.cell_box({"components": macros, "dbu": units}, masters, name), 0.35)
    core_layer = picture.layer(0x707070)
    outline(picture, core_layer, core, 0.3)
    die_layer = picture.layer(0x000000)
    outline(picture, die_layer, die, 0.6)

    # Cover each pad with its rail's tint, then show through it only the M9 straps of its own rail
    pad_fills = {rail: picture.layer(colour) for rail, colour in PAD_TINTS.items()}
    fed_layers = {rail: picture.layer(colour) for rail, colour in M9_COLOURS.items()}
    pad_frames = {rail: picture.layer(colour) for rail, colour in RAIL_COLOURS.items()}
    feed_layer = picture.layer(0x000000)
    for (x, y, rail, feeds), pad in zip(bumps, pad_boxes):
        picture.box(pad_fills[rail], pad)
        for strap in straps[rail]:
            if strap["layer"] == "M9":
                half = strap["width"] / 2
                under = db.DBox(strap["x1"] - half, pad.bottom, strap["x2"] + half, pad.top) & pad
                if not under.empty():
                    picture.box(fed_layers[rail], under)
        outline(picture, pad_frames[rail], pad, 0.8)
        for _, feed_x, feed_y in feeds:
            picture.box(feed_layer, db.DBox(feed_x - 0.6, feed_y - 0.6, feed_x + 0.6, feed_y + 0.6))

    # Name each pad's rail and centre
    halo = picture.layer(0xffffff)
    ink = picture.layer(0x000000)
    rail_inks = {rail: picture.layer(colour) for rail, colour in RAIL_COLOURS.items()}
    mask = picture.layer(0xffffff)
    for x, y, rail, _ in bumps:
        label(picture, rail_inks[rail], mask, rail, x, y + half_pad + 2.6, 3.0, centred=True, halo=halo)
        label(picture, ink, mask, f"({x:g}, {y:g})", x, y - half_pad - 2.6, 3.0, centred=True, halo=halo)

    # Title the picture
    label(picture, ink, mask, f"vlsu bumps and power grid, pattern {args.pattern}", die.left, die.top + 12.0, 4.2)
    label(picture, ink, mask, f"{PATTERN_RULES[args.pattern]}, bump (i, j) at "
                      f"({bump_sources.FIRST_UM:g} + {bump_sources.PITCH_UM:g} i, "
                      f"{bump_sources.FIRST_UM:g} + {bump_sources.PITCH_UM:g} j) um", die.left, die.top + 5.0, 2.8)

    # Draw the legend beside the die
    x = die.right + 10.0
    y = die.top - 2.0
    outline(picture, die_layer, db.DBox(x, y - 2.5, x + 5.0, y + 2.5), 0.6)
    label(picture, ink, mask, f"Die, {die.width():.2f} x {die.height():.2f} um", x + 8.0, y, 2.8)
    y -= 8.0
    outline(picture, core_layer, db.DBox(x, y - 2.5, x + 5.0, y + 2.5), 0.3)
    label(picture, ink, mask, f"Core, {core.width():.2f} x {core.height():.2f} um", x + 8.0, y, 2.8)
    y -= 8.0
    outline(picture, macro_layer, db.DBox(x, y - 2.5, x + 5.0, y + 2.5), 0.35)
    label(picture, ink, mask, "SRAM macro", x + 8.0, y, 2.8)
    y -= 12.0
    for rail in RAIL_COLOURS:
        swatch = db.DBox(x, y - 2.5, x + 5.0, y + 2.5)
        picture.box(pad_fills[rail], swatch)
        picture.box(fed_layers[rail], db.DBox(x + 1.5, y - 2.5, x + 3.5, y + 2.5))
        outline(picture, pad_frames[rail], swatch, 0.8)
        label(picture, ink, mask, f"{rail} bump, {bump_sources.PAD_UM:g} um pad", x + 8.0, y, 2.8)
        y -= 8.0
    widths = {layer: max(strap["width"] for rail in RAIL_COLOURS for strap in straps[rail] if strap["layer"] == layer)
              for layer in ("M8", "M9")}
    for rail in RAIL_COLOURS:
        picture.box(m9_layers[rail], db.DBox(x + 1.0, y - 2.5, x + 4.0, y + 2.5))
        label(picture, ink, mask, f"{rail} M9 strap, {widths['M9']:g} um, {counts[(rail, 'M9')]} vertical", x + 8.0, y, 2.8)
        y -= 8.0
    for rail in RAIL_COLOURS:
        picture.box(m8_layers[rail], db.DBox(x, y - 1.0, x + 5.0, y + 1.0))
        label(picture, ink, mask, f"{rail} M8 strap, {widths['M8']:g} um, {counts[(rail, 'M8')]} horizontal", x + 8.0, y, 2.8)
        y -= 8.0
    picture.box(feed_layer, db.DBox(x + 1.9, y - 0.6, x + 3.1, y + 0.6))
    label(picture, ink, mask, "Feed point of the IR drop analysis", x + 8.0, y, 2.8)
    y -= 12.0
    for line in NOTE:
        label(picture, ink, mask, line, x, y, 2.6)
        y -= 4.0

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    window = db.DBox(die.left - 6.0, die.bottom - 8.0, die.right + 100.0, die.top + 18.0)
    picture.save(args.out, window, args.height)
    print(f"Bump map: wrote {args.out}")


if __name__ == "__main__":
    main()
