#!/usr/bin/env python3
"""Timing summary of a sign-off run, for the run records.

Usage: timing_summary.py SIGNOFF_OUT [--period-ps 1066.7] [--share 0.10]

Reads the slack rows that the sign-off timing sessions leave in
SIGNOFF_OUT/timing/MODE/CORNER/sta.tsv and prints two reStructuredText
tables: the worst setup and hold slack of every mode and corner, and the
setup endpoints at SS that end within a share of the clock period, grouped
by register family.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "mbist", "tap", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]


def read_slacks(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"error: unparsed slack row in {path}: {line.strip()}")
            rows.append({"side": fields[1], "kind": fields[2], "slack_ps": float(fields[4]) * 1000.0,
                         "end": fields[5], "start": fields[6]})
    return rows


def family(name):
    name = re.sub(r"\$_[A-Z0-9_]+_/", "/", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--period-ps", type=float, default=1066.7)
    parser.add_argument("--share", type=float, default=0.10)
    args = parser.parse_args()

    # Read every mode and corner; a missing one is an error
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.out) / "timing" / mode / corner / "sta.tsv"
            if not path.exists():
                sys.exit(f"error: {path} is missing")
            slacks[mode, corner] = read_slacks(path)
            if not slacks[mode, corner]:
                sys.exit(f"error: {path} holds no slack rows")

    # Worst setup and hold of each mode and corner
    rows = []
    for mode in MODES:
        for corner in ["SS", "FF"]:
            setup = min((row for row in slacks[mode, corner] if row["side"] == "max" and row["kind"] != "latch setup"),
                        key=lambda row: row["slack_ps"])
            latch = min((row["slack_ps"] for row in slacks[mode, corner] if row["kind"] == "latch setup"), default=None)
            hold = min((row for row in slacks[mode, corner] if row["side"] == "min"), key=lambda row: row["slack_ps"])
            rows.append([mode, corner, f"{setup['slack_ps']:.1f}", setup["end"],
                         "none" if latch is None else f"{latch:.1f}", f"{hold['slack_ps']:.1f}", hold["end"]])
    print(table(["Mode", "Corner", "Setup (ps)", "Worst setup end", "Latch (ps)", "Hold (ps)", "Worst hold end"], rows))
    print()
    print("A lockup latch that borrows time shows a setup slack of 0 at its input; the time it borrows")
    print("is checked at the register after it.")
    print()

    # Setup ends at SS within the share of the period, by register family
    limit = args.share * args.period_ps
    print(f"Setup endpoints at SS within {limit:.1f} ps ({args.share:.0%} of {args.period_ps} ps):")
    print()
    groups = {}
    for mode in MODES:
        for row in slacks[mode, "SS"]:
            if row["side"] == "max" and row["kind"] != "latch setup" and row["slack_ps"] < limit:
                key = (family(row["end"]), family(row["start"]))
                entry = groups.setdefault(key, {"modes": set(), "ends": set(), "worst": row["slack_ps"]})
                entry["modes"].add(mode)
                entry["ends"].add(row["end"])
                entry["worst"] = min(entry["worst"], row["slack_ps"])
    rows = []
    for (end, start), entry in sorted(groups.items(), key=lambda item: item[1]["worst"]):
        modes = ", ".join(mode for mode in MODES if mode in entry["modes"])
        rows.append([end, start, len(entry["ends"]), f"{entry['worst']:.1f}", modes])
    if rows:
        print(table(["Endpoint family", "Worst startpoint family", "Ends", "Worst (ps)", "Modes"], rows))
    else:
        print("None.")


if __name__ == "__main__":
    main()
