#!/usr/bin/env python3
"""Design description of a grade: another clk period on the same sources"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the logic")
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        print(f"FAIL grade design: {args.design} has {len(clocks)} entries for clk")
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade design: wrote {args.out} with clk at {args.period_ns} ns, {len(design['files'])} RTL files "
          f"and {len(design['bench']['plusargs'])} bench runs of {args.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
