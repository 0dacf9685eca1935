#!/usr/bin/env python3
import glob
import os
import re
import sys

USAGE = """usage: check_layout.py LEVEL DEF CONFIG [LEF ...]
The platform's LEF files are read from $FLOW_HOME, and further ones (the slice's abstract at
the top) follow. Exit status 1 means that a target is missed."""

# targets by level
LEVELS = {
    "qpc_slice": {
        "aspect": 1.6,
        "utilization": 53,
        "placed_utilization_max": 70.0,
        "utilization_of": "core",
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "pin_sides": [(r".*", "east")],
        "macro_orient": {"fakeregfile_128x64": {"west": "MY", "east": "MY"}},
        "chains": 8,
        "scan_in": "scan_in",
        "scan_out": "scan_out",
    },
    "qpc_top": {
        "aspect": None,
        "utilization": None,
        "placed_utilization_max": 60.0,
        "utilization_of": "free",
        "max_routing_layer": "M7",
        "supply_pin_layer": None,
        "pin_sides": [
            (r"(evt_|ring_).*", "west"),
            (r"res_.*", "east"),
            (r"(bus_in_|scan_in|scan_clk|scan_en|test_mode|clk$|rst_n).*", "south"),
            (r"(bus_out_|scan_out).*", "north"),
        ],
        "macro_orient": {"qpc_slice": {"west": "R0", "east": "MY"}, "fakeregfile_64x64": {"west": "MY", "east": "R0"}},
        "chains": 8,
        "scan_in": "scan_in",
        "scan_out": "scan_out",
    },
}

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = words[1].rstrip(";")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        sections[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return sections


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), float(step_x) / units))

    sections = def_sections(text)
    components = {}
    for statement in sections.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, DEF_ORIENT[orient])
        else:
            name, master = statement.split()[1:3]
            components[name] = (master, None, None, None)

    pins = {}
    for statement in sections.get("PINS", []):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
        }

    nets = {}
    for statement in sections.get("NETS", []):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+)", statement)

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", "\n".join(sections.get("SPECIALNETS", []))))
    return die, rows, components, pins, nets, special_layers


