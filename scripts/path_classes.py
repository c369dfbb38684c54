#!/usr/bin/env python3
"""Sort setup endpoints near the clk period into path classes by cause.

Reads the TSV files of scripts/path_classes.tcl (one a mode: mode, slack in ps, start pin, end pin,
start and end clock) and counts the endpoints of each class in each mode, with the worst slack. A
class is decided by the path's start and end registers, since the synthesized netlist keeps the
RTL names of registers only:

  port paths            a start or end at a port of the block
  SRAM read and write   a start or end at an SRAM or register-file macro
  MBIST and TAP         a start or end in the MBIST controller or the TAP
  test modes            an endpoint that is listed only in shift or capture mode
  register port         a register of the register port, its event counters among them
  arbitration loop      from a lane or the arbiter into another lane, the arbiter, the request
                        crossbar, a bank or a return buffer: grant, crossbar and bank inputs
  address generators    from a lane into the address generator of the same lane
  other unit paths      by the unit of the end register (response crossbar, line port, ...)

Usage: path_classes.py MODE.tsv... --period-ps 937.5 [--out classes.txt]
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

MACRO = re.compile(r"u_ram|u_macro|/(CE|WEN|ADDR|DATA|CLK|QA|Q|RD_OUT|W0_|R0_)")


def unit(pin):
    name = pin.split("/")[0]
    first = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", first), name


def lane_index(name):
    match = re.match(r"g_lane\[(\d+)\]", name)
    return match.group(1) if match else None


def classify(mode, start, end, modes_of_end):
    start_unit, start_name = unit(start)
    end_unit, end_name = unit(end)
    if "/" not in start or "/" not in end:
        return "port paths"
    if re.search(r"\.u_(ram|macro)\b|\.u_(ram|macro)/", start + " " + end) or \
            re.search(r"fakeram|fakeregfile", start + end):
        return "SRAM read and write"
    if start_unit in ("u_mbist", "u_tap") or end_unit in ("u_mbist", "u_tap"):
        return "MBIST and TAP"
    if not (modes_of_end & {"func", "mbist", "tap"}):
        return "test modes"
    if start_unit == "u_regport" and ".counter" in start_name:
        return "register port counters"
    if start_unit == "u_regport" or end_unit == "u_regport":
        return "register port, other"
    if start_unit in ("g_lane", "u_arbiter"):
        if end_unit == "g_lane" and start_unit == "g_lane" and lane_index(start_name) == lane_index(end_name):
            if ".u_addr_gen." in end_name:
                return "address generators"
            return "lane, within one lane"
        if end_unit in ("g_lane", "u_arbiter", "u_request_xbar", "g_bank", "g_retbuf"):
            return "arbitration loop"
    return f"other: {start_unit} to {end_unit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--share", type=float, default=0.10)
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = []
    for path in args.tables:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != ["mode", "slack_ps", "start", "end", "start_clock", "end_clock"]:
                sys.exit(f"FAIL path classes: {path} has columns {reader.fieldnames}")
            rows.extend(reader)
    if not rows:
        sys.exit("FAIL path classes: no endpoint in any table")
    modes_of_end = defaultdict(set)
    for row in rows:
        modes_of_end[row["end"]].add(row["mode"])

    modes = []
    for row in rows:
        if row["mode"] not in modes:
            modes.append(row["mode"])
    counts = defaultdict(lambda: defaultdict(int))
    worst = defaultdict(lambda: defaultdict(lambda: None))
    example = {}
    for row in rows:
        slack = float(row["slack_ps"])
        name = classify(row["mode"], row["start"], row["end"], modes_of_end[row["end"]])
        counts[name][row["mode"]] += 1
        if worst[name][row["mode"]] is None or slack < worst[name][row["mode"]]:
            worst[name][row["mode"]] = slack
            if row["mode"] == modes[0] or name not in example:
                example[name] = (slack, row["start"], row["end"])

    lines = [f"Setup endpoints within {100 * args.share:.0f}% of the {args.period_ps} ps period, by class and mode: count (worst ps)"]
    header = f"{'class':38s}" + "".join(f"{mode:>18s}" for mode in modes)
    lines.append(header)
    order = sorted(counts, key=lambda name: min(v for v in worst[name].values() if v is not None))
    for name in order:
        cells = []
        for mode in modes:
            if counts[name][mode]:
                cells.append(f"{counts[name][mode]:>8d} ({worst[name][mode]:+7.1f})")
            else:
                cells.append(f"{'-':>18s}")
        lines.append(f"{name:38s}" + "".join(f"{cell:>18s}" for cell in cells))
    lines.append("")
    lines.append("Worst path of each class:")
    for name in order:
        slack, start, end = example[name]
        lines.append(f"  {name}: {slack:+.1f} ps, {start} -> {end}")
    failing = sum(1 for row in rows if float(row["slack_ps"]) < 0)
    lines.append("")
    lines.append(f"{len(rows)} endpoint rows over {len(modes)} modes, {failing} with negative slack")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")


if __name__ == "__main__":
    main()
