#!/usr/bin/env python3
"""Power split of a sign-off run: internal, switching and leakage by cell kind.

Usage: power_split.py SIGNOFF_OUT/power/instances.tsv... [--macro-mw BANK BUFFER]

Sums the per-instance rows that sign-off's power session writes (instance, cell, internal_w,
switching_w, leakage_w, total_w) into the macros, the clock network (tree and trunk buffers and
clock gates, by name), the registers and latches, and the rest of the logic. The macros' own power
is the specification's figure a macro, added as internal power.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

KINDS = ["logic, fill and taps", "clock network", "registers and latches", "macros (wires and pins)"]
CLOCK = re.compile(r"^(clkbuf|clock_trunk|cts|clkload)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^(fakeram_256x64|fakeregfile_64x64)$")


def split(path):
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    macros = defaultdict(int)
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"power split: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            name, cell = row["instance"], row["cell"]
            if MACRO.match(cell):
                kind = KINDS[3]
                macros[cell] += 1
            elif CLOCK.match(name) or cell.startswith("ICG"):
                kind = KINDS[1]
            elif REGISTER.match(cell):
                kind = KINDS[2]
            else:
                kind = KINDS[0]
            entry = sums[kind]
            for index, column in enumerate(("internal_w", "switching_w", "leakage_w")):
                entry[index] += float(row[column])
            entry[3] += 1
    return sums, macros


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's instance power by kind")
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--macro-mw", nargs=2, type=float, metavar=("BANK", "BUFFER"), required=True,
                        help="the specification's power of a bank and of a return buffer, mW")
    args = parser.parse_args()
    for path in args.tables:
        sums, macros = split(path)
        if macros.get("fakeram_256x64") != 8 or macros.get("fakeregfile_64x64") != 4:
            sys.exit(f"power split: {path} does not hold 8 banks and 4 return buffers ({dict(macros)})")
        print(f"Power split of {path}, mW")
        print(f"{'kind':26s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
        total = [0.0, 0.0, 0.0]
        for kind in KINDS:
            internal, switching, leakage, count = sums[kind]
            total = [total[0] + internal, total[1] + switching, total[2] + leakage]
            print(f"{kind:26s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.4f} "
                  f"{(internal + switching + leakage) * 1e3:9.3f}")
        macro_mw = 8 * args.macro_mw[0] + 4 * args.macro_mw[1]
        print(f"{'macro arrays (specified)':26s} {12:7d} {macro_mw:9.3f} {0.0:9.3f} {0.0:9.4f} {macro_mw:9.3f}")
        cells = sum(total) * 1e3
        print(f"{'total':26s} {'':7s} {total[0] * 1e3 + macro_mw:9.3f} {total[1] * 1e3:9.3f} "
              f"{total[2] * 1e3:9.4f} {cells + macro_mw:9.3f}")


if __name__ == "__main__":
    main()
