#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

CORNERS = {
    "SS": {"supply": 0.63, "temperature": 100},
    "TT": {"supply": 0.70, "temperature": 25},
    "FF": {"supply": 0.77, "temperature": 0},
}
SCENARIOS = ("together", "timed", "worst", "bound")
STOP_PS = 900.0
STEP_PS = 0.5
INVERTER_EDGE_PS = 100.0
WIDEST_WINDOW_PS = 150.0
WORKERS = 2


class DeckError(Exception):
    pass


def read_rows(path):
    if not path.exists():
        raise DeckError(f"{path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise DeckError(f"{path}: no number in column {key} of {row}")


def cell_library(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        raise DeckError(f"{cell} is not an ASAP7 7.5-track cell")
    return f"asap7sc7p5t_28_{match.group(1)}.sp"


# ngspice takes the BSIM-CMG devices only as N instances, and the compiled model has no W parameter
# (the fin count sets the width), so the run-time copy renames M to N and drops W
def extract_cells(cells, pdk, work):
    lines = []
    found = {}
    for library in sorted({cell_library(cell) for cell in cells}):
        keep = False
        with open(pdk / "netlist" / library) as handle:
            for line in handle:
                if line.lower().startswith(".subckt"):
                    name = line.split()[1]
                    owner = name[3:].split("%")[0] if name.startswith("PM_") else name
                    keep = owner in cells
                    if keep and not name.startswith("PM_"):
                        found[name] = line.split()[2:]
                if keep:
                    if line[0] in "Mm":
                        line = "N" + re.sub(r" [wW]=\S+", "", line[1:])
                    lines.append(line)
                    if line.lower().startswith(".ends"):
                        keep = False
    missing = set(cells) - set(found)
    if missing:
        raise DeckError(f"cells not in the kit's netlists: {' '.join(sorted(missing))}")
    (work / "cells.sp").write_text("".join(lines))
    return found


def ramp(name, node, edge_ps, slew_ps, start, end):
    length = slew_ps / 0.8
    begin = edge_ps - length / 2
    return f"v{name} {node} 0 pwl(0 {start} {begin:.2f}p {start} {begin + length:.2f}p {end})\n"


def instance(index, cell, wiring, ports):
    if set(ports[cell]) != set(wiring):
        raise DeckError(f"{cell} has pins {ports[cell]}, the deck wires {sorted(wiring)}")
    return f"x{index} {' '.join(wiring[pin] for pin in ports[cell])} {cell}\n"


def deck(title, setup, inverter_edge, inverter_slew, select_edge, select_slew):
    corner = setup["corner"]
    chain = setup["chain"]
    ports = setup["ports"]
    supply = CORNERS[corner]["supply"]
    text = f"{title}\n"
    text += f".include {setup['pdk']}/models/ngspice/7nm_{corner}.pm\n"
    text += ".include cells.sp\n"
    text += f".temp {CORNERS[corner]['temperature']}\n"
    text += f"vdd vdd 0 {supply}\n"
    text += "vclock clock 0 0\n"
    text += ramp("inverter", "select_n_in", inverter_edge, inverter_slew, 0, supply)
    text += ramp("select", "select", select_edge, select_slew, 0, supply)

    nodes = []
    for index, stage in enumerate(chain):
        output = "select_n" if index == 0 else f"stage{index}"
        wiring = {"VSS": "0", "VDD": "vdd", "Y": output}
        if index == 1:
            wiring.update({"A1": "select_n", "A2": "clock", "B2": "clock", "B1": "select"})
        else:
            wiring["A"] = "select_n_in" if index == 0 else nodes[-1]
        text += instance(index, stage["cell"], wiring, ports)

        # the next cell of the chain is simulated, every other load on the net is a lumped capacitor
        load = float(stage["wire_ff"]) + float(stage["pins_ff"])
        if index < len(chain) - 1:
            load -= float(stage["next_pin_ff"])
        text += f"cload{index} {output} 0 {max(load, 0.0):.3f}f\n"
        nodes.append(output)

    probes = ["select_n_in", "select"] + nodes
    text += ".control\n"
    text += f"tran {STEP_PS}p {STOP_PS}p\n"
    text += f"wrdata waves.txt {' '.join(f'v({node})' for node in probes)}\n"
    text += ".endc\n.end\n"
    return text


def run(work, name, text):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "deck.sp").write_text(text)
    (folder / ".spiceinit").write_text(f"set num_threads=1\nosdi {work / 'bsimcmg.osdi'}\n")
    if not (folder / "cells.sp").exists():
        (folder / "cells.sp").symlink_to(work / "cells.sp")
    waves = folder / "waves.txt"
    if waves.exists():
        waves.unlink()
    result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True, timeout=600)
    (folder / "ngspice.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not waves.exists():
        raise DeckError(f"ngspice on {folder / 'deck.sp'} ended with {result.returncode}, see ngspice.log")
    columns = None
    times = []
    values = []
    for line in waves.read_text().split("\n"):
        if not line.strip():
            continue
        numbers = [float(field) for field in line.split()]
        if columns is None:
            columns = len(numbers)
        if len(numbers) != columns:
            raise DeckError(f"{waves}: a line with {len(numbers)} columns, {columns} expected")
        times.append(numbers[0] * 1e12)
        values.append(numbers[1::2])
    if len(times) < 100:
        raise DeckError(f"{waves}: only {len(times)} time points")
    return times, list(zip(*values))


def crossing(times, wave, level, rising):
    for index in range(1, len(wave)):
        if (wave[index - 1] < level <= wave[index]) if rising else (wave[index - 1] > level >= wave[index]):
            share = (level - wave[index - 1]) / (wave[index] - wave[index - 1])
            return times[index - 1] + share * (times[index] - times[index - 1])
    return None


# peak excursion from the starting level, and the time spent beyond half the supply
def pulse(times, wave, supply):
    excursion = [abs(value - wave[0]) for value in wave]
    width = 0.0
    for index in range(1, len(wave)):
        if excursion[index] > supply / 2 and excursion[index - 1] > supply / 2:
            width += times[index] - times[index - 1]
    return max(excursion), width, excursion[-1] < 0.05 * supply


def simulate(setup, name, offset, select_slew):
    supply = CORNERS[setup["corner"]]["supply"]
    title = f"* {name}: select at B1 {offset:+.1f} ps from the inverter input"
    text = deck(title, setup, INVERTER_EDGE_PS, setup["inverter"]["slew_late"], INVERTER_EDGE_PS + offset, select_slew)
    times, waves = run(setup["work"], name, text)
    a1_fall = crossing(times, waves[2], supply / 2, rising=False)
    b1_rise = crossing(times, waves[1], supply / 2, rising=True)
    if a1_fall is None or b1_rise is None:
        raise DeckError(f"{name}: the select edges do not cross half the supply")
    pulses = []
    for index in range(1, len(setup["chain"])):
        peak, width, settled = pulse(times, waves[index + 2], supply)
        if not settled:
            raise DeckError(f"{name}: {setup['chain'][index]['output_net']} does not settle to its starting level")
        pulses.append((peak, width))
    return a1_fall, b1_rise, pulses


# the top's chain, carried on through the slice's own tree where it ends at a slice pin
def build_chain(corner, case, group, stages, slice_stages, stages_path):
    chain = sorted([dict(row) for row in stages if (row["corner"], row["case"], row["group"]) == (corner, case, str(group))],
                   key=lambda row: int(row["stage"]))
    if len(chain) < 2 or not chain[0]["cell"].startswith("INV") or not chain[1]["cell"].startswith("OA22"):
        raise DeckError(f"{stages_path}: {corner} {case} {group} lacks the inverter or the OA22")
    if chain[-1]["next_cell"] != "qpc_slice":
        return chain
    slice_name = chain[-1]["next_pin"].split("/")[0]
    inside = sorted([dict(row) for row in slice_stages if (row["corner"], row["case"]) == (corner, case)],
                    key=lambda row: int(row["stage"]))
    if not inside or inside[0]["cell"] != "port":
        raise DeckError(f"no {corner} {case} clock tree inside the slice")
    port = inside[0]
    last = chain[-1]
    last["wire_ff"] = f"{float(last['wire_ff']) + float(port['wire_ff']):.2f}"
    last["pins_ff"] = f"{float(last['pins_ff']) - float(last['next_pin_ff']) + float(port['pins_ff']):.2f}"
    last["next_pin"] = f"{slice_name}/{port['next_pin']}"
    last["next_pin_ff"] = port["next_pin_ff"]
    last["next_cell"] = port["next_cell"]
    for row in inside[1:]:
        row["instance"] = f"{slice_name}/{row['instance']}"
        row["output_net"] = f"{slice_name}/{row['output_net']}"
        row["next_pin"] = f"{slice_name}/{row['next_pin']}"
        chain.append(row)
    return chain


def simulate_mux(corner, case, group, inputs):
    chain = build_chain(corner, case, group, inputs["stages"], inputs["slice_stages"], inputs["stages_path"])
    edges = {}
    for row in inputs["pins"]:
        if (row["corner"], row["case"], row["group"]) == (corner, case, str(group)):
            edges[row["role"]] = {key: number(row, key, inputs["pins_path"])
                                  for key in ("arrival_early", "arrival_late", "slew_early", "slew_late")}
    if set(edges) != {"inverter_input", "a1", "b1", "divergence"}:
        raise DeckError(f"{inputs['pins_path']}: {corner} {case} {group} has {sorted(edges)}, "
                        "inverter_input, a1, b1 and divergence expected")
    inverter = edges["inverter_input"]
    select = edges["b1"]
    divergence = edges["divergence"]
    setup = {"corner": corner, "case": case, "chain": chain, "inverter": inverter,
             "pdk": inputs["pdk"], "work": inputs["work"], "ports": inputs["ports"]}
    supply = CORNERS[corner]["supply"]

    # B1's edge against the inverter input's, which is placed at INVERTER_EDGE_PS
    timed = select["arrival_late"] - inverter["arrival_late"]
    offsets = {
        "timed": (timed, select["slew_late"]),
        "worst": (select["arrival_early"] - divergence["arrival_early"] + divergence["arrival_late"] - inverter["arrival_late"],
                  select["slew_early"]),
        "bound": (select["arrival_early"] - inverter["arrival_late"], select["slew_early"]),
    }
    rows = []
    windows = {}
    inverter_delay = None
    for scenario in ("timed", "together", "worst", "bound"):
        if scenario == "together":
            offset, select_slew = inverter_delay, select["slew_late"]
        else:
            offset, select_slew = offsets[scenario]
        name = f"{corner}_{case}{group}_{scenario}"
        a1_fall, b1_rise, pulses = simulate(setup, name, offset, select_slew)
        if scenario == "timed":
            inverter_delay = a1_fall - INVERTER_EDGE_PS
        windows[scenario] = a1_fall - b1_rise
        for index, (peak, width) in enumerate(pulses, start=1):
            last = index == len(pulses)
            rows.append({
                "corner": corner, "case": case, "group": group, "scenario": scenario,
                "window_ps": f"{a1_fall - b1_rise:.1f}", "stage": index,
                "instance": chain[index]["instance"], "cell": chain[index]["cell"],
                "peak_mv": f"{peak * 1e3:.0f}", "peak_share": f"{peak / supply:.2f}",
                "above_half_ps": f"{width:.1f}",
                "sink": chain[index]["next_pin"] if last else "",
            })

    # smallest window between the B1 rise and the A1 fall that carries the pulse above half the supply to
    # the last pin of the chain, found by halving the span between no window and the widest one
    closed = inverter_delay
    opened = inverter_delay - WIDEST_WINDOW_PS
    a1_fall, b1_rise, pulses = simulate(setup, f"{corner}_{case}{group}_widest", opened, select["slew_late"])
    if pulses[-1][0] <= supply / 2:
        raise DeckError(f"{corner} {case} {group}: a {WIDEST_WINDOW_PS:.0f} ps window leaves the last pin below half the supply")
    passing = a1_fall - b1_rise
    while closed - opened > 2.0:
        middle = (closed + opened) / 2
        a1_fall, b1_rise, pulses = simulate(setup, f"{corner}_{case}{group}_search", middle, select["slew_late"])
        if pulses[-1][0] > supply / 2:
            opened = middle
            passing = a1_fall - b1_rise
        else:
            closed = middle
    threshold = {"corner": corner, "case": case, "group": group,
                 "timer_inverter_ps": f"{edges['a1']['arrival_late'] - inverter['arrival_late']:.1f}",
                 "spice_inverter_ps": f"{inverter_delay:.1f}",
                 **{f"{scenario}_window_ps": f"{windows[scenario]:.1f}" for scenario in ("timed", "worst", "bound")},
                 "window_to_pass_ps": f"{passing:.1f}", "stages": len(chain) - 1, "sink": chain[-1]["next_pin"]}
    return rows, threshold


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measured", type=Path, default=Path(__file__).resolve().parent)
    parser.add_argument("--pins", default="pins.tsv")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--pdk", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7")
    parser.add_argument("--only", default="", help="case and group, such as core0")
    arguments = parser.parse_args()

    pins_path = arguments.measured / arguments.pins
    stages_path = arguments.measured / "stages.tsv"
    inputs = {"pins": read_rows(pins_path), "stages": read_rows(stages_path),
              "slice_stages": read_rows(arguments.measured / "slice_stages.tsv"),
              "pins_path": pins_path, "stages_path": stages_path, "pdk": arguments.pdk}
    osdi = arguments.pdk / "models" / "osdi" / "bsimcmg.osdi"
    if not osdi.exists():
        raise DeckError(f"{osdi} is missing")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not (work / "bsimcmg.osdi").exists():
        (work / "bsimcmg.osdi").symlink_to(osdi)
    inputs["work"] = work
    cells = {row["cell"] for row in inputs["stages"] + inputs["slice_stages"] if row["cell"] != "port"}
    inputs["ports"] = extract_cells(cells, arguments.pdk, work)

    muxes = sorted({(row["corner"], row["case"], int(row["group"])) for row in inputs["stages"]},
                   key=lambda key: (list(CORNERS).index(key[0]), key[1], key[2]))
    if len(muxes) != 30:
        raise DeckError(f"{stages_path}: {len(muxes)} muxes, 10 at each of SS, TT and FF expected")
    jobs = [key for key in muxes if not arguments.only or arguments.only == f"{key[1]}{key[2]}"]
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        outcomes = list(pool.map(simulate_mux, *zip(*jobs), [inputs] * len(jobs)))
    results = [row for rows, _ in outcomes for row in rows]
    thresholds = [threshold for _, threshold in outcomes]
    write_table(work / "results.tsv", results)
    write_table(work / "thresholds.tsv", thresholds)

    for row in thresholds:
        print("\t".join(str(value) for value in row.values()))
    last = [row for row in results if row["sink"]]
    for scenario in SCENARIOS:
        reaching = [row for row in last if row["scenario"] == scenario and float(row["peak_share"]) > 0.5]
        print(f"{scenario}: {len(reaching)} of {len(jobs)} chains carry the pulse above half the supply to a flop's clock pin")


if __name__ == "__main__":
    try:
        main()
    except DeckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
