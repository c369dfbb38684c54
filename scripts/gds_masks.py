#!/usr/bin/env python3
"""Mask layers changed between two GDS files"""

import argparse
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEFAULT_PROPERTIES = os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")

# Front-end, implant and cell layers up to M1 and V0. BOUNDARY is not a mask layer, but it is kept
# because it moves with every cell that is placed, removed or moved.
DEFAULT_BASE = ("well,fin,P_SUB,Gate,Dummy,GCut,Active,Nselect,Pselect,LIG,LISD,V0,M1,"
                "SDT,SLVT,LVT,SRAMVT,BOUNDARY")

PROCESSES = 4

before_layout = None
after_layout = None
before_top = None
after_top = None
shape_store = None


class CheckError(Exception):
    pass


def progress(message):
    print(message, flush=True)


# Read kit layer names
def read_layer_names(path):
    if not os.path.isfile(path):
        raise CheckError(f"layer properties file {path} not found")
    names = {}
    for element in ElementTree.parse(path).getroot().iter():
        source = element.findtext("source")
        name = element.findtext("name")
        if source is None or not name:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
        if label:
            names[(int(match.group(1)), int(match.group(2)))] = label
    if not names:
        raise CheckError(f"no layer names in {path}")
    return names


# Resolve base layer numbers
def resolve_base(text, names):
    numbers_by_name = {}
    for (layer, _datatype), label in names.items():
        numbers_by_name.setdefault(label.split()[0].lower(), set()).add(layer)
    base = set()
    for word in text.split(","):
        word = word.strip()
        if not word:
            continue
        number = re.fullmatch(r"(\d+)(?:/\d+)?", word)
        if number:
            base.add(int(number.group(1)))
        elif word.lower() in numbers_by_name:
            base.update(numbers_by_name[word.lower()])
        else:
            raise CheckError(f"base layer {word} is neither a kit layer name nor a layer number")
    if not base:
        raise CheckError("the base layer list is empty")
    return base


def layer_label(layer, datatype, names):
    label = names.get((layer, datatype))
    if label:
        return f"{label} ({layer}/{datatype})"
    return f"{layer}/{datatype}"


# Read one GDS file
def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


# Count flat polygons, boxes and paths per layer
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        total = 0
        for index, count in placements.items():
            shapes = layout.cell(index).shapes(layer_index)
            if shapes.is_empty():
                continue
            texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            total += count * (shapes.size() - texts)
        counts[layer_index] = total
    return counts


# XOR one layer of both top cells
def compare_layer(before_index, after_index):
    global shape_store
    if shape_store is None:
        shape_store = db.DeepShapeStore()
        shape_store.threads = 1
    start = time.time()
    before = db.Region(before_top.begin_shapes_rec(before_index), shape_store)
    after = db.Region(after_top.begin_shapes_rec(after_index), shape_store)
    difference = before ^ after
    area = difference.area()
    box = difference.bbox().to_dtype(before_layout.dbu)
    return area, box.to_s() if area else "", time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Mask layers changed between two GDS files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--base-layers", default=DEFAULT_BASE)
    parser.add_argument("--layer-properties", default=DEFAULT_PROPERTIES)
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    global before_layout, after_layout, before_top, after_top
    started = time.time()

    # Drop an old report
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # Load kit names and base list
    names = read_layer_names(arguments.layer_properties)
    base_numbers = resolve_base(arguments.base_layers, names)
    layer_names = {}
    for (layer, _datatype), label in sorted(names.items()):
        layer_names.setdefault(layer, label.split()[0])
    base_text = ", ".join(f"{layer_names.get(number, number)} ({number})" for number in sorted(base_numbers))
    progress(f"layer names from {arguments.layer_properties}")
    progress(f"base layers: {base_text}")

    # Read both layouts
    progress(f"reading {arguments.before}")
    before_layout, before_top = read_gds(arguments.before, arguments.top)
    progress(f"reading {arguments.after}")
    after_layout, after_top = read_gds(arguments.after, arguments.top or before_top.name)
    if before_top.name != after_top.name:
        raise CheckError(f"top cells differ: {before_top.name} and {after_top.name}")
    if abs(before_layout.dbu - after_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {before_layout.dbu} and {after_layout.dbu}")
    dbu = before_layout.dbu
    progress(f"read both files in {time.time() - started:.1f} s")

    # Give both layouts every layer
    layers = set()
    for layout in (before_layout, after_layout):
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            layers.add((info.layer, info.datatype))
    if not layers:
        raise CheckError("neither file has a layer")
    pairs = {}
    for layer, datatype in sorted(layers):
        info = db.LayerInfo(layer, datatype)
        pairs[(layer, datatype)] = (before_layout.layer(info), after_layout.layer(info))

    # Count shapes
    counting = time.time()
    before_counts = flat_counts(before_layout, before_top)
    after_counts = flat_counts(after_layout, after_top)
    progress(f"counted shapes in {time.time() - counting:.1f} s")

    # Compare layers in worker processes
    # The workers are forked after both layouts are read, so each one shares them with
    # this process instead of reading the files again.
    workers = max(1, min(arguments.processes, PROCESSES))
    progress(f"comparing {len(pairs)} layers in {workers} processes")
    order = sorted(pairs, key=lambda key: -(before_counts[pairs[key][0]] + after_counts[pairs[key][1]]))
    results = {}
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers, mp_context=context) as pool:
        futures = {pool.submit(compare_layer, *pairs[key]): key for key in order}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            try:
                results[key] = future.result()
            except Exception as error:
                pool.shutdown(wait=False, cancel_futures=True)
                raise CheckError(f"layer {key[0]}/{key[1]} failed: {type(error).__name__} {error}")
            area, _box, seconds = results[key]
            status = "DIFFERS" if area else "same"
            progress(f"  [{len(results)}/{len(pairs)}] {layer_label(*key, names)} {status} in {seconds:.1f} s")
    elapsed = time.time() - started

    # Write the report
    lines = [
        f"Before: {arguments.before}",
        f"After: {arguments.after}",
        f"Top cell: {before_top.name}",
        f"Base layers: {base_text}",
        "Shape counts are flat polygons, boxes and paths. Texts are not compared.",
        "",
        f"{'layer':<28} {'before':>10} {'after':>10} {'XOR um2':>12}  status",
    ]
    differing = []
    failing = []
    for key in sorted(pairs):
        before_index, after_index = pairs[key]
        area, box, _seconds = results[key]
        area_um2 = area * dbu * dbu
        status = "DIFFERS" if area else "same"
        label = layer_label(*key, names)
        lines.append(f"{label:<28} {before_counts[before_index]:>10} {after_counts[after_index]:>10} "
                     f"{area_um2:>12.6g}  {status}")
        if area:
            differing.append(f"{label} XOR {area_um2:.6g} um2 within {box}")
            if key[0] in base_numbers:
                failing.append(label)
    lines.append("")
    lines.append(f"Layers that differ: {len(differing)}")
    lines.extend(f"  {entry}" for entry in differing)
    lines.append(f"Compared {len(pairs)} layers in {elapsed:.1f} s")
    if failing:
        lines.append(f"FAIL base layers: {', '.join(failing)}")
    else:
        lines.append("PASS base layers unchanged")

    # Save and show it
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if failing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr, flush=True)
        sys.exit(2)
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}", file=sys.stderr, flush=True)
        sys.exit(2)
