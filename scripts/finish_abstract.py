#!/usr/bin/env python3
"""Supply grid and obstructions of the block's abstract"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_pins  # noqa: E402

BLOCKED = [f"M{level}" for level in range(1, 8)]
GRID = ["M8", "M9"]


def supply_port(shapes, net):
    lines = ["    PORT"]
    for layer in GRID:
        lines.append(f"      LAYER {layer} ;")
        for shape in shapes:
            if shape["net"] == net and shape["layer"] == layer:
                box = " ".join(f"{float(shape[key]):g}" for key in ("x0", "y0", "x1", "y1"))
                lines.append(f"        RECT  {box} ;")
    lines.append("    END")
    return lines


# The abstract as written blocks every layer in use over the whole die, M8
# and M9 included, and gives the supplies only their M9 straps. The top
# routes over the block on M8 and M9 and joins its grid there, so the
# obstructions are kept on M1 to M7 alone and the supply pins get every
# strap of the block's own grid on M8 and M9.
def rewrite(lines, shapes):
    out = []
    pin = None
    in_port = in_obs = False
    keep_layer = True
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        if pin in ("VDD", "VSS"):
            if words == ["PORT"]:
                in_port = True
                out.extend(supply_port(shapes, pin))
                continue
            if in_port:
                if words == ["END"]:
                    in_port = False
                continue
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            keep_layer = words[1] in BLOCKED
            if not keep_layer:
                continue
        elif in_obs and not keep_layer:
            continue
        out.append(line)
    return out


def verify(lines, signal_pins):
    problems = []
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = set()
        elif words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"] and in_obs and len(words) == 1:
            in_obs = False
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if in_obs:
                obstructions.add(layer)
            elif pin is not None:
                pins[pin].add(layer)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    missing = sorted(name for name in signal_pins if not pins.get(name))
    if missing:
        problems.append(f"{len(missing)} pins without a shape, first {missing[0]}")
    for layer in BLOCKED:
        if layer not in obstructions:
            problems.append(f"no obstruction on {layer}")
    for layer in GRID:
        if layer in obstructions:
            problems.append(f"obstruction on {layer}, where the top joins the grid")
        for net in ("VDD", "VSS"):
            if layer not in pins.get(net, set()):
                problems.append(f"no {net} shape on {layer}")
    return problems, len(pins), sorted(obstructions)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--shapes", required=True, help="supply shapes on M8 and M9")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        lines = handle.read().splitlines()
    with open(arguments.shapes) as handle:
        shapes = list(csv.DictReader(handle, delimiter="\t"))
    pins, _, _ = read_pins(arguments.def_file)
    signal_pins = {pin["name"] for pin in pins if pin["name"] not in ("VDD", "VSS")}

    finished = rewrite(lines, shapes)
    problems, count, obstructions = verify(finished, signal_pins)
    with open(arguments.out, "w") as out:
        out.write("\n".join(finished) + "\n")
    grid = {layer: sum(shape["layer"] == layer for shape in shapes) for layer in GRID}
    print(f"abstract: {count} pins ({len(signal_pins)} signal pins in the DEF), obstructions on "
          f"{' '.join(obstructions)}, supply straps {grid['M8']} on M8 and {grid['M9']} on M9")
    for problem in problems:
        print(f"FAIL abstract: {problem}")
    if problems:
        return 1
    print(f"PASS abstract: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
