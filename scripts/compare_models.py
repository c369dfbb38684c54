#!/usr/bin/env python3
"""Ports of a grade's timing model against the released model"""

import argparse
import re
import sys

GROUP = re.compile(r'^\s*(cell|bus|pin|pg_pin|timing)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|related_pin|timing_type|timing_sense|bus_type)\s*:\s*"?([^";]*)"?\s*;')


def ports(path):
    """Return the cell name and a set of (port, direction, related pin, arc type) rows."""
    cell = None
    rows = set()
    stack = []
    port = None
    direction = {}
    arc = {}
    with open(path) as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                stack.append(kind)
                if kind == "cell":
                    cell = name
                elif kind in ("pin", "pg_pin") and "bus" not in stack[:-1]:
                    port = name
                elif kind == "pin":
                    port = name
                elif kind == "bus":
                    port = name
                elif kind == "timing":
                    arc = {}
                continue
            match = ATTRIBUTE.match(line)
            if match and port:
                key, value = match.groups()
                if key == "direction":
                    direction[port] = value
                else:
                    arc[key] = value
            opened = line.count("{")
            closed = line.count("}")
            for _ in range(closed - opened):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "timing":
                    rows.add((port, arc.get("related_pin", ""), arc.get("timing_type", ""),
                              arc.get("timing_sense", "")))
    rows |= {(name, "direction", value, "") for name, value in direction.items()}
    return cell, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the released model")
    parser.add_argument("--model", required=True, help="the model to compare")
    args = parser.parse_args()

    reference_cell, reference = ports(args.reference)
    cell, rows = ports(args.model)
    directions = sum(1 for row in reference if row[1] == "direction")
    if not directions:
        print(f"FAIL timing model ports: {args.reference} has no port")
        return 1
    problems = []
    if cell != reference_cell:
        problems.append(f"cell {cell!r} against {reference_cell!r}")
    for row in sorted(reference - rows)[:5]:
        problems.append(f"only in the released model: {row}")
    for row in sorted(rows - reference)[:5]:
        problems.append(f"only in {args.model}: {row}")
    if problems:
        print(f"FAIL timing model ports: {args.model} differs from {args.reference}")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"PASS timing model ports: {args.model} has the cell {cell}, the {directions} ports and directions "
          f"and the {len(rows) - directions} arcs (related pin, type, sense) of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
