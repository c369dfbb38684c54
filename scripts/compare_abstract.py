#!/usr/bin/env python3
"""Abstract of a grade against the released one, obstructions aside unless --obstructions is given"""

import argparse
import sys


def sections(path):
    """Return the abstract's lines without comments, and its obstruction lines, apart."""
    body = []
    obstructions = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.lstrip().startswith("#"):
                continue
            words = text.split()
            if words == ["OBS"]:
                inside = True
                obstructions.append(text)
                continue
            if inside:
                obstructions.append(text)
                if words == ["END"]:
                    inside = False
                continue
            body.append(text)
    if inside:
        raise ValueError(f"{path}: an OBS section has no END")
    return body, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the released abstract")
    parser.add_argument("--lef", required=True, help="the abstract to compare")
    parser.add_argument("--obstructions", action="store_true",
                        help="hold the obstructions equal too, for a drop-in replacement")
    args = parser.parse_args()

    reference, reference_obs = sections(args.reference)
    candidate, candidate_obs = sections(args.lef)
    pins = sum(1 for line in reference if line.split()[:1] == ["PIN"])
    if not pins:
        print(f"FAIL abstract: {args.reference} has no pin")
        return 1
    if reference != candidate:
        print(f"FAIL abstract: {args.lef} differs from {args.reference} outside the obstructions")
        shown = 0
        for number, (left, right) in enumerate(zip(reference, candidate), 1):
            if left != right:
                print(f"  line {number}: {left.strip()!r} against {right.strip()!r}")
                shown += 1
                if shown == 5:
                    break
        if len(reference) != len(candidate):
            print(f"  {len(reference)} lines against {len(candidate)}")
        return 1
    same = "equal" if reference_obs == candidate_obs else "different"
    if args.obstructions and reference_obs != candidate_obs:
        print(f"FAIL abstract obstructions: {args.lef} has {len(candidate_obs)} obstruction lines against "
              f"{len(reference_obs)} in {args.reference}")
        shown = 0
        for left, right in zip(reference_obs, candidate_obs):
            if left != right:
                print(f"  {left.strip()!r} against {right.strip()!r}")
                shown += 1
                if shown == 5:
                    break
        return 1
    print(f"PASS abstract: {args.lef} equals {args.reference} in size, {pins} pins and their shapes "
          f"and the supply straps; obstructions {same} ({len(candidate_obs)} lines against {len(reference_obs)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
