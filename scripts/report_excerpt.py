#!/usr/bin/env python3
"""Report excerpt

Write a short excerpt of a sign-off run for the run records: each check's verdict and item count in
the order in which the checks finished, the run's verdict, and some of its figures, as the run's
report.json gives them.

Usage: report_excerpt.py REPORT_JSON --header "LINE" [--header "LINE" ...]
"""

import argparse
import json
import sys

FIGURES = ["hold_slack_ns", "power_mw", "ir_drop_pct", "nets_rerouted", "cells_added", "cells_removed",
           "cells_moved", "cells_resized"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--header", action="append", default=[], help="a comment line to put first")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    for line in args.header:
        print(f"# {line}")
    print("# Written by scripts/report_excerpt.py from the run's report.json")
    checks = report["checks"]
    if not checks:
        print("FAIL report excerpt: the report holds no check")
        return 1
    for name, check in sorted(checks.items(), key=lambda entry: entry[1].get("seconds") or 0):
        status = check["status"].upper()
        if status == "N/A":
            print(f"N/A   {name:12} {'; '.join(check.get('notes', []))}")
            continue
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{status:5} {name:12} {passed} of {len(items)} items passed, {round(check.get('seconds') or 0)} s")
    print(f"verdict: SIGNOFF {report['verdict']}, release bars {'on' if report.get('release') else 'off'}")
    for key in FIGURES:
        if key in report["figures"]:
            value = report["figures"][key]
            print(f"figure {key} = {round(value, 4) if isinstance(value, float) else value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
