#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one shape of its top cell moved.")
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--layer", default="20/0")
parser.add_argument("--um", type=float, default=0.144)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
number, datatype = (int(value) for value in args.layer.split("/"))
index = layout.find_layer(number, datatype)
if index is None or top.shapes(index).is_empty():
    sys.exit(f"{args.gds}: {top.name} has no shapes on {args.layer}")

# the lowest, then leftmost shape, so that the same one moves every time
shape = min(top.shapes(index).each(), key=lambda item: (item.bbox().bottom, item.bbox().left, str(item)))
before = str(shape)
shape.transform(db.Trans(0, round(args.um / layout.dbu)))
print(f"{top.name} {args.layer}: {before} moved up by {args.um} um to {shape}")
layout.write(args.out)
