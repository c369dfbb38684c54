#!/usr/bin/env python3
"""ECO chain report"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Insert a register into a chain report after a named flop")
    parser.add_argument("--report", required=True, help="chain report of the stitch")
    parser.add_argument("--after", required=True, help="flop that the new register follows, as the report names it")
    parser.add_argument("--insert", required=True, help="new register, as the report names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.report).read().splitlines()

    # Find the flop and its chain
    chain_line = None
    position = None
    for index, line in enumerate(lines):
        if line.startswith("chain "):
            chain_line = index
        words = line.split()
        if len(words) == 2 and words[0] == args.after:
            position = index
            break
    if position is None or chain_line is None:
        print(f"FAIL eco chains: {args.after} is not in {args.report}")
        return 1

    # Add the register with the flop's clock branch, and count it in the chain's length
    branch = lines[position].split()[1]
    lines.insert(position + 1, f"  {args.insert} {branch}")
    match = re.fullmatch(r"chain (\d+) length (\d+)", lines[chain_line])
    if not match:
        print(f"FAIL eco chains: cannot read '{lines[chain_line]}'")
        return 1
    chain, length = int(match.group(1)), int(match.group(2))
    lines[chain_line] = f"chain {chain} length {length + 1}"

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco chains: {args.insert} follows {args.after} in chain {chain}, now {length + 1} flops long")
    return 0


if __name__ == "__main__":
    sys.exit(main())
