#!/usr/bin/env python3
"""Floorplan and scan targets on a placed DEF"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
EDGE_KEEPOUT = 10.0
HALO = 2.0
CHAINS = 16
CHAIN_SPREAD = 0.01
SLVT_SHARE = 28.0
TOP_SIGNAL_LAYER = 7

PIN_SIDES = [
    ("west", ["uop_*", "wb_*", "st_*"]),
    ("east", ["rf_*", "ev_*"]),
    ("south", ["rp_*", "tck", "tms", "tdi", "tdo", "tdo_en", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
]
CORNER_PINS = ["clk", "rst_n"]
CORNER_REACH = 15.0

BANK = "fakeram_256x64"
BUFFER = "fakeregfile_64x64"
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FIRST_STAGE = re.compile(r"\.(first_stage|stage1)(\\?\[|\$|$)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            # Read an included settings file of the same folder first, as make does
            if line.startswith("include "):
                settings.update(read_config(os.path.join(os.path.dirname(path), line.split()[-1].split(")")[-1])))
                continue
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(folder):
    sizes = {}
    pins = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and pin and macro and pin not in ("VDD", "VSS"):
                    pins.setdefault(macro, (float(words[1]), float(words[2]), float(words[3]), float(words[4])))
                    pin = None
    return sizes, pins


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "tracks": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(units.group(1)) if units else 1000
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / design["dbu"] for v in die.groups())
    for match in re.finditer(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        design["tracks"].setdefault(match.group(4), (int(match.group(1)), int(match.group(3))))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in statements(section.group(1) if section else ""):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if place:
            location = (int(place.group(2)), int(place.group(3)), place.group(4), place.group(1))
        design["components"][words[1]] = (words[2], location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in statements(section.group(1) if section else ""):
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][name] = (
            layer.group(1) if layer else None,
            (int(place.group(2)), int(place.group(3))) if place else None,
            direction.group(1) if direction else None,
        )

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for statement in statements(section.group(1) if section else ""):
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        design["nets"][name] = (connections, layers)
    return design


def side_of(position, die, dbu):
    x, y = position[0] / dbu, position[1] / dbu
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def matches(name, patterns):
    bare = re.sub(r"\[\d+\]$", "", plain(name))
    return any(re.fullmatch(p.replace("*", ".*"), bare) for p in patterns)


def check_outline(settings, design, target=ASPECT):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    report(abs(aspect - target) <= target * ASPECT_TOLERANCE, "aspect",
           f"die {width:.2f} x {height:.2f} um, height over width {aspect:.3f} (target {target:g})")
    config_die = [float(v) for v in settings.get("DIE_AREA", "0 0 0 0").split()]
    report(all(abs(a - b) < 0.001 for a, b in zip(config_die, die)), "die matches the settings",
           f"settings {settings.get('DIE_AREA')}, DEF {' '.join(f'{v:g}' for v in die)}")


def check_utilization(settings, design, sizes):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for master, _ in design["components"].values():
        if master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in (BANK, BUFFER):
            macro_area += area
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += area
    target = float(settings.get("TARGET_UTILIZATION", "53"))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
           f"{utilization:.1f}% of a {core_area:.0f} um2 core (cells and taps {cell_area:.0f} um2, "
           f"macros {macro_area:.0f} um2), target {target:g} +/- {UTILIZATION_TOLERANCE:g}; "
           f"at {target:g}% the core would be {(cell_area + macro_area) / target * 100:.0f} um2")


def check_slvt(design, sizes):
    masters = [m for m, _ in design["components"].values()
               if m in sizes and m not in (BANK, BUFFER) and not NOT_COUNTED.match(m)]
    slvt = sum(1 for m in masters if m.endswith("_SL"))
    share = 100.0 * slvt / len(masters) if masters else 0.0
    report(bool(masters) and share <= SLVT_SHARE, "SLVT share",
           f"{slvt} of {len(masters)} cells, {share:.1f}% (at most {SLVT_SHARE:g}%)")


def check_macros(design, sizes, lef_pins):
    dbu = design["dbu"]
    die = design["die"]
    macros = {}
    cells = []
    for name, (master, location) in design["components"].items():
        if master not in sizes or location is None:
            continue
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (location[0] / dbu, location[1] / dbu, location[0] / dbu + width, location[1] / dbu + height)
        if master in (BANK, BUFFER):
            macros[name] = (master, box, location)
        else:
            cells.append((name, box))
    banks = {n: m for n, m in macros.items() if m[0] == BANK}
    buffers = {n: m for n, m in macros.items() if m[0] == BUFFER}
    report(len(banks) == 8 and len(buffers) == 4, "macro count", f"{len(banks)} banks, {len(buffers)} return buffers")

    bad = [f"{plain(n)} {ORIENTATIONS.get(m[2][2], m[2][2])}" for n, m in macros.items()
           if m[2][2] not in ("N", "FN", "S", "FS")]
    report(not bad, "macro orientation R0/MY/MX/R180", ", ".join(bad) or "all kept")

    # The pins of a macro lie on its west edge in R0, on its east edge in MY
    faces = {n: ("west" if m[2][2] in ("N", "FS") else "east") for n, m in macros.items()}
    east_column = max((m[1][0] for m in banks.values()), default=0)
    west_column = min((m[1][0] for m in banks.values()), default=0)
    wrong = []
    for name, (master, box, location) in banks.items():
        column = "east" if abs(box[0] - east_column) < 1.0 else "west" if abs(box[0] - west_column) < 1.0 else None
        if column is None:
            wrong.append(f"{plain(name)} outside both columns")
        elif faces[name] == column:
            wrong.append(f"{plain(name)} in the {column} column faces {faces[name]}")
    columns = defaultdict(int)
    for master, box, location in banks.values():
        columns[round(box[0], 1)] += 1
    report(not wrong and sorted(columns.values()) == [4, 4], "banks in two columns of four, pins on the channel",
           ", ".join(wrong) or f"columns at x = {', '.join(str(c) for c in sorted(columns))} um")
    lowest_bank = min((m[1][0] for m in banks.values()), default=0)
    wrong = [plain(n) for n, m in buffers.items() if faces[n] != "west" or m[1][2] > lowest_bank]
    buffer_columns = {round(m[1][0], 1) for m in buffers.values()}
    report(not wrong and len(buffer_columns) == 1, "return buffers in one west column, pins west",
           ", ".join(wrong) or f"column at x = {', '.join(str(c) for c in buffer_columns)} um")

    near = []
    for name, (master, box, location) in macros.items():
        margin = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
        if margin < EDGE_KEEPOUT - 0.001:
            near.append(f"{plain(name)} {margin:.2f} um")
    report(not near, f"{EDGE_KEEPOUT:g} um from the die edge", ", ".join(near) or "all macros clear")

    intruders = []
    for name, box in cells:
        for macro, (master, mbox, location) in macros.items():
            if (box[0] < mbox[2] + HALO - 0.001 and box[2] > mbox[0] - HALO + 0.001 and
                    box[1] < mbox[3] + HALO - 0.001 and box[3] > mbox[1] - HALO + 0.001):
                intruders.append(f"{plain(name)} at {plain(macro)}")
    report(not intruders, f"{HALO:g} um halo", f"{len(intruders)} cells inside: {', '.join(intruders[:5])}"
           if intruders else "no cell inside a halo")

    # Every signal pin of a macro must sit on an M4 track
    offset, step = design["tracks"].get("M4", (0, 1))
    off_track = []
    for name, (master, box, location) in macros.items():
        pin = lef_pins.get(master)
        if not pin:
            continue
        height = sizes[master][1]
        centre = (pin[1] + pin[3]) / 2.0
        if location[2] in ("S", "FS"):
            centre = height - centre
        y = round(location[1] + centre * dbu)
        if location[0] % 1 or location[1] % 1 or (y - offset) % step:
            off_track.append(plain(name))
    report(not off_track, "macros on grid and M4 tracks", ", ".join(off_track) or "all")


def check_pins(settings, design):
    dbu = design["dbu"]
    misplaced = []
    counts = defaultdict(int)
    for name, (layer, position, direction) in design["pins"].items():
        if position is None:
            misplaced.append(f"{plain(name)} unplaced")
            continue
        side = side_of(position, design["die"], dbu)
        counts[side] += 1
        for wanted, patterns in PIN_SIDES:
            if matches(name, patterns) and side != wanted:
                misplaced.append(f"{plain(name)} on {side}, not {wanted}")
    report(not misplaced, "pin sides per interface",
           ", ".join(misplaced[:8]) or ", ".join(f"{counts[s]} {s}" for s in ("west", "east", "south", "north")))
    far = []
    for name in CORNER_PINS:
        layer, position, direction = design["pins"].get(name, (None, None, None))
        if position is None or min(position[0] / dbu, position[1] / dbu) > 0.5 or \
                max(position[0] / dbu, position[1] / dbu) > CORNER_REACH:
            far.append(name)
    report(not far, "clk and rst_n at the southwest corner", ", ".join(far) or f"within {CORNER_REACH:g} um")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


def check_layers(settings, design):
    top = settings.get("MAX_ROUTING_LAYER", "")
    high_pins = [plain(n) for n, p in design["pins"].items() if layer_number(p[0]) > TOP_SIGNAL_LAYER]
    high_wires = [plain(n) for n, (c, layers) in design["nets"].items()
                  if any(layer_number(l) > TOP_SIGNAL_LAYER for l in layers)]
    ok = layer_number(top) <= TOP_SIGNAL_LAYER and not high_pins and not high_wires
    report(ok, "signals on M1 to M7",
           f"top routing layer {top or 'unset'}, {len(high_pins)} pins and {len(high_wires)} nets above M7")


def check_chains(design, chain_report):
    masters = {n: m for n, (m, _) in design["components"].items()}
    loads = defaultdict(list)
    ports = defaultdict(list)
    driver = {}
    net_of = {}
    for net, (connections, _) in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                ports[net].append(plain(pin))
                continue
            net_of[(inst, pin)] = net
            if pin in ("QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"):
                driver[net] = inst
            else:
                loads[net].append((inst, pin))

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        inverted = masters[inst].startswith("SDFL")
        while net is not None:
            source = driver.get(net)
            if source is None:
                return (plain(net), inverted)
            if not PASS_THROUGH.match(masters[source]):
                return (plain(source), inverted)
            if masters[source].startswith(("INV", "CKINV")):
                inverted = not inverted
            net = net_of.get((source, "A"))
        return ("none", inverted)

    # Follow a net through buffers and inverters to the next scan element
    def successor(net, chain):
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if f"scan_out[{chain}]" in ports[net]:
                return ("end", None)
            for inst, pin in loads[net]:
                master = masters.get(inst, "")
                if (master.startswith("SDF") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                    return ("element", inst)
                # A plain flop joins a chain through an AO22 scan mux on its D, scan data on A2
                if master.startswith("AO22") and pin == "A2":
                    for flop, flop_pin in loads[net_of.get((inst, "Y"))]:
                        if masters.get(flop, "").startswith("DFF") and flop_pin == "D":
                            return ("element", flop)
            for inst, pin in loads[net]:
                if pin == "A" and PASS_THROUGH.match(masters.get(inst, "")):
                    queue.append(net_of.get((inst, "Y")))
        return (None, None)

    regions = {}
    if chain_report and not os.path.exists(chain_report):
        report(False, "chain report", f"{chain_report} does not exist")
        return
    if chain_report:
        with open(chain_report) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] not in ("chain", "lockup", "end"):
                    regions[plain(words[0])] = words[1]

    starts = {}
    for net, names in ports.items():
        for name in names:
            match = re.fullmatch(r"scan_in\[(\d+)\]", name)
            if match:
                starts[int(match.group(1))] = net
    lengths = []
    problems = []
    for chain in range(CHAINS):
        length = 0
        previous = None
        latched = False
        last = None
        kind, inst = ("start", None)
        net = starts.get(chain)
        while net is not None:
            kind, inst = successor(net, chain)
            if kind != "element":
                break
            if masters[inst].startswith("DLL"):
                latched = True
                net = net_of.get((inst, "Q"))
                continue
            length += 1
            branch = (clock_root(inst), regions.get(plain(inst)))
            if previous is not None and previous != branch and not latched:
                problems.append(f"chain {chain} changes branch at {plain(inst)} without a lockup latch")
            previous = branch
            latched = False
            last = inst
            net = net_of.get((inst, "QN"))
        if kind != "end":
            problems.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        if last is not None and FIRST_STAGE.search(last):
            problems.append(f"chain {chain} ends on the synchronizer first stage {plain(last)}")
        lengths.append(length)
    # Spare flops stay unclocked until a metal-only change wires them, so only a wired one counts
    def unused_spare(name):
        return plain(name).startswith("spare_") and re.match(r"spare_\w+_low_\d+$", net_of.get((name, "CLK"), ""))
    flops = sum(1 for n, m in masters.items() if m.startswith(("SDF", "DFF")) and not unused_spare(n))
    stitched = sum(lengths)
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report(stitched == flops and flops > 0, f"{CHAINS} chains hold every flop", f"{stitched} of {flops} flops stitched")
    report(spread <= CHAIN_SPREAD, "chain lengths within 1%", f"{min(lengths)} to {max(lengths)} flops")
    report(not problems, "lockups and chain ends", "; ".join(problems[:5]) or
           "a lockup latch at every change of branch or clock, no chain ends on a first stage")


CHECKS = ["outline", "utilization", "slvt", "macros", "pins", "layers", "chains"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", help="chain report of the stitch, for the trunk regions")
    parser.add_argument("--aspect", type=float, default=ASPECT,
                        help=f"die height over width (default {ASPECT:g}; the narrow outline's is 2)")
    parser.add_argument("--only", default=",".join(CHECKS),
                        help=f"comma-separated groups of checks, of {', '.join(CHECKS)}")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lef"))
    arguments = parser.parse_args()
    groups = arguments.only.split(",")
    unknown = [g for g in groups if g not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {', '.join(unknown)}")

    print(f"Checking {arguments.def_file} against {arguments.config}: {', '.join(groups)}")
    settings = read_config(arguments.config)
    sizes, lef_pins = read_lef_sizes(arguments.lef_dir)
    design = read_def(arguments.def_file)
    if "outline" in groups:
        check_outline(settings, design, arguments.aspect)
    if "utilization" in groups:
        check_utilization(settings, design, sizes)
    if "slvt" in groups:
        check_slvt(design, sizes)
    if "macros" in groups:
        check_macros(design, sizes, lef_pins)
    if "pins" in groups:
        check_pins(settings, design)
    if "layers" in groups:
        check_layers(settings, design)
    if "chains" in groups:
        check_chains(design, arguments.chains)
    print(f"{len(failures)} failed" if failures else "all checked targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
