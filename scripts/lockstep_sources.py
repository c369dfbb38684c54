#!/usr/bin/env python3
"""Lockstep sources"""

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys
from pathlib import Path

WRAPPER = "tests/lockstep/vlsu_lockstep.sv"
MACROS = ["sim/macros/fakeram_256x64.v", "sim/macros/fakeregfile_64x64.v"]
CELLS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
         "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\S+|\$?[A-Za-z_][A-Za-z0-9_$]*|.', re.S)
DEFINITION = re.compile(r"\b(module|package|interface|program)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)")
PORT = re.compile(r"^\s*(input|output|inout)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", re.M)


def fail(message):
    print(f"FAIL lockstep sources: {message}")
    sys.exit(1)


def code_only(text):
    return "".join(" " if token.startswith(("//", "/*", '"')) else token for token in TOKEN.findall(text))


def definitions(text):
    return [name for _, name in DEFINITION.findall(code_only(text))]


def ports(text):
    header = code_only(text).split("\n);", 1)[0]
    return [(direction, re.sub(r"\s+", "", width or ""), name) for direction, width, name in PORT.findall(header)]


def rename(text, names, prefix):
    return "".join(prefix + token if token in names else token for token in TOKEN.findall(text))


def make_sources(out, label, patches):
    """Patch a copy of the RTL as eco_sources.py does and return its design description."""
    command = [sys.executable, "scripts/eco_sources.py", "--out", str(out)]
    for patch in patches:
        command += ["--patch", str(patch)]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        print(f"  {label}: {line}")
    if result.returncode != 0:
        print(result.stderr, end="")
        fail(f"the {label} sources could not be made")
    return json.loads((out / "design.json").read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="build folder, relative to the project")
    parser.add_argument("--revision-patch", default="revision/rtl.patch",
                        help="the revision's patch after ECO 1's, or none to compare release 1.2 against itself")
    parser.add_argument("--patch", action="append", default=[], help="a further patch of the revision")
    parser.add_argument("--release-prefix", default="release_")
    parser.add_argument("--revision-prefix", default="revision_")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    out = Path(args.out)
    patches = [Path(path) for path in [args.revision_patch] + args.patch if path != "none"]
    if patches and args.revision_patch == "revision/rtl.patch" and not patches[0].exists():
        print("lockstep sources: revision/rtl.patch does not exist yet, so the revision is release 1.2")
        patches = patches[1:]
    for patch in patches:
        if not patch.exists():
            fail(f"no patch {patch}")
    names = ", ".join(str(patch) for patch in patches) or "no patch"
    print(f"lockstep sources: release 1.2 against the revision with {names}")

    # Make both designs' sources
    designs = {
        "release": make_sources(out / "release", "release", []),
        "revision": make_sources(out / "revision", "revision", patches),
    }
    prefixes = {"release": args.release_prefix, "revision": args.revision_prefix}

    # Keep the bench as release 1.2 has it
    release_src = out / "release" / "src"
    revision_src = out / "revision" / "src"
    for folder in ("tb", "tests/cases"):
        compared = filecmp.dircmp(release_src / folder, revision_src / folder)
        changed = compared.diff_files + compared.left_only + compared.right_only
        if changed:
            fail(f"the revision's patches change the bench ({folder}: {', '.join(sorted(changed))})")

    # Rename every module and package of each design
    defined = {}
    original_names = None
    for label, design in designs.items():
        texts = {Path(path): Path(path).read_text() for path in design["files"]}
        names = {name for text in texts.values() for name in definitions(text)}
        if original_names is None:
            original_names = names
        for path, text in texts.items():
            renamed = rename(text, names, prefixes[label])
            path.write_text(renamed)

            # Refuse any reference left under its old name
            left = sorted({token for token in TOKEN.findall(code_only(renamed)) if token in original_names})
            if left:
                fail(f"{path} still refers to {', '.join(left)}")
            for name in definitions(renamed):
                defined.setdefault(name, []).append(str(path))
        print(f"lockstep sources: renamed {len(names)} modules and packages of the {label} with {prefixes[label]}")

    # Refuse a module defined twice across both designs, the SRAM models, the wrapper and the bench
    bench = designs["revision"]["bench"]
    for path in MACROS + [WRAPPER] + bench["files"]:
        for name in definitions(Path(path).read_text()):
            defined.setdefault(name, []).append(path)
    twice = {name: paths for name, paths in defined.items() if len(paths) > 1}
    for name, paths in sorted(twice.items()):
        print(f"  {name} in {', '.join(paths)}")
    if twice:
        fail(f"{len(twice)} modules or packages are defined twice")
    for top in ("vlsu", args.release_prefix + "vlsu", args.revision_prefix + "vlsu"):
        if top not in defined:
            fail(f"no module {top}")

    # Check the wrapper's ports against the top's
    top_ports = ports(Path(designs["release"]["files"][-1]).read_text())
    wrapper_ports = ports(Path(WRAPPER).read_text())
    if top_ports != wrapper_ports:
        missing = sorted(set(top_ports) ^ set(wrapper_ports))
        fail(f"{WRAPPER} has other ports than vlsu: {missing[:4]}" if missing else f"{WRAPPER} orders its ports differently")
    print(f"lockstep sources: {WRAPPER} has the {len(top_ports)} ports of vlsu")

    # Write the simulator's file list
    cells = [os.path.join(args.cells, cell) for cell in CELLS]
    for path in cells:
        if not Path(path).exists():
            fail(f"no cell models {path}")
    lines = ["--timescale " + bench.get("timescale", "1ns/1ps")]
    lines += [f"-I {folder}" for folder in bench["inc"]]
    lines += designs["release"]["files"] + designs["revision"]["files"] + [WRAPPER] + MACROS
    lines += [f"-v {path}" for path in cells]
    lines += bench["files"]
    (out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"lockstep sources: wrote {out / 'files.f'}")

    # Write one line of plusargs for each bench run
    period = designs["revision"]["clocks"][0]["period_ns"]
    runs = [f"{entry} +period_ns={period}" for entry in bench["plusargs"]]
    (out / "runs.txt").write_text("\n".join(runs) + "\n")
    print(f"lockstep sources: wrote {out / 'runs.txt'} with {len(runs)} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
