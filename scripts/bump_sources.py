#!/usr/bin/env python3
"""Bump feed points of the power grid"""

import argparse
import re
import sys

PITCH_UM = 50.0
FIRST_UM = 25.0
PAD_UM = 20.0
FEED_STEP_UM = 8.0
BOX_HALF_UM = 2.0
BEGIN = "# Bump feed points, written by scripts/bump_sources.py"
END = "# End of bump feed points"

STRIPE = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")


def read_straps(path):
    """Return the die size and the M8 and M9 straps of each supply net, in um."""
    straps = {"VDD": [], "VSS": []}
    die = None
    units = 1000.0
    net = None
    with open(path) as handle:
        in_special = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                found = STRIPE.search(line)
                if not found or net not in straps:
                    continue
                layer, width, x1, y1, x2, y2 = found.groups()
                if layer not in ("M8", "M9"):
                    continue
                x1 = float(x1)
                y1 = float(y1)
                x2 = x1 if x2 == "*" else float(x2)
                y2 = y1 if y2 == "*" else float(y2)
                straps[net].append({
                    "layer": layer,
                    "width": float(width) / units,
                    "x1": min(x1, x2) / units,
                    "x2": max(x1, x2) / units,
                    "y1": min(y1, y2) / units,
                    "y2": max(y1, y2) / units,
                })
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, straps


def sites(die, pattern, first=(FIRST_UM, FIRST_UM)):
    """Yield (x, y, rail) for every bump site of the shared array whose centre lies on the die."""
    columns = int((die[0] - first[0]) // PITCH_UM) + 1
    rows = int((die[1] - first[1]) // PITCH_UM) + 1
    for j in range(rows):
        for i in range(columns):
            if pattern == "even":
                rail = "VDD" if (i + j) % 2 == 0 else "VSS"
            elif pattern == "odd":
                rail = "VDD" if (i + j) % 2 == 1 else "VSS"
            elif pattern == "rows":
                rail = "VDD" if j % 2 == 0 else "VSS"
            else:
                raise ValueError(f"unknown pattern {pattern}")
            yield first[0] + PITCH_UM * i, first[1] + PITCH_UM * j, rail


def feed_points(x, y, rail, straps):
    """Feed a pad on its rail's M9 straps under it, or on its M8 straps where no M9 strap is under it."""
    half = PAD_UM / 2
    points = []
    for strap in straps[rail]:
        if strap["layer"] != "M9":
            continue
        centre = (strap["x1"] + strap["x2"]) / 2
        if abs(centre - x) + strap["width"] / 2 > half:
            continue
        for offset in (-FEED_STEP_UM, 0.0, FEED_STEP_UM):
            feed_y = min(max(y + offset, strap["y1"] + BOX_HALF_UM), strap["y2"] - BOX_HALF_UM)
            points.append(("M9", round(centre, 3), round(feed_y, 3)))
    if points:
        return points
    for strap in straps[rail]:
        if strap["layer"] != "M8":
            continue
        centre = (strap["y1"] + strap["y2"]) / 2
        if abs(centre - y) + strap["width"] / 2 > half:
            continue
        for offset in (-FEED_STEP_UM, 0.0, FEED_STEP_UM):
            feed_x = min(max(x + offset, strap["x1"] + BOX_HALF_UM), strap["x2"] - BOX_HALF_UM)
            points.append(("M8", round(feed_x, 3), round(centre, 3)))
    return points


def source_lines(die, straps, pattern, first=(FIRST_UM, FIRST_UM)):
    feeds = {"VDD": [], "VSS": []}
    bumps = {"VDD": [], "VSS": []}
    for x, y, rail in sites(die, pattern, first):
        points = feed_points(x, y, rail, straps)
        if not points:
            raise ValueError(f"bump at ({x}, {y}) um on {rail} is over no strap of its rail")
        bumps[rail].append((x, y))
        feeds[rail].extend(points)
    lines = [BEGIN, f"# Pattern {pattern}: " + ", ".join(
        f"{rail} at " + " ".join(f"({x:g}, {y:g})" for x, y in bumps[rail]) for rail in ("VDD", "VSS"))]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        for layer, px, py in feeds[rail]:
            lines.append(f'    ["{layer}", {px:g}, {py:g}],')
        lines.append("]")
    lines.append(END)
    return lines, bumps, feeds


def replace_block(text, lines):
    begin = text.find(BEGIN)
    end = text.find(END)
    if begin < 0 or end < 0:
        raise ValueError("no bump feed block in the configuration")
    end += len(END)
    return text[:begin] + "\n".join(lines) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pattern", choices=("even", "odd", "rows"), required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration that holds the block")
    parser.add_argument("--out", help="write a copy of the configuration with these feed points")
    parser.add_argument("--offset", nargs=2, type=float, default=(FIRST_UM, FIRST_UM), metavar=("X", "Y"),
                        help="the array's first site in the block's frame, in um (default 25 25)")
    parser.add_argument("--check", action="store_true", help="fail if the configuration holds other feed points")
    arguments = parser.parse_args()

    die, straps = read_straps(arguments.def_file)
    print(f"bump sources: die {die[0]:g} x {die[1]:g} um, "
          + ", ".join(f"{net} {len(items)} straps on M8 and M9" for net, items in straps.items()))
    lines, bumps, feeds = source_lines(die, straps, arguments.pattern, tuple(arguments.offset))
    for rail in ("VDD", "VSS"):
        layers = sorted({point[0] for point in feeds[rail]})
        print(f"bump sources: {rail} {len(bumps[rail])} bumps, {len(feeds[rail])} feed points on {' '.join(layers)}")

    with open(arguments.config) as handle:
        text = handle.read()
    updated = replace_block(text, lines)
    if arguments.check:
        if updated != text:
            print(f"FAIL bump sources: {arguments.config} does not hold the {arguments.pattern} feed points of this layout")
            sys.exit(1)
        print(f"PASS bump sources: {arguments.config} holds the {arguments.pattern} feed points of this layout")
        return
    with open(arguments.out or arguments.config, "w") as handle:
        handle.write(updated)
    print(f"bump sources: wrote {arguments.out or arguments.config}")


if __name__ == "__main__":
    main()
