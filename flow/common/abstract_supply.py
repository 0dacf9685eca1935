#!/usr/bin/env python3
"""Gives the supply pins of a block's abstract the full length of its M9 straps, for bump connections,
and obstructs M9 beside them, so that the straps stay open for the bumps and no signal is routed on M9.

Usage: abstract_supply.py LAYOUT.def ABSTRACT.lef OUT.lef
"""
import re
import sys

LAYER = "M9"
NETS = ("VDD", "VSS")


def straps(def_path):
    """M9 stripes of each supply net, as rectangles in microns."""
    shapes = {net: [] for net in NETS}
    units = None
    die = None
    net = None
    in_special = False
    pattern = re.compile(rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        corners = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if corners:
            die = tuple(int(value) for value in corners.groups())
        if line.startswith("SPECIALNETS"):
            in_special = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not in_special:
            continue
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        found = pattern.search(line)
        if found and net in shapes:
            width, x1, y1, x2, y2 = found.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[0] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[0] + half)
            shapes[net].append(tuple(value / units for value in box))
    if units is None or die is None or not all(shapes.values()):
        sys.exit(f"{def_path}: no die area, units or {LAYER} stripes of " + " and ".join(net for net in NETS if not shapes[net]))
    return shapes, tuple(value / units for value in die)


def gaps(shapes, die):
    """The die's area on the strap layer beside the straps, which must all run its whole height."""
    x0, y0, x1, y1 = die
    straps = sorted(box for boxes in shapes.values() for box in boxes)
    short = [box for box in straps if box[1] > y0 or box[3] < y1]
    if short:
        sys.exit(f"{LAYER} strap {short[0]} does not run the die's whole height, {y0} to {y1}")
    found = []
    left = x0
    for box in straps:
        if box[0] > left:
            found.append((left, y0, box[0], y1))
        left = max(left, box[2])
    if left < x1:
        found.append((left, y0, x1, y1))
    return found


def rewrite(lef_path, shapes, blocked):
    out = []
    pin = None
    in_obs = False
    skip_layer = False
    replaced = set()
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["PIN"] and words[1] in shapes:
            pin = words[1]
        elif pin and words[:1] == ["PORT"]:
            out.append(line)
            out.append(f"      LAYER {LAYER} ;\n")
            for box in shapes[pin]:
                out.append("        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*box))
            replaced.add(pin)
            skip_layer = True
            continue
        elif pin and words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
            skip_layer = False
        elif pin and skip_layer:
            if words[:1] == ["END"]:
                skip_layer = False
                out.append(line)
            continue
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            out.append(f"    LAYER {LAYER} ;\n")
            for box in blocked:
                out.append("     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*box))
            blocked = None
        elif in_obs and words[:1] == ["LAYER"]:
            skip_layer = words[1] == LAYER
            if skip_layer:
                continue
        elif in_obs and skip_layer:
            continue
        out.append(line)
    missing = set(shapes) - replaced
    if missing:
        sys.exit(f"{lef_path}: no port of " + " and ".join(sorted(missing)))
    if blocked is not None:
        sys.exit(f"{lef_path}: no obstruction section")
    return out


def main():
    def_path, lef_path, out_path = sys.argv[1:4]
    shapes, die = straps(def_path)
    blocked = gaps(shapes, die)
    lines = rewrite(lef_path, shapes, blocked)
    open(out_path, "w").writelines(lines)
    print(", ".join(f"{net}: {len(boxes)} {LAYER} straps" for net, boxes in shapes.items())
          + f", {len(blocked)} {LAYER} obstructions beside them")


if __name__ == "__main__":
    main()
