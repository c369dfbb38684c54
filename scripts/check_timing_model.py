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
# hold the derates of the constraints but no clock uncertainty, while its
# delays are underated (the top derates the model like any cell), and its
# early delays stand in the groups with an sdf_cond. The flat block gives the
# same figures when it is timed with zero budgets on every port, no clock
# uncertainty and the outputs without derates, as scripts/port_timing.tcl
# writes them. Each figure is looked up in the model at the flat block's
# clock and data slews, or at the load that a timer gives an output of the
# model (the load of the constraints plus the pin's own capacitance), and
# must agree within 2 ps or 2%.

ARC_CHECKS = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "rising_edge": ("delay", "rise"), "falling_edge": ("delay", "fall"),
}
COLUMNS = ["port", "check", "clock", "clock_edge", "data_edge", "value_ps", "data_slew_ps", "load_ff",
           "clock_slew_ps", "path_pin"]


def model_figures(model):
    figures = set()
    for port, pin in model.pins.items():
        for timing in children(pin, "timing"):
            attributes = timing["attributes"]
            kind = ARC_CHECKS.get(attributes.get("timing_type"))
            if kind is None:
                continue
            check, edge = kind
            if check == "delay":
                check = "early" if "sdf_cond" in attributes else "late"
            for node in timing["groups"]:
                if node["name"] in ("rise_constraint", "cell_rise"):
                    figures.add((port, check, attributes["related_pin"], edge, "rise"))
                elif node["name"] in ("fall_constraint", "cell_fall"):
                    figures.add((port, check, attributes["related_pin"], edge, "fall"))
    return figures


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


def read_rows(path):
    rows = []
    problems = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            return rows, [f"{path}:1: unexpected header {header}"]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(COLUMNS, fields))
            good = len(fields) == len(COLUMNS) and row["check"] in ("setup", "hold", "late", "early") \
                and row["clock_edge"] in ("rise", "fall") and row["data_edge"] in ("rise", "fall")
            numbers = ["value_ps", "clock_slew_ps", "data_slew_ps" if row.get("check") in ("setup", "hold")
                       else "load_ff"]
            try:
                good = good and all(float(row[name]) == float(row[name]) for name in numbers)
            except ValueError:
                good = False
            if good:
                rows.append(row)
            else:
                problems.append(f"{path}:{number}: {line.rstrip()}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--ports", required=True, help="table of the flat block's port timing")
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()
    corner = arguments.corner

    try:
        model = Model(arguments.model)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL timing model {corner}: cannot read {arguments.model}: {error}")
        return 1
    try:
        rows, problems = read_rows(arguments.ports)
    except OSError as error:
        print(f"FAIL timing model {corner}: cannot read {arguments.ports}: {error}")
        return 1
    for problem in problems:
        print(f"FAIL unparsed line {problem}")
    if not rows:
        print(f"FAIL timing model {corner}: no port timing in {arguments.ports}")
        return 1
    expected = model_figures(model)
    print(f"timing model {corner}: {len(rows)} flat figures on "
          f"{len({row['port'] for row in rows})} ports, {len(expected)} model figures on "
          f"{len({figure[0] for figure in expected})} ports", flush=True)

    # Compare each flat figure with the model
    passed = failed = 0
    worst = 0.0
    checks = {}
    misses = {}
    seen = set()
    print(f"{'port':16} {'check':6} {'clock':7} {'edges':10} {'flat ps':>9} {'model ps':>9} {'diff':>7}")
    for count, row in enumerate(rows, start=1):
        key = (row["port"], row["check"], row["clock"], row["clock_edge"], row["data_edge"])
        if key in seen:
            print(f"FAIL unparsed line: {' '.join(key)} is given twice in {arguments.ports}")
            failed += 1
            continue
        seen.add(key)
        flat = float(row["value_ps"])
        value = model_value(model, row) if row["port"] in model.pins else None
        edges = f"{row['clock_edge']}/{row['data_edge']}"
        checks[row["check"]] = checks.get(row["check"], 0) + 1
        if value is None:
            failed += 1
            misses.setdefault((row["port"], row["check"], row["clock"]), []).append(None)
            print(f"{row['port']:16} {row['check']:6} {row['clock']:7} {edges:10} {flat:9.2f} {'none':>9}  FAIL no arc")
            continue
        difference = value - flat
        good = abs(difference) <= max(ABSOLUTE_PS, RELATIVE * abs(flat))
        worst = max(worst, abs(difference))
        passed += good
        failed += not good
        if not good:
            misses.setdefault((row["port"], row["check"], row["clock"]), []).append(difference)
        print(f"{row['port']:16} {row['check']:6} {row['clock']:7} {edges:10} {flat:9.2f} {value:9.2f} "
              f"{difference:7.2f}{'' if good else '  FAIL'}")
        if count % 1000 == 0:
            print(f"timing model {corner}: {count} of {len(rows)} figures compared", file=sys.stderr, flush=True)

    # Every figure of the model must have its flat counterpart
    for key in sorted(expected - seen):
        port, check, clock, clock_edge, data_edge = key
        failed += 1
        misses.setdefault((port, check, clock), []).append(None)
        print(f"{port:16} {check:6} {clock:7} {clock_edge + '/' + data_edge:10} {'none':>9} {'arc':>9}  "
              f"FAIL no flat timing")
    failed += len(problems)

    print(f"timing model {corner}: failing ports")
    for (port, check, clock), differences in sorted(misses.items()):
        numbers = [difference for difference in differences if difference is not None]
        text = f"{max(numbers, key=abs):+.2f} ps" if numbers else "no counterpart"
        print(f"  {port} {check} {clock}: {text}")
    kinds = ", ".join(f"{count} {check}" for check, count in sorted(checks.items()))
    print(f"timing model {corner}: {len(rows)} figures ({kinds}), largest difference {worst:.2f} ps")
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict} timing model {corner}: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
