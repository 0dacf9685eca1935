#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a Liberty view with every value of one timing arc moved.")
parser.add_argument("view")
parser.add_argument("out")
parser.add_argument("--pin", default="res_credit")
parser.add_argument("--type", default="setup_rising")
parser.add_argument("--ps", type=float, default=20.0)
args = parser.parse_args()

lines = open(args.view).read().split("\n")

# the pin's group, then its timing group of that type
pin_start = next((at for at, line in enumerate(lines) if re.match(r'\s*pin\("?%s"?\)\s*\{' % re.escape(args.pin), line)), None)
if pin_start is None:
    sys.exit(f"{args.view}: no pin {args.pin}")


def group_end(start):
    depth = 0
    for at in range(start, len(lines)):
        depth += lines[at].count("{") - lines[at].count("}")
        if depth == 0:
            return at
    sys.exit(f"{args.view}: group at line {start + 1} never ends")


pin_end = group_end(pin_start)
arc = None
for at in range(pin_start + 1, pin_end):
    if re.match(r"\s*timing\s*\(\)\s*\{", lines[at]):
        end = group_end(at)
        if any(re.match(r"\s*timing_type\s*:\s*%s\s*;" % args.type, line) for line in lines[at:end]):
            arc = (at, end)
            break
if arc is None:
    sys.exit(f"{args.view}: pin {args.pin} has no {args.type} arc")

# every number in the arc's value tables
number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
moved = 0
in_values = False
for at in range(*arc):
    in_values = in_values or re.match(r"\s*values\s*\(", lines[at]) is not None
    if not in_values:
        continue
    for text in re.findall(r'"[^"]*"', lines[at]):
        moved += len(number.findall(text))
    lines[at] = re.sub(r'"[^"]*"', lambda text: number.sub(lambda value: f"{float(value.group()) + args.ps:g}", text.group()), lines[at])
    in_values = ");" not in lines[at]
if not moved:
    sys.exit(f"{args.view}: the {args.type} arc of {args.pin} holds no values")

open(args.out, "w").write("\n".join(lines))
print(f"{args.out}: {moved} values of the {args.type} arc of {args.pin} moved by {args.ps:g} ps")
