#!/usr/bin/env python3
"""Power budget

Usage: $PYTHON_EXE scripts/power_budget.py --def FINAL.def --instances POWER/instances.tsv
                                           --activity ACTIVITY/activity.tcl --out BUDGET.txt

Splits a sign-off power run by unit and by kind, and counts the registers of each unit by how
their clock pin is fed (behind a clock gate, with an enable that synthesis kept as a feedback mux,
or loading on every edge), with the share of clock edges that reach them in the power window and
the share of cycles in which their output changes there. Units of logic cells come from the
registers they feed, as in the floorplan picture.
"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_picture as fp  # noqa: E402

REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf|clock_trunk|cts|clkload)")
BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)")
SUBUNIT = re.compile(r"^(g_\w+)\[\d+\]\.(u_\w+)\.?(u_\w+)?|^(u_\w+)")
CELL_KINDS = ["registers", "clock gates", "clock buffers", "logic", "hold buffers", "setup buffers", "port buffers",
              "macro pins"]
HOLD_NAME = re.compile(r"^hold\d+$")
SETUP_NAME = re.compile(r"^(rebuffer|split|wire|gain|load_slew|max_cap|max_length)\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")

# Repair buffers take the unit of the registers around them, like synthesized logic
fp.LOGIC_NAME = re.compile(r"^(_\d+_|remap\d+|hold\d+|rebuffer\d+|split\d+|wire\d+|gain\d+|input\d+|output\d+)$")


def subunit_of(name):
    match = SUBUNIT.match(name)
    if not match:
        return "other"
    if match.group(4):
        return match.group(4)
    inner = match.group(3) or match.group(2)
    return f"{match.group(1)}.{inner}"


def read_activity(path, pins):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\.(\w+)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(2) in pins:
                rates[(match.group(1).replace("\\", ""), match.group(2))] = float(match.group(3))
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--period-ns", type=float, default=1.0667)
    parser.add_argument("--macro-mw", nargs=2, type=float, default=(2.5, 1.5))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.instances, args.activity):
        if not os.path.isfile(path):
            sys.exit(f"power budget: {path} not found")

    # Read the layout and give every cell a unit
    print(f"power budget: reading {args.def_file}")
    masters = fp.read_lefs([os.path.join(fp.PLATFORM_LEF, name) for name in fp.DEFAULT_LEFS])
    design = fp.read_def(args.def_file, set())
    unit = fp.attribute_logic(design, masters)
    components = design["components"]

    # Find the driver of every net, and the clock net of every register
    driver_of_net = {}
    net_of_pin = {}
    for net in design["nets"]:
        for cell, pin in net["connections"]:
            net_of_pin[(cell, pin)] = net["name"]
            if cell != "PIN" and pin in masters.get(components.get(cell, ("",))[0], {}).get("outputs", ()):
                driver_of_net[net["name"]] = cell

    # Trace a clock pin back through buffers to a clock gate or to the free tree
    def clock_source(cell):
        net = net_of_pin.get((cell, "CLK"))
        for _ in range(64):
            driver = driver_of_net.get(net)
            if driver is None:
                return "free"
            master = components[driver][0]
            if GATE.match(master):
                return "gated"
            if not BUFFER.match(master):
                return "free"
            net = net_of_pin.get((driver, "A"))
        return "free"

    # Read the instance power
    print(f"power budget: reading {args.instances}")
    power = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e3, float(row["switching_w"]) * 1e3,
                                      float(row["leakage_w"]) * 1e3)
    missing = [name for name in components if name not in power and not fp.PHYSICAL.match(name)]
    if missing:
        sys.exit(f"power budget: {len(missing)} cells of the layout have no power row, such as {missing[0]}")

    print(f"power budget: reading {args.activity}")
    rates = read_activity(args.activity, {"CLK", "QN", "Q"})
    frequency = 1e9 / args.period_ns

    # Sum power by unit and kind, and count the registers
    by_unit = defaultdict(lambda: defaultdict(float))
    census = defaultdict(lambda: defaultdict(lambda: [0, 0.0, 0.0, 0.0]))
    for name, (cell, internal, switching, leakage) in power.items():
        total = internal + switching + leakage
        if fp.PHYSICAL.match(name):
            continue
        group = unit.get(name, "rest")
        if cell.startswith(("fakeram", "fakeregfile")):
            kind = "macro pins"
        elif GATE.match(cell):
            kind = "clock gates"
        elif CLOCK_NAME.match(name):
            kind = "clock buffers"
            group = "clock tree"
        elif REGISTER.match(cell) or LATCH.match(cell):
            kind = "registers"
        elif HOLD_NAME.match(name):
            kind = "hold buffers"
        elif SETUP_NAME.match(name):
            kind = "setup buffers"
        elif PORT_NAME.match(name):
            kind = "port buffers"
        else:
            kind = "logic"
        by_unit[group][kind] += total
        unused_spare = name.startswith("spare_") and rates.get((name, "CLK"), 0.0) == 0.0
        if kind != "registers" or LATCH.match(cell) or unused_spare:
            continue
        if clock_source(name) == "gated":
            feed = "behind a clock gate"
        elif "$_DFFE_" in name or "$_SDFFE" in name or "$_SDFFCE" in name:
            feed = "enable kept as a mux"
        else:
            feed = "loads on every edge"
        edges = rates.get((name, "CLK"), 0.0) / (2 * frequency)
        output = rates.get((name, "QN"), rates.get((name, "Q"), 0.0)) / frequency
        entry = census[subunit_of(name)][feed]
        entry[0] += 1
        entry[1] += total
        entry[2] += edges
        entry[3] += output

    lines = [f"Power budget of {args.def_file}", f"from {args.instances} and {args.activity}", ""]
    lines.append(f"{'unit':14s}" + "".join(f"{kind:>14s}" for kind in CELL_KINDS) + f"{'total':>10s}")
    totals = defaultdict(float)
    for group in sorted(by_unit, key=lambda item: -sum(by_unit[item].values())):
        row = by_unit[group]
        lines.append(f"{group:14s}" + "".join(f"{row[kind]:14.3f}" for kind in CELL_KINDS)
                     + f"{sum(row.values()):10.3f}")
        for kind in CELL_KINDS:
            totals[kind] += row[kind]
    own = sum(totals.values())
    lines.append(f"{'slice, own':14s}" + "".join(f"{totals[kind]:14.3f}" for kind in CELL_KINDS) + f"{own:10.3f}")
    arrays = 8 * args.macro_mw[0] + 4 * args.macro_mw[1]
    lines.append(f"SRAM arrays (specified) {arrays:.3f} mW, total {own + arrays:.3f} mW")
    lines += ["", "Registers by unit and clock feed: count, mW, clock edges per cycle, output changes per cycle"]
    lines.append(f"{'unit':34s}{'feed':24s}{'count':>7s}{'mW':>9s}{'edges':>8s}{'changes':>9s}")
    feed_totals = defaultdict(lambda: [0, 0.0, 0.0])
    for sub in sorted(census, key=lambda item: -sum(entry[1] for entry in census[item].values())):
        for feed, (count, total, edges, output) in sorted(census[sub].items()):
            lines.append(f"{sub:34s}{feed:24s}{count:7d}{total:9.3f}{edges / count:8.3f}{output / count:9.3f}")
            feed_totals[feed][0] += count
            feed_totals[feed][1] += total
            feed_totals[feed][2] += edges
    lines.append("")
    for feed, (count, total, _) in sorted(feed_totals.items()):
        lines.append(f"all units, {feed:24s}{count:7d}{total:9.3f} mW")
    registers = sum(entry[0] for entry in feed_totals.values())
    gated, _, gated_edges = feed_totals.get("behind a clock gate", [0, 0.0, 0.0])
    lines.append(f"register clock pins behind a gate: {gated} of {registers} ({100.0 * gated / max(registers, 1):.1f}%)")
    lines.append(f"clock edges stopped at gated registers in the window: "
                 f"{100.0 * (1 - gated_edges / max(gated, 1)):.1f}%")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power budget: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
