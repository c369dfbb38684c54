#!/usr/bin/env python3
"""One line from a log of scripts/stage_timing.tcl: the worst slack of the
group of paths, the cells on its worst path, and the worst slack of clk."""
import re
import sys


def main():
    stage, log = sys.argv[1], sys.argv[2]
    text = open(log).read()
    ends = re.findall(r"^\S+\s+\([^)]*\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$|"
                      r"^\S+ \(output\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$", text, re.M)
    if len(ends) < 2:
        sys.exit(f"stage timing: {log} holds {len(ends)} endpoint lines, 2 expected")
    group = float(ends[0][0] or ends[0][1])
    worst = float(ends[1][0] or ends[1][1])
    path = text[text.index("Startpoint:"):]
    cells = 0
    counting = False
    for line in path.splitlines():
        if re.search(r"/(QN|Q) \(", line):
            counting = True
            continue
        if counting and re.search(r"/D \(", line):
            break
        if counting and re.search(r" [\^v] \S+/\S+ \(", line):
            cells += 1
    if not counting:
        sys.exit(f"stage timing: {log} has no launching register in its path")
    print(f"{stage}: group {group:+.1f} ps, {cells} cells on its worst path; clk {worst:+.1f} ps")


if __name__ == "__main__":
    main()
