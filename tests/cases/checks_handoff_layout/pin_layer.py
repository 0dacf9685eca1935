#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy an abstract with the first layer of one pin changed.")
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--pin", default="clk")
parser.add_argument("--layer", default="M5")
args = parser.parse_args()

lines = open(args.lef).readlines()
start = next((at for at, line in enumerate(lines) if line.split()[:2] == ["PIN", args.pin]), None)
if start is None:
    sys.exit(f"{args.lef}: no pin {args.pin}")
at = next((at for at in range(start, len(lines)) if lines[at].split()[:1] == ["LAYER"]), None)
if at is None or lines[at].split()[1] == args.layer:
    sys.exit(f"{args.lef}: pin {args.pin} has no layer to change to {args.layer}")
print(f"{args.pin}: {lines[at].split()[1]} changed to {args.layer}")
lines[at] = re.sub(r"LAYER \S+", f"LAYER {args.layer}", lines[at])
open(args.out, "w").writelines(lines)
