#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

import klayout.db as db

SHOWN = 3


class Verdicts:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def check(self, ok, text, examples=()):
        if ok:
            print(f"PASS {self.level} {text}")
        else:
            self.failures += 1
            print(f"FAIL {self.level} {text}")
            for example in list(examples)[:SHOWN]:
                print(f"    {example}")

    def note(self, text):
        print(f"note {self.level} {text}")


def unparsed(path, number, line):
    sys.exit(f"FAIL {path}:{number}: unparsed line: {line.strip()}")


# statements of one DEF section, as lists of words
def statements(path, start, end):
    inside = False
    tokens = []
    for line in open(path):
        if line.split()[:1] == [start]:
            inside = True
            continue
        if inside and line.split()[:2] == end.split():
            return
        if inside:
            for word in line.split():
                if word == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    sys.exit(f"FAIL {path}: no {start} section" if not inside else f"FAIL {path}: {start} has no {end}")


def read_def_header(path):
    header = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["DESIGN"]:
            header["design"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            header["units"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                sys.exit(f"FAIL {path}: DIEAREA is not a rectangle: {line.strip()}")
            header["die"] = db.Box(*numbers)
        elif words[:1] == ["COMPONENTS"]:
            break
    missing = {"design", "units", "die"} - set(header)
    if missing:
        sys.exit(f"FAIL {path}: no {', '.join(sorted(missing))}")
    return header


# DEF orientations as transformations about the origin
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45}


# a DEF placement puts the rotated outline's lower left at (x, y)
def placed(rotation, width, height, x, y):
    turned = rotation * db.Box(0, 0, width, height)
    return db.Trans(x - turned.left, y - turned.bottom) * rotation


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"size": None, "origin": (0.0, 0.0)}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["ORIGIN"]:
                macros[name]["origin"] = (float(words[1]), float(words[2]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def read_components(path):
    components = {}
    for words in statements(path, "COMPONENTS", "END COMPONENTS"):
        if words[:1] != ["-"]:
            sys.exit(f"FAIL {path}: unparsed component {' '.join(words[:6])}")
        # the stream holds each name as the DEF reader unescapes it
        name, macro = re.sub(r"\\(.)", r"\1", words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            elif word == "UNPLACED":
                place = "unplaced"
        components[name] = (macro, place)
    return components


def read_def_layout(def_path, tech_path, lefs):
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.paths_relative_to_cwd = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def layer_name(layout, index):
    info = layout.get_info(index)
    return f"{info.name} ({info.layer}/{info.datatype})" if info.name else f"{info.layer}/{info.datatype}"


# shapes and labels of the top and its vias, the placed components left out
def routing(layout, top, index, cells):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(cells))
    polygons = collections.Counter(str(db.Polygon(polygon)) for polygon in db.Region(shapes).each())
    labels_iterator = top.begin_shapes_rec(index)
    labels_iterator.unselect_cells(list(cells))
    texts = db.Texts(labels_iterator)
    labels = collections.Counter(f"text {text.string} {text.trans}" for text in texts.each())
    return polygons + labels


def microns(text, dbu):
    return re.sub(r"(?<![\w\[.])-?\d+(?![\w\]])", lambda number: f"{int(number.group()) * dbu:g}", text)


def check_gds(arguments):
    verdicts = Verdicts(arguments.level)
    header = read_def_header(arguments.def_path)
    stream = db.Layout()
    stream.read(arguments.gds)
    reference = read_def_layout(arguments.def_path, arguments.tech, arguments.lefs)
    dbu = stream.dbu
    scale = round(1.0 / (header["units"] * dbu))
    verdicts.check(abs(reference.dbu - dbu) < 1e-12, f"database unit {dbu} um, the DEF read at {reference.dbu} um")

    tops = stream.top_cells()
    if len(tops) != 1 or tops[0].name != header["design"]:
        verdicts.check(False, f"top cells {[cell.name for cell in tops]}, the DEF's design {header['design']}")
        return verdicts.failures
    top = tops[0]
    def_top = reference.cell(header["design"])

    # cells of the DEF read by their names in the stream
    mapping = {}
    renamed = []
    unmapped = []
    for cell in reference.each_cell():
        if cell.cell_index() == def_top.cell_index():
            continue
        held = stream.cell(cell.name)
        if held is None:
            candidates = [other for other in stream.each_cell()
                          if re.fullmatch(re.escape(cell.name) + r"\$\d+", other.name)
                          or other.name == re.sub(r"^VIA_", "", cell.name)]
            if len(candidates) == 1:
                held = candidates[0]
                renamed.append(f"{cell.name} as {held.name}")
        if held is None:
            unmapped.append(cell.name)
        else:
            mapping[cell.name] = held
    verdicts.check(not unmapped, f"cells: {len(mapping)} of {len(mapping) + len(unmapped)} cells of the DEF found in the stream"
                   f", {len(renamed)} of them under another name", [f"{name} is not in the stream" for name in unmapped])
    for text in renamed:
        verdicts.note(f"cell {text}")

    # placed components against the DEF's COMPONENTS
    components = read_components(arguments.def_path)
    macros = read_macros(arguments.lefs)
    named = {}
    unnamed = collections.Counter()
    for instance in top.each_inst():
        name = instance.property(arguments.name_property) if instance.prop_id else None
        if name is None:
            unnamed[instance.cell.name] += 1
        elif name in named:
            named[name] = None
        else:
            named[name] = instance
    if not named:
        verdicts.check(False, f"instances: the stream holds no instance names under property {arguments.name_property}")
        return verdicts.failures

    differences = []
    empty = collections.Counter()
    for name, (macro, place) in sorted(components.items()):
        instance = named.get(name)
        if instance is None:
            differences.append(f"{name} ({macro}) is not in the stream" if name not in named else f"{name} is placed twice")
            continue
        held = mapping.get(macro)
        if held is None or instance.cell.name != held.name:
            differences.append(f"{name} places {instance.cell.name}, the DEF {macro}")
            continue
        if place is None or place == "unplaced":
            differences.append(f"{name} is not placed in the DEF")
            continue
        size = macros.get(macro, {}).get("size")
        if size is None or macros[macro]["origin"] != (0.0, 0.0):
            differences.append(f"{macro} has no SIZE or a nonzero ORIGIN in the LEFs")
            continue
        x, y, orientation = place
        width, height = (round(value / dbu) for value in size)
        expected = placed(ORIENTATIONS[orientation], width, height, x * scale, y * scale)
        if instance.is_complex() or instance.is_regular_array() or instance.trans != expected:
            differences.append(f"{name} ({macro}) at {instance.cplx_trans}, the DEF {orientation} ({x} {y}) gives {expected}")
        if held.is_empty():
            empty[macro] += 1
    matched = len(components) - len(differences)
    differences += [f"{name} is in the stream only" for name in sorted(set(named) - set(components))]
    component_cells = {mapping[macro].cell_index() for macro, _ in components.values() if macro in mapping}
    stray = [f"{count} unnamed instances of {cell}" for cell, count in unnamed.items()
             if stream.cell(cell).cell_index() in component_cells]
    allowed = {macro: count for macro, count in empty.items() if any(fnmatch.fnmatch(macro, pattern) for pattern in arguments.empty_cells)}
    without_layout = [f"{count} instances of {macro}, whose cell is empty in the stream" for macro, count in empty.items() if macro not in allowed]
    verdicts.check(not differences and not stray and not without_layout,
                   f"instances: {matched} of {len(components)} components of the DEF placed in the stream "
                   f"by name, cell, origin and orientation, {sum(unnamed.values())} unnamed via instances",
                   differences + stray + without_layout)
    for macro, count in sorted(allowed.items()):
        verdicts.note(f"{macro}: {count} instances placed as the DEF places them, cell empty in the stream (the kit has no layout for it)")

    # routing: wires, special wires, vias, pins and labels of each layer
    def_component_cells = {reference.cell(name).cell_index() for name, _ in components.values() if reference.cell(name)}
    stream_layers = {layer_key(stream, index): index for index in stream.layer_indexes()}
    def_layers = {layer_key(reference, index): index for index in reference.layer_indexes()}
    compared = 0
    for key in sorted(set(stream_layers) | set(def_layers)):
        held = routing(stream, top, stream_layers[key], component_cells) if key in stream_layers else collections.Counter()
        wanted = routing(reference, def_top, def_layers[key], def_component_cells) if key in def_layers else collections.Counter()
        if not held and not wanted:
            continue
        name = layer_name(reference, def_layers[key]) if key in def_layers else layer_name(stream, stream_layers[key])
        missing = wanted - held
        added = held - wanted
        examples = [f"missing {microns(text, dbu)}" for text in list(missing)[:SHOWN]] + \
                   [f"not in the DEF {microns(text, dbu)}" for text in list(added)[:SHOWN]]
        verdicts.check(not missing and not added, f"{name}: {sum(held.values())} shapes in the stream, {sum(wanted.values())} from the DEF"
                       + (f", {sum(missing.values())} missing and {sum(added.values())} added" if missing or added else ", equal"), examples)
        compared += 1
    verdicts.check(compared > 0, f"{compared} layers compared")
    return verdicts.failures


def read_lef(path):
    macro = None
    pins = {}
    obstructions = collections.defaultdict(list)
    section = None
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "origin": None, "foreign": None, "size": None, "class": None}
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                pass
            else:
                unparsed(path, number, line)
        elif section == "pin":
            if keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "PORT":
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer:
                pins[pin]["shapes"].append((layer, tuple(words[1:5])))
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                section = None
            elif keyword == "END" and words[1:2] == [";"]:
                pass
            elif keyword == "END" and len(words) == 1:
                layer = None
            else:
                unparsed(path, number, line)
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer:
                obstructions[layer].append(tuple(words[1:5]))
            elif keyword == "END":
                section = None
            else:
                unparsed(path, number, line)
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "CLASS":
            macro["class"] = words[1]
        elif keyword == "FOREIGN":
            macro["foreign"] = tuple(words[1:4])
        elif keyword == "ORIGIN":
            macro["origin"] = tuple(words[1:3])
        elif keyword == "SIZE":
            macro["size"] = (words[1], words[3])
        elif keyword == "END" and words[1:2] in ([macro["name"]], ["LIBRARY"]):
            pass
        else:
            unparsed(path, number, line)
    if macro is None:
        sys.exit(f"FAIL {path}: no MACRO")
    return macro, pins, obstructions


def read_def_pins(path):
    pins = {}
    for words in statements(path, "PINS", "END PINS"):
        if words[:1] != ["-"]:
            sys.exit(f"FAIL {path}: unparsed pin {' '.join(words[:6])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": [], "unplaced": False}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                ports.append({"shapes": [], "place": None})
            elif word == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                if words[index + 2] != "(" or words[index + 6] != "(":
                    sys.exit(f"FAIL {path}: pin {name} has a LAYER statement that this check does not read")
                numbers = [int(value) for value in words[index + 3:index + 5] + words[index + 7:index + 9]]
                ports[-1]["shapes"].append((words[index + 1], db.Box(*numbers)))
                index += 10
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                ports[-1]["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
                continue
            elif word in ("POLYGON", "VIA", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                sys.exit(f"FAIL {path}: pin {name} uses {word}, which this check does not read")
            index += 1
        for port in ports:
            if port["place"] is None:
                pin["unplaced"] = True
                continue
            x, y, orientation = port["place"]
            trans = db.Trans(x, y) * ORIENTATIONS[orientation]
            pin["shapes"] += [(layer, trans * box) for layer, box in port["shapes"]]
        pins[name] = pin
    return pins


# special wires of each net on one layer, ending flush at their points as the DEF reader draws them
def read_stripes(path, layer_name):
    stripes = collections.defaultdict(list)
    for words in statements(path, "SPECIALNETS", "END SPECIALNETS"):
        if words[:1] != ["-"]:
            continue
        net = words[1]
        index = 2
        while index < len(words):
            if words[index] in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words) and words[index + 1] == layer_name:
                width = int(words[index + 2])
                index += 3
                points = []
                while index < len(words) and words[index] != "NEW":
                    if words[index] == "+" and words[index + 1:index + 2] in (["SHAPE"], ["MASK"]):
                        index += 3
                    elif words[index] == "+":
                        break
                    elif words[index] == "(":
                        values = words[index + 1:index + 4]
                        if values[2] != ")":
                            sys.exit(f"FAIL {path}: {net} has a {layer_name} point with an extension, which this check does not read")
                        x = points[-1][0] if values[0] == "*" else int(values[0])
                        y = points[-1][1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                        index += 4
                    elif points:
                        sys.exit(f"FAIL {path}: {net} has a via or an unread token on {layer_name}: {words[index]}")
                    else:
                        index += 1
                for start, end in zip(points, points[1:]):
                    half = width // 2
                    if start[0] == end[0]:
                        box = db.Box(start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
                    elif start[1] == end[1]:
                        box = db.Box(min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
                    else:
                        sys.exit(f"FAIL {path}: {net} has a diagonal {layer_name} wire")
                    stripes[net].append(box)
                continue
            index += 1
    return stripes


def lef_box(rect, units, path, pin):
    values = [float(value) * units for value in rect]
    if any(abs(value - round(value)) > 1e-6 for value in values):
        sys.exit(f"FAIL {path}: {pin} has a RECT off the DEF's grid: {' '.join(rect)}")
    return db.Box(*(round(value) for value in values))


def routing_layers(path):
    layers = []
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            layers.append(name)
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return layers


def check_lef(arguments):
    verdicts = Verdicts(arguments.level)
    header = read_def_header(arguments.def_path)
    units = header["units"]
    die = header["die"]
    macro, lef_pins, obstructions = read_lef(arguments.lef)
    to_um = 1.0 / units

    # outline
    verdicts.check(macro["name"] == header["design"], f"macro {macro['name']}, the DEF's design {header['design']}")
    size = tuple(round(float(value) * units) for value in macro["size"]) if macro["size"] else None
    verdicts.check(size == (die.width(), die.height()),
                   f"SIZE {' by '.join(macro['size'] or ['none'])} um, the DIEAREA {die.width() * to_um:g} by {die.height() * to_um:g} um")
    origin = tuple(round(float(value) * units) for value in macro["origin"]) if macro["origin"] else (0, 0)
    verdicts.check(origin == (-die.left, -die.bottom),
                   f"ORIGIN {origin[0] * to_um:g} {origin[1] * to_um:g}{'' if macro['origin'] else ' (not written, so 0 0)'}, "
                   f"the DIEAREA at {die.left * to_um:g} {die.bottom * to_um:g}")
    foreign = macro["foreign"]
    verdicts.check(foreign is not None and foreign[0] == macro["name"] and tuple(round(float(value) * units) for value in foreign[1:3]) == (0, 0),
                   f"FOREIGN {' '.join(foreign) if foreign else 'none'}")

    # pins by name, direction, use, layer and rectangle
    def_pins = read_def_pins(arguments.def_path)
    stripes = read_stripes(arguments.def_path, arguments.strap_layer) if arguments.strap_layer else {}
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    verdicts.check(not missing and not extra, f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF",
                   [f"{name} is not in the LEF" for name in missing] + [f"{name} is not in the DEF" for name in extra])
    offset = db.Trans(origin[0], origin[1])
    differences = []
    supply = []
    pin_regions = collections.defaultdict(db.Region)
    for name in sorted(set(def_pins) & set(lef_pins)):
        wanted = def_pins[name]
        held = lef_pins[name]
        if wanted["unplaced"]:
            differences.append(f"{name} has a port without a placement in the DEF")
        if held["direction"] != wanted["direction"] or held["use"] != wanted["use"]:
            differences.append(f"{name} is {held['direction']} {held['use']} in the LEF, {wanted['direction']} {wanted['use']} in the DEF")
        shapes = collections.Counter((layer, str(offset * lef_box(rect, units, arguments.lef, name))) for layer, rect in held["shapes"])
        if name in stripes and wanted["use"] in ("POWER", "GROUND"):
            expected = collections.Counter((arguments.strap_layer, str(box)) for box in stripes[name])
            supply.append(f"{name} {len(stripes[name])}")
        else:
            expected = collections.Counter((layer, str(box)) for layer, box in wanted["shapes"])
        for layer, box in shapes:
            pin_regions[layer].insert(db.Box.from_s(box))
        if shapes != expected:
            gone = expected - shapes
            added = shapes - expected
            differences.append(f"{name}: " + ", ".join([f"missing {layer} {microns(box, to_um)}" for layer, box in list(gone)[:2]] +
                                                       [f"not in the DEF {layer} {microns(box, to_um)}" for layer, box in list(added)[:2]]))
    verdicts.check(not differences, f"pins: {len(lef_pins) - len(differences)} of {len(lef_pins)} equal to the DEF by direction, use, layer and rectangles"
                   + (f", the {arguments.strap_layer} straps of SPECIALNETS for {' and '.join(supply)}" if supply else ""), differences)
    if arguments.strap_layer:
        verdicts.check(len(supply) == 2, f"supply pins on {arguments.strap_layer}: {', '.join(supply) or 'none'}")

    # obstructions of every routing layer that the DEF uses
    reference = read_def_layout(arguments.def_path, arguments.tech, arguments.lefs)
    scale = round(1.0 / (units * reference.dbu))
    top = reference.cell(header["design"])
    components = {instance.cell_index for instance in top.each_inst() if instance.prop_id}
    layers = routing_layers(arguments.lefs[0])
    used = {}
    for index in reference.layer_indexes():
        info = reference.get_info(index)
        name = info.name.split(".")[0] if info.name else None
        if name in layers:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(components))
            region = db.Region(shapes)
            if not region.is_empty():
                used.setdefault(name, db.Region()).insert(region)
    for name in layers:
        if name in used:
            used[name] = used[name].merged().transformed(db.ICplxTrans(1.0 / scale))
    die_region = db.Region(die)
    for name in layers:
        covered = db.Region()
        for rect in obstructions.get(name, []):
            covered.insert(offset * lef_box(rect, units, arguments.lef, "OBS"))
        covered.merge()
        pins = pin_regions.get(name, db.Region()).merged()
        if name == arguments.strap_layer:
            outside = used.get(name, db.Region()) - pins
            beyond = pins - used.get(name, db.Region())
            open_area = die_region - pins - covered
            over = covered & pins
            verdicts.check(not pins.is_empty() and outside.is_empty() and beyond.is_empty() and open_area.is_empty()
                           and over.is_empty() and (covered - die_region).is_empty(),
                           f"{name}: the pins cover exactly the {name} shapes of the DEF, obstructed beside them and open over them"
                           + (f", {outside.count()} areas of the DEF outside them" if not outside.is_empty() else "")
                           + (f", {beyond.count()} areas beyond the DEF's" if not beyond.is_empty() else "")
                           + (f", {open_area.count()} areas open" if not open_area.is_empty() else "")
                           + (f", {over.count()} obstructions over the pins" if not over.is_empty() else ""),
                           [f"outside the pins {microns(str(polygon), to_um)}" for polygon in outside.each()] +
                           [f"pin beyond the DEF {microns(str(polygon), to_um)}" for polygon in beyond.each()] +
                           [f"open {microns(str(polygon), to_um)}" for polygon in open_area.each()] +
                           [f"obstruction over a pin {microns(str(polygon), to_um)}" for polygon in over.each()])
        elif name in used:
            open_area = die_region - pins - covered
            beyond = covered - die_region
            whole = (covered ^ die_region).is_empty()
            verdicts.check(open_area.is_empty() and beyond.is_empty(),
                           f"{name}: obstructed " + ("over the whole die, pins included" if whole else "outside the pins")
                           + (f", {open_area.count()} areas open" if not open_area.is_empty() else "")
                           + (f", {beyond.count()} beyond the die" if not beyond.is_empty() else ""),
                           [f"open {microns(str(polygon), to_um)}" for polygon in open_area.each()] +
                           [f"beyond the die {microns(str(polygon), to_um)}" for polygon in beyond.each()])
        else:
            verdicts.check(covered.is_empty() and pins.is_empty(), f"{name}: unused in the DEF, "
                           + ("neither obstructed nor pinned" if covered.is_empty() and pins.is_empty() else "but the LEF has shapes on it"))
    others = sorted(set(obstructions) - set(layers))
    for name in others:
        covered = db.Region()
        for rect in obstructions[name]:
            covered.insert(offset * lef_box(rect, units, arguments.lef, "OBS"))
        verdicts.check((covered - die_region).is_empty(), f"{name}: obstruction inside the die, not a routing layer")
    return verdicts.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["gds", "lef"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--tech", required=True, help="KLayout technology with the stream's layer map")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--name-property", type=int, default=1)
    parser.add_argument("--empty-cells", nargs="*", default=[])
    parser.add_argument("--strap-layer")
    arguments = parser.parse_args()
    failures = check_gds(arguments) if arguments.view == "gds" else check_lef(arguments)
    print(f"{'FAIL' if failures else 'PASS'} {arguments.level} {arguments.view}: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
