#!/usr/bin/env python3
"""ECO sources

Copy the RTL, the bench and the netlist tests into a folder of the build, apply the ECO's patches
there, and write a design description whose paths point into that folder.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "sim", "tests/cases", "tests/netlist"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--eco", default="eco", help="folder with the patches and bench.json")
    parser.add_argument("--out", required=True, help="folder to create, relative to the project")
    parser.add_argument("--patch", action="append", default=[],
                        help="a further patch, applied after the ECO's (the power revision's RTL changes)")
    parser.add_argument("--bench", action="append", default=[],
                        help="a further bench.json: its runs are added, and its replace table swaps runs")
    args = parser.parse_args()

    out = Path(args.out)
    source = out / "src"
    eco = Path(args.eco)

    # Copy the frozen sources
    if source.exists():
        shutil.rmtree(source)
    for folder in COPIED:
        shutil.copytree(folder, source / folder)
    print(f"eco sources: copied {', '.join(COPIED)} into {source}")

    # Apply the patches in name order
    for patch in sorted(eco.glob("*.patch")) + [Path(path) for path in args.patch]:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s", "-i", str(patch.resolve())],
                                cwd=source, capture_output=True, text=True)
        if result.returncode != 0 or result.stdout.strip():
            print(f"FAIL eco sources: {patch} does not apply cleanly")
            print(result.stdout + result.stderr)
            return 1
        print(f"eco sources: applied {patch}")

    # Point the design description into the copy
    design = json.loads(Path(args.design).read_text())
    moved = lambda path: str(source / path) if Path(path).parts[0] in ("rtl", "tb", "sim", "tests") else path
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])

    # Add the ECO's bench runs
    bench = json.loads((eco / "bench.json").read_text())
    design["bench"]["plusargs"] += bench["plusargs"]
    design["bench"]["seconds"] = bench.get("seconds", design["bench"]["seconds"])

    # Add or swap the further runs
    for path in args.bench:
        further = json.loads(Path(path).read_text())
        runs = design["bench"]["plusargs"]
        for old, new in further.get("replace", {}).items():
            if old not in runs:
                print(f"FAIL eco sources: {path} replaces the run '{old}', which the bench does not have")
                return 1
            runs[runs.index(old)] = new
        runs += further.get("plusargs", [])
        print(f"eco sources: took the runs of {path}")

    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco sources: wrote {out / 'design.json'} with {len(design['bench']['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
