#!/usr/bin/env python3
"""Prints each view's arcs by kind and the first table entry of the arcs of chosen pins, in ps."""
import argparse
import collections
import re
import sys


def groups(text, keyword):
    for match in re.finditer(r'^\s*%s\("?([^")]*)"?\)\s*\{' % keyword, text, re.M):
        depth = 0
        for at in range(text.index("{", match.start()), len(text)):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            if depth == 0:
                yield match.group(1), text[match.start():at + 1]
                break


def first_value(body, table):
    found = re.search(r"%s\(\w+\)\s*\{.*?values\(\s*\"([^\"]*)\"" % table, body, re.S)
    return float(found.group(1).split(",")[0]) if found else None


def arcs(pin_body):
    for _, timing in groups(pin_body, "timing"):
        kind = re.search(r"timing_type : (\w+)", timing)
        related = re.search(r'related_pin : "([^"]+)"', timing)
        values = [first_value(timing, table) for table in
                  ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
        values = [value for value in values if value is not None]
        yield (kind.group(1) if kind else "combinational", related.group(1) if related else "-",
               max(values) if values else None, min(values) if values else None)


parser = argparse.ArgumentParser()
parser.add_argument("views", nargs="+")
parser.add_argument("--pins", default="scan_in|scan_out|scan_en|scan_clk|rst_n|ring_rst_n",
                    help="pattern of the pin names whose arcs are listed")
arguments = parser.parse_args()
for view in arguments.views:
    text = open(view).read()
    kinds = collections.Counter(re.findall(r"timing_type : (\w+)", text))
    if not kinds:
        sys.exit(f"{view}: no arcs")
    print(view, " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    summary = collections.defaultdict(list)
    for pin, body in groups(text, "pin"):
        base = re.sub(r"\[\d+\]$", "", pin)
        if not re.fullmatch(arguments.pins, base):
            continue
        for kind, related, largest, smallest in arcs(body):
            if largest is not None:
                summary[(base, kind, related)].append((smallest, largest))
    for (base, kind, related), values in sorted(summary.items()):
        low = min(value[0] for value in values)
        high = max(value[1] for value in values)
        print(f"  {base} {kind} {related}: {len(values)} arcs, {low:.1f} to {high:.1f} ps")
