"""Gate-level patch that takes the changed registers' cones from a resynthesized netlist into a routed one.

The cone of each changed register's D pin is traced back in the new netlist. Registers keep their names
between the two netlists, while gates and nets do not. Both netlists are therefore simulated with the same
random values on every register output, macro output and input port, and the trace stops at any net whose
values equal those of a net of the routed netlist, which is used instead (through a new inverter where only
its complement exists). The rest of the cone is copied gate by gate. A copied gate whose kind and input nets
equal those of a gate already in the routed netlist is not copied either. Buffers are taken out of the cone,
since the routed netlist is buffered again where the new loads need it. Gates of the old cones that drive
nothing once the registers are reconnected are removed. The random values only choose where the trace stops:
the equivalence of the final netlist with the new one is proved at sign-off.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
TIE_CELLS = ("TIEHI", "TIELO")


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    aliases = {}
    statement = re.compile(r"\s*(assign\s+(?P<left>[^=;]+?)\s*=\s*(?P<right>[^;]+?)\s*;|"
                           r"(?P<kind>wire|input|output|inout)\b[^;]*;|"
                           r"endmodule|"
                           r"(?P<master>[A-Za-z_]\w*)\s+(?P<instance>\\\S+|[\w$\[\].]+)\s*\((?P<pins>.*?)\)\s*;)",
                           re.S)
    position = 0
    while position < len(body):
        match = statement.match(body, position)
        if not match:
            if body[position:].strip() == "":
                break
            sys.exit(f"cone_patch: {path}: unparsed text at '{body[position:position + 80].strip()}'")
        position = match.end()
        if match.group("left"):
            aliases[name_of(match.group("left"))] = name_of(match.group("right"))
        elif match.group("master"):
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group("pins")):
                if net.startswith("{"):
                    bits = [bit for bit in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = name_of(bit)
                else:
                    pins[pin] = name_of(net)
            cells[name_of(match.group("instance"))] = (match.group("master"), pins)
    return cells, aliases


def read_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*?direction\s*:\s*output;[^{}]*?)function\s*:\s*\"([^\"]+)\"", body):
                expression = pin.group(3).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression.strip(), cell.group(1), "eval")
    return functions


def random_word(key):
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(PATTERNS)


def simulate(cells, aliases, drivers, functions):
    values = {}

    def value(net):
        net = aliases.get(net, net)
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in drivers:
            values[net] = random_word("port " + net)
            return values[net]
        instance, pin = drivers[net]
        master, pins = cells[instance]
        if master.startswith("TIEHI"):
            result = MASK
        elif master.startswith("TIELO"):
            result = 0
        elif is_register(master):
            result = random_word(f"register {register_key(instance)} {pin}")
        elif master not in functions or pin not in functions[master]:
            result = random_word(f"cell {instance} {pin}")
        else:
            inputs = {name: value(input_net) for name, input_net in pins.items() if name not in OUTPUT_PINS}
            result = eval(functions[master][pin], {}, inputs) & MASK
        values[net] = result
        return result

    return value


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or master.startswith("fakeregfile")


def register_key(name):
    return name.split("$")[0]


def index(cells, aliases):
    drivers = {}
    loads = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            net = aliases.get(net, net)
            if pin in OUTPUT_PINS or (master.startswith("fakeregfile") and pin.split("[")[0].endswith("_out")):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--registers", nargs="+", default=[""],
                        help="name prefixes of the registers to compare (default: all)")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files with the cells' functions")
    parser.add_argument("--out", required=True, help="Tcl lists for the layout script")
    arguments = parser.parse_args()

    new_cells, new_aliases = read_netlist(arguments.new)
    base_cells, base_aliases = read_netlist(arguments.base)
    new_drivers, _ = index(new_cells, new_aliases)
    base_drivers, base_loads = index(base_cells, base_aliases)

    sys.setrecursionlimit(20000)
    functions = read_functions(arguments.liberty)
    new_value = simulate(new_cells, new_aliases, new_drivers, functions)
    base_value = simulate(base_cells, base_aliases, base_drivers, functions)
    base_by_value = {}
    for net in sorted(set(base_drivers) | set(base_loads)):
        word = base_value(net)
        if word not in (0, MASK):
            base_by_value.setdefault(word, net)

    base_registers = {register_key(name): name for name, (master, _) in base_cells.items() if is_register(master)}
    changed = sorted(name for name, (master, _) in new_cells.items()
                     if is_register(master) and any(name.startswith(prefix) for prefix in arguments.registers))
    if not changed:
        sys.exit("cone_patch: no register matches " + " ".join(arguments.registers))
    for name in changed:
        if register_key(name) not in base_registers:
            sys.exit(f"cone_patch: register {name} is not in {arguments.base}")

    # gates of the routed netlist by kind and inputs, for reuse
    base_gates = {}
    for instance, (master, pins) in base_cells.items():
        if is_register(master):
            continue
        inputs = tuple(sorted((pin, base_aliases.get(net, net)) for pin, net in pins.items() if pin not in OUTPUT_PINS))
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if len(outputs) == 1:
            base_gates[(master, inputs)] = pins[outputs[0]]

    mapped = {}
    created = []
    connections = []
    reused = set()
    matched = set()
    inverted = 0

    def map_net(net):
        net = new_aliases.get(net, net)
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            sys.exit(f"cone_patch: a constant ({net}) feeds the cone")
        if net not in new_drivers:
            # a port of the level keeps its name
            if net in base_loads or net in base_drivers:
                mapped[net] = net
                return net
            sys.exit(f"cone_patch: net {net} of the new netlist has no driver")
        instance, pin = new_drivers[net]
        master, pins = new_cells[instance]
        if is_register(master):
            base_name = base_registers.get(register_key(instance))
            if base_name is None:
                sys.exit(f"cone_patch: register {instance} of the cone is not in the routed netlist")
            base_net = base_cells[base_name][1].get(pin)
            if base_net is None:
                sys.exit(f"cone_patch: {base_name} has no pin {pin}")
            mapped[net] = base_aliases.get(base_net, base_net)
            return mapped[net]
        if master.startswith("BUF") or master.startswith("HB"):
            mapped[net] = map_net(pins["A"])
            return mapped[net]
        word = new_value(net)
        if word in base_by_value:
            mapped[net] = base_by_value[word]
            matched.add(mapped[net])
            return mapped[net]
        if MASK ^ word in base_by_value:
            nonlocal inverted
            inverted += 1
            cell = f"{arguments.prefix}inverter_{inverted}"
            mapped[net] = f"{arguments.prefix}net_inverter_{inverted}"
            created.append((cell, "INVx1_ASAP7_75t_R"))
            connections.append((cell, "A", base_by_value[MASK ^ word]))
            connections.append((cell, "Y", mapped[net]))
            matched.add(base_by_value[MASK ^ word])
            return mapped[net]
        inputs = tuple(sorted((input_pin, map_net(input_net)) for input_pin, input_net in pins.items()
                              if input_pin not in OUTPUT_PINS))
        outputs = [output for output in pins if output in OUTPUT_PINS]
        if len(outputs) == 1 and (master, inputs) in base_gates and not master.startswith(TIE_CELLS):
            mapped[net] = base_gates[(master, inputs)]
            reused.add(mapped[net])
            return mapped[net]
        cell = arguments.prefix + instance.replace("\\", "")
        for output in outputs:
            output_net = new_aliases.get(pins[output], pins[output])
            mapped[output_net] = arguments.prefix + "net_" + output_net.replace("\\", "")
        created.append((cell, master))
        for input_pin, input_net in inputs:
            connections.append((cell, input_pin, input_net))
        for output in outputs:
            output_net = new_aliases.get(pins[output], pins[output])
            connections.append((cell, output, mapped[output_net]))
        if len(outputs) == 1:
            base_gates[(master, inputs)] = mapped[new_aliases.get(pins[outputs[0]], pins[outputs[0]])]
        return mapped[net]

    # each changed register's D pin takes its new cone
    reconnected = []
    for name in changed:
        master, pins = new_cells[name]
        base_name = base_registers[register_key(name)]
        base_pins = base_cells[base_name][1]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in ("CLK", "SE", "SI"):
                continue
            old = base_aliases.get(base_pins.get(pin), base_pins.get(pin))
            if old is not None and base_value(old) == new_value(net):
                continue
            target = map_net(net)
            if old != target:
                reconnected.append((base_name, pin, old, target))

    # gates that drive nothing once the registers take their new cones
    removed = set()
    lost = {}
    for base_name, pin, old, _ in reconnected:
        lost.setdefault(old, set()).add((base_name, pin))
    candidates = [old for _, _, old, _ in reconnected]
    new_loads = {net for _, _, net in connections}
    while candidates:
        net = candidates.pop()
        if net in new_loads or net not in base_drivers:
            continue
        remaining = [load for load in base_loads.get(net, []) if load not in lost.get(net, set()) and load[0] not in removed]
        if remaining:
            continue
        instance, _ = base_drivers[net]
        master, pins = base_cells[instance]
        if instance in removed or is_register(master) or master.startswith(TIE_CELLS):
            continue
        outputs = [pins[pin] for pin in pins if pin in OUTPUT_PINS]
        if any(base_loads.get(output) for output in outputs if output != net):
            continue
        removed.add(instance)
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                lost.setdefault(input_net, set()).add((instance, pin))
                candidates.append(input_net)

    with open(arguments.out, "w") as out:
        out.write(f"# from {arguments.new} into {arguments.base}\n")
        out.write("set eco_registers {\n" + "".join(f"  {{{name}}}\n" for name in changed) + "}\n")
        out.write("set eco_cells {\n" + "".join(f"  {{{{{cell}}} {master}}}\n" for cell, master in created) + "}\n")
        out.write("set eco_pins {\n" + "".join(f"  {{{{{cell}}} {pin} {{{net}}}}}\n" for cell, pin, net in connections) + "}\n")
        out.write("set eco_reconnect {\n" + "".join(f"  {{{{{name}}} {pin} {{{old}}} {{{new}}}}}\n"
                                                   for name, pin, old, new in reconnected) + "}\n")
        out.write("set eco_removed {\n" + "".join(f"  {{{name}}}\n" for name in sorted(removed)) + "}\n")
    for name, pin, old, new in reconnected:
        print(f"cone patch: {name}/{pin} takes a new cone, {old} to {new}")
    print(f"cone patch: {len(changed)} registers compared, {len(reconnected)} pins reconnected,"
          f" {len(created)} cells added ({inverted} inverters), {len(matched)} nets of the routed netlist matched by value,"
          f" {len(reused)} gates reused, {len(removed)} cells removed")


main()