def side_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def count_chains(nets, components, scan_in, scan_out):
    pins_of = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner != "PIN":
                pins_of.setdefault(owner, {})[pin] = net

    # a chain may pass port buffers and inverters on its way
    def through_buffers(net):
        reached, pending = {net}, [net]
        while pending:
            for owner, pin in nets.get(pending.pop(), []):
                master = components.get(owner, ("",))[0]
                if pin == "A" and re.match(r"^(BUF|INV|CKINV|HB)", master) and "Y" in pins_of[owner]:
                    if pins_of[owner]["Y"] not in reached:
                        reached.add(pins_of[owner]["Y"])
                        pending.append(pins_of[owner]["Y"])
        return reached

    chains = 0
    for net, pins in nets.items():
        if not any(owner == "PIN" and pin.startswith(scan_in + "[") for owner, pin in pins):
            continue
        seen = set()
        while True:
            reached = through_buffers(net)
            if any(owner == "PIN" and pin.startswith(scan_out + "[") for n in reached for owner, pin in nets.get(n, [])):
                chains += 1
                break
            flops = [owner for n in reached for owner, pin in nets.get(n, []) if pin == "SI" and owner not in seen]
            if len(flops) != 1:
                break
            seen.add(flops[0])
            net = pins_of[flops[0]].get("QN", pins_of[flops[0]].get("Q"))
            if net is None:
                break
    return chains


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in LEVELS:
        print(USAGE)
        return 2
    level, def_path, config_path = sys.argv[1:4]
    target = LEVELS[level]
    platform_lefs = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms", "asap7", "lef", "*.lef")))
    sizes, classes = read_lef_sizes(platform_lefs + sys.argv[4:])
    settings = read_config(config_path)
    die, rows, components, pins, nets, special_layers = read_def(def_path)
    failures = []

    def report(ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    # settings
    if target["utilization"] is not None:
        report(settings.get("CORE_UTILIZATION") == str(target["utilization"]),
               f"starting utilization {settings.get('CORE_UTILIZATION')}%, target {target['utilization']}%")
    report(settings.get("MAX_ROUTING_LAYER") == target["max_routing_layer"],
           f"top routing layer {settings.get('MAX_ROUTING_LAYER')}, target {target['max_routing_layer']}")
    report(settings.get("MIN_ROUTING_LAYER") == "M2", f"lowest routing layer {settings.get('MIN_ROUTING_LAYER')}")

    # outline and utilization
    width, height = die[2] - die[0], die[3] - die[1]
    if target["aspect"] is not None:
        report(abs(width / height - target["aspect"]) < 0.05,
               f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f}, target {target['aspect']}")
    core = [min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[4] for r in rows), max(r[2] for r in rows) + 0.27]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    filler = re.compile(r"^(FILLER|DECAP)")
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values()
                    if m in sizes and not filler.match(m) and classes.get(m) != "BLOCK")
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if classes.get(m) == "BLOCK")
    if target["utilization_of"] == "core":
        utilization = 100.0 * (cell_area + macro_area) / core_area
        basis = "cells and macros over the core"
    else:
        utilization = 100.0 * cell_area / (core_area - macro_area)
        basis = "cells over the core outside macros"
    report(utilization <= target["placed_utilization_max"],
           f"placed utilization {utilization:.1f}% ({basis}), at most {target['placed_utilization_max']}%")
    unplaced = [name for name, c in components.items() if c[1] is None]
    report(not unplaced, f"{len(unplaced)} instances unplaced")

    # macros: orientation, grid and keep-outs
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    site_width, row_height, m4_pitch = 0.054, 0.27, 0.048
    macros = {name: c for name, c in components.items() if classes.get(c[0]) == "BLOCK"}
    report(len(macros) > 0, f"{len(macros)} macros")
    boxes = []
    for name, (master, x, y, orient) in sorted(macros.items()):
        half = "west" if x + sizes[master][0] / 2 < (die[0] + die[2]) / 2 else "east"
        wanted = target["macro_orient"].get(master, {}).get(half)
        report(orient == wanted, f"macro {name} ({master}, {half} half) orientation {orient}, target {wanted}")
        on_grid = (abs(round((x - core[0]) / site_width) * site_width - (x - core[0])) < 1e-3
                   and abs(round((y - core[1]) / row_height) * row_height - (y - core[1])) < 1e-3
                   and abs(round(y / m4_pitch) * m4_pitch - y) < 1e-3)
        w, h = sizes[master]
        inside = x >= die[0] and y >= die[1] and x + w <= die[2] + 1e-3 and y + h <= die[3] + 1e-3
        report(on_grid and inside, f"macro {name} at ({x:.3f}, {y:.3f}) on the rows, on the M4 tracks and inside")
        boxes.append((name, x, y, x + w, y + h))
    overlaps = [(a[0], b[0]) for i, a in enumerate(boxes) for b in boxes[i + 1:]
                if a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]]
    report(not overlaps, f"{len(overlaps)} macro overlaps")
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if name in macros or master not in sizes or x is None:
            continue
        centre_x, centre_y = x + sizes[master][0] / 2, y + sizes[master][1] / 2
        for _, left, bottom, right, top in boxes:
            if left - halo_x < centre_x < right + halo_x and bottom - halo_y < centre_y < top + halo_y:
                intruders += 1
                break
    report(intruders == 0, f"{intruders} cells inside macro keep-outs of {halo_x} x {halo_y} um")

    # pins
    max_layer = LAYER_ORDER.index(target["max_routing_layer"])
    wrong_side, high = [], []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            wrong_side.append(f"{name} (unplaced)")
            continue
        side = side_of(pin["location"], die)
        wanted = next((s for pattern, s in target["pin_sides"] if re.fullmatch(pattern, name)), None)
        if wanted != side:
            wrong_side.append(f"{name} ({side})")
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > max_layer:
            high.append(name)
    report(not wrong_side, f"{len(wrong_side)} pins off their side" + (f", such as {wrong_side[0]}" if wrong_side else ""))
    report(not high, f"{len(high)} signal pins above {target['max_routing_layer']}")
    if target["supply_pin_layer"]:
        supply = {p["layer"] for p in pins.values() if p["use"] in ("POWER", "GROUND")}
        report(supply == {target["supply_pin_layer"]},
               f"supply pins on {', '.join(sorted(l for l in supply if l)) or 'no layer'}, target {target['supply_pin_layer']}")
    else:
        report({"M8", "M9"} <= special_layers, f"supply mesh layers {', '.join(sorted(special_layers))}")

    # scan
    flops = [c[0] for c in components.values() if re.match(r"^(DFF|SDF)", c[0])]
    asynchronous = [m for m in flops if m.startswith("DFFASR")]
    plain = [m for m in flops if m.startswith("DFF") and m not in asynchronous]
    report(not plain, f"{len(flops) - len(plain) - len(asynchronous)} scan flops, {len(plain)} flops without scan,"
           f" {len(asynchronous)} asynchronous flops (reset synchronizers) left out")
    chains = count_chains(nets, components, target["scan_in"], target["scan_out"])
    report(chains == target["chains"], f"{chains} scan chains, target {target['chains']}")

    print(f"{level}: {'FAIL' if failures else 'PASS'}, {len(failures)} targets missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
