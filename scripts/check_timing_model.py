#!/usr/bin/env python3
"""Timing model check against the flat block's own port timing"""

import argparse
import bisect
import csv
import re
import sys

ABSOLUTE_PS = 2.0
RELATIVE = 0.02

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] != "{":
            if tokens[position] == ";":
                position += 1
            return {"name": name, "args": arguments, "attributes": {}, "groups": []}
        position += 1
        node = {"name": name, "args": arguments, "attributes": {}, "groups": []}
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                node["attributes"][tokens[position]] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            else:
                node["groups"].append(group())
        position += 1
        return node

    return group()


def children(node, name):
    return [child for child in node["groups"] if child["name"] == name]


def axes(node):
    found = {}
    for child in node["groups"]:
        if child["name"].startswith("index_"):
            found[child["name"]] = [float(value) for value in child["args"][0].split(",")]
    return found


class Model:
    def __init__(self, path):
        library = parse_liberty(path)
        self.templates = {node["args"][0]: node for node in children(library, "lu_table_template")}
        cells = children(library, "cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: expected one cell, found {len(cells)}")
        self.pins = {}
        for node in cells[0]["groups"]:
            if node["name"] == "pin":
                self.pins[node["args"][0]] = node
            elif node["name"] == "bus":
                for pin in children(node, "pin"):
                    self.pins[pin["args"][0]] = pin

    def table(self, node):
        template = node["args"][0]
        index = axes(node) or (axes(self.templates[template]) if template != "scalar" else {})
        values = [[float(value) for value in row.split(",")] for row in children(node, "values")[0]["args"]]
        return [index[name] for name in sorted(index)], values

    def arcs(self, port, clock, timing_type, early=None):
        found = []
        for timing in children(self.pins.get(port, {"groups": []}), "timing"):
            attributes = timing["attributes"]
            if attributes.get("related_pin") != clock or attributes.get("timing_type") != timing_type:
                continue
            if early is not None and ("sdf_cond" in attributes) != early:
                continue
            found.append(timing)
        return found


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    upper = max(1, min(len(points) - 1, bisect.bisect_left(points, x)))
    x0, x1 = points[upper - 1], points[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def lookup(model, node, first, second):
    index, values = model.table(node)
    if not index:
        return values[0][0]
    if len(index) == 1:
        return interpolate(index[0], values[0], first)
    column = [interpolate(index[1], row, second) for row in values]
    return interpolate(index[0], column, first)


# The model folds the clock tree of the block into every arc: a setup or hold
# value counts from the clock edge at the clock port, and a clock-to-output
# delay runs from that edge to the output port. Its setup and hold values
# hold the derates of the constraints, while its delays are underated (the
# top derates the model like any cell), and its early delays stand in the
# groups with an sdf_cond. The flat block gives the same figures when it is
# timed with zero budgets on the checked ports and the outputs without
# derates, as scripts/port_timing.tcl writes them. Each figure is looked up
# in the model at the flat block's clock and data slews, or at the load that
# a timer gives an output of the model (the load of the constraints plus the
# pin's own capacitance), and must agree within 2 ps or 2%.

def model_value(model, row):
    port, check, clock = row["port"], row["check"], row["clock"]
    edge = "rising" if row["clock_edge"] == "rise" else "falling"
    clock_slew = float(row["clock_slew_ps"])
    if check in ("setup", "hold"):
        arcs = model.arcs(port, clock, f"{check}_{edge}")
        table = f"{row['data_edge']}_constraint"
        second = float(row["data_slew_ps"])
    else:
        arcs = model.arcs(port, clock, f"{edge}_edge", early=(check == "early"))
        table = f"cell_{row['data_edge']}"
        second = float(row["load_ff"]) + float(model.pins[port]["attributes"].get("capacitance", 0))
    values = [lookup(model, node, clock_slew, second) for arc in arcs for node in children(arc, table)]
    if not values:
        return None
    return max(values) if check in ("setup", "hold", "late") else min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--ports", required=True, help="table of the flat block's port timing")
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    model = Model(arguments.model)
    with open(arguments.ports) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print(f"FAIL timing model {arguments.corner}: no port timing in {arguments.ports}")
        return 1

    passed = failed = 0
    worst = 0.0
    checks = {}
    print(f"{'port':14} {'check':6} {'clock':7} {'edges':10} {'flat ps':>9} {'model ps':>9} {'diff':>7}")
    for row in rows:
        flat = float(row["value_ps"])
        value = model_value(model, row)
        edges = f"{row['clock_edge']}/{row['data_edge']}"
        checks.setdefault(row["check"], 0)
        checks[row["check"]] += 1
        if value is None:
            failed += 1
            print(f"{row['port']:14} {row['check']:6} {row['clock']:7} {edges:10} {flat:9.2f} {'none':>9}  FAIL no arc")
            continue
        difference = value - flat
        good = abs(difference) <= max(ABSOLUTE_PS, RELATIVE * abs(flat))
        worst = max(worst, abs(difference))
        passed += good
        failed += not good
        print(f"{row['port']:14} {row['check']:6} {row['clock']:7} {edges:10} {flat:9.2f} {value:9.2f} "
              f"{difference:7.2f}{'' if good else '  FAIL'}")

    kinds = ", ".join(f"{count} {check}" for check, count in sorted(checks.items()))
    print(f"timing model {arguments.corner}: {len(rows)} figures ({kinds}), largest difference {worst:.2f} ps")
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict} timing model {arguments.corner}: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
