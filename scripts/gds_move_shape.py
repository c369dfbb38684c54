#!/usr/bin/env python3
"""GDS copy with one shape moved"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a GDS copy with one top cell shape moved")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--layer", default="19/0", help="layer/datatype, M1 by default")
    parser.add_argument("--shift", type=float, default=0.3, help="move along x in um")
    arguments = parser.parse_args()

    # Read the layout
    if not os.path.isfile(arguments.input):
        print(f"ERROR {arguments.input} not found", file=sys.stderr)
        return 2
    print(f"reading {arguments.input}", flush=True)
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        print(f"ERROR no cell {arguments.top}", file=sys.stderr)
        return 2

    # Pick the lowest leftmost shape
    layer, datatype = (int(part) for part in arguments.layer.split("/"))
    layer_index = layout.find_layer(layer, datatype)
    flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    shapes = [] if layer_index is None else list(top.shapes(layer_index).each(flags))
    if not shapes:
        print(f"ERROR cell {top.name} has no shape on {layer}/{datatype}", file=sys.stderr)
        return 2
    shape = min(shapes, key=lambda item: (item.bbox().left, item.bbox().bottom, item.bbox().right))

    # Move it
    before = shape.dbbox()
    shape.transform(db.Trans(round(arguments.shift / layout.dbu), 0))
    print(f"moved {layer}/{datatype} shape of {top.name} from {before} to {shape.dbbox()}", flush=True)

    # Write the copy
    layout.write(arguments.output)
    print(f"wrote {arguments.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
