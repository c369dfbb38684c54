#!/usr/bin/env python3
"""Pin check of the narrow outline: every pin's edge, place in the order along its edge, name and
layer against a reference pin order table, positions ignored"""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import SIDES, read_pins, side_of  # noqa: E402


def read_reference(path):
    """Return {side: [(index, name, layer)]} of a pin order table, supply straps left out."""
    reference = {side: [] for side in SIDES}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            if row["side"] in reference:
                reference[row["side"]].append((int(row["index"]), row["pin"], row["layer"]))
    for side in reference:
        reference[side].sort()
    return reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--reference", required=True, help="reference pin order table")
    arguments = parser.parse_args()

    reference = read_reference(arguments.reference)
    pins, die, units = read_pins(arguments.def_file)
    by_side = {side: [] for side in SIDES}
    for pin in pins:
        side = side_of(pin, die, units)
        if side in by_side:
            by_side[side].append(pin)
    by_side["west"].sort(key=lambda pin: (pin["y"], pin["name"]))
    by_side["east"].sort(key=lambda pin: (pin["y"], pin["name"]))
    by_side["south"].sort(key=lambda pin: (pin["x"], pin["name"]))
    by_side["north"].sort(key=lambda pin: (pin["x"], pin["name"]))

    failures = 0
    total = 0
    for side in SIDES:
        wanted = reference[side]
        found = [(index, pin["name"], pin["layer"]) for index, pin in enumerate(by_side[side])]
        total += len(wanted)
        problems = []
        if len(found) != len(wanted):
            problems.append(f"{len(found)} pins in the layout against {len(wanted)} in the reference")
        for (index, name, layer), got in zip(wanted, found):
            if (name, layer) != got[1:]:
                problems.append(f"place {index}: reference {name} on {layer}, layout {got[1]} on {got[2]}")
        if problems:
            failures += 1
            print(f"FAIL pins {side}: {len(problems)} differences; " + "; ".join(problems[:4]))
        else:
            print(f"PASS pins {side}: {len(wanted)} pins in the reference's order, each on its layer")
    if total == 0:
        print(f"FAIL pins: the reference {arguments.reference} lists no pin")
        return 1
    print(f"{'FAIL' if failures else 'PASS'} pin check: edge, order, name and layer of {total} pins of "
          f"{arguments.def_file} against {arguments.reference}, positions ignored")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
