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
LIMIT_SHARE = 0.10
STOP_PS = 900.0
STEP_PS = 0.5
INVERTER_EDGE_PS = 100.0
WORKERS = 2

# pin roles of both forms of qpc_clock_mux
MUX_FORMS = {
    "AO22": {"A1": "select", "A2": "test_clock", "B1": "select_n", "B2": "functional_clock"},
    "OA22": {"A1": "select_n", "A2": "test_clock", "B1": "select", "B2": "functional_clock"},
}


class CheckError(Exception):
    pass


def read_rows(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path}: no number in column {key} of {row}")


def mux_form(cell):
    match = re.match(r"(AO22|OA22)x", cell)
    if not match:
        raise CheckError(f"{cell} is neither an AO22 nor an OA22")
    return match.group(1)


def cell_library(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        raise CheckError(f"{cell} is not an ASAP7 7.5-track cell")
    return f"asap7sc7p5t_28_{match.group(1)}.sp"


# ngspice takes the BSIM-CMG devices only as N instances, and the compiled model has no W parameter
# (the fin count sets the width), so the run-time copy renames M to N and drops W
def extract_cells(cells, pdk, work):
    lines = []
    found = {}
    for library in sorted({cell_library(cell) for cell in cells}):
        path = pdk / "netlist" / library
        if not path.exists():
            raise CheckError(f"{path} is missing")
        keep = False
        with open(path) as handle:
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
        raise CheckError(f"cells not in the kit's netlists: {' '.join(sorted(missing))}")
    (work / "cells.sp").write_text("".join(lines))
    return found


def ramp(name, node, edge_ps, slew_ps, start, end):
    length = slew_ps / 0.8
    begin = edge_ps - length / 2
    return f"v{name} {node} 0 pwl(0 {start} {begin:.2f}p {start} {begin + length:.2f}p {end})\n"


def instance(index, cell, wiring, ports):
    if set(ports[cell]) != set(wiring):
        raise CheckError(f"{cell} has pins {ports[cell]}, the deck wires {sorted(wiring)}")
    return f"x{index} {' '.join(wiring[pin] for pin in ports[cell])} {cell}\n"


def deck(title, setup, inverter_edge, inverter_slew, select_edge, select_slew):
    corner = setup["corner"]
    chain = setup["chain"]
    supply = CORNERS[corner]["supply"]
    text = f"{title}\n"
    text += f".include {setup['pdk']}/models/ngspice/7nm_{corner}.pm\n"
    text += ".include cells.sp\n"
    text += f".temp {CORNERS[corner]['temperature']}\n"
    text += f"vdd vdd 0 {supply}\n"
    text += "vtest test_clock 0 0\n"
    text += "vfunctional functional_clock 0 0\n"
    text += ramp("inverter", "select_in", inverter_edge, inverter_slew, 0, supply)
    text += ramp("select", "select", select_edge, select_slew, 0, supply)

    nodes = []
    for index, stage in enumerate(chain):
        output = "select_n" if index == 0 else f"stage{index}"
        wiring = {"VSS": "0", "VDD": "vdd", "Y": output}
        if index == 1:
            wiring.update(MUX_FORMS[mux_form(setup["mux_cell"])])
            cell = setup["mux_cell"]
        else:
            wiring["A"] = "select_in" if index == 0 else nodes[-1]
            cell = stage["cell"]
        text += instance(index, cell, wiring, setup["ports"])

        # the next cell of the chain is simulated, every other load on the net is a lumped capacitor
        load = float(stage["wire_ff"]) + float(stage["pins_ff"])
        if index < len(chain) - 1:
            load -= float(stage["next_pin_ff"])
        text += f"cload{index} {output} 0 {max(load, 0.0):.3f}f\n"
        nodes.append(output)

    probes = ["select_in", "select"] + nodes
    text += ".control\n"
    text += f"tran {STEP_PS}p {STOP_PS}p\n"
    text += f"wrdata waves.txt {' '.join(f'v({node})' for node in probes)}\n"
    text += ".endc\n.end\n"
    return text, len(probes)


def run(work, name, text, probes):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "deck.sp").write_text(text)
    (folder / ".spiceinit").write_text(f"set num_threads=1\nosdi {work / 'bsimcmg.osdi'}\n")
    if not (folder / "cells.sp").exists():
        (folder / "cells.sp").symlink_to(work / "cells.sp")
    waves = folder / "waves.txt"
    if waves.exists():
        waves.unlink()
    try:
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"ngspice on {folder / 'deck.sp'}: {error}")
    log = result.stdout + result.stderr
    (folder / "ngspice.log").write_text(log)
    if result.returncode != 0 or not waves.exists():
        raise CheckError(f"ngspice on {folder / 'deck.sp'} ended with {result.returncode}, see ngspice.log")
    trouble = [line.strip() for line in log.split("\n") if re.match(r"\s*(error|fatal)", line, re.IGNORECASE)
               or "aborted" in line or "Timestep too small" in line]
    if trouble:
        raise CheckError(f"ngspice on {folder / 'deck.sp'}: {trouble[0]}")

    times = []
    values = []
    for line in waves.read_text().split("\n"):
        if not line.strip():
            continue
        try:
            numbers = [float(field) for field in line.split()]
        except ValueError:
            raise CheckError(f"{waves}: a line that is not numbers: {line[:80]}")
        if len(numbers) != 2 * probes:
            raise CheckError(f"{waves}: a line with {len(numbers)} columns, {2 * probes} expected")
        times.append(numbers[0] * 1e12)
        values.append(numbers[1::2])
    if len(times) < 100 or times[-1] < STOP_PS - STEP_PS:
        raise CheckError(f"{waves}: {len(times)} time points, ending at {times[-1] if times else 0:.1f} ps")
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
    title = f"* {name}: select at the mux {offset:+.1f} ps from the inverter input"
    text, probes = deck(title, setup, INVERTER_EDGE_PS, setup["inverter"]["slew_late"], INVERTER_EDGE_PS + offset,
                        select_slew)
    times, waves = run(setup["work"], name, text, probes)
    select_n_fall = crossing(times, waves[2], supply / 2, rising=False)
    select_rise = crossing(times, waves[1], supply / 2, rising=True)
    if select_n_fall is None or select_rise is None:
        raise CheckError(f"{name}: the select edges do not cross half the supply")
    pulses = []
    for index in range(1, len(setup["chain"])):
        peak, width, settled = pulse(times, waves[index + 2], supply)
        if not settled:
            raise CheckError(f"{name}: {setup['chain'][index]['output_net']} does not settle to its starting level")
        pulses.append((peak, width))
    return select_n_fall, select_rise, pulses


# the top's chain, carried on through the slice's own tree where it ends at a slice pin
def build_chain(corner, case, group, stages, slice_stages, stages_path):
    chain = sorted([dict(row) for row in stages if (row["corner"], row["case"], row["group"]) == (corner, case, str(group))],
                   key=lambda row: int(row["stage"]))
    if len(chain) < 2 or not chain[0]["cell"].startswith("INV"):
        raise CheckError(f"{stages_path}: {corner} {case} {group} lacks the select inverter or the mux")
    mux_form(chain[1]["cell"])
    if chain[-1]["next_cell"] != "qpc_slice":
        return chain
    slice_name = chain[-1]["next_pin"].split("/")[0]
    inside = sorted([dict(row) for row in slice_stages if (row["corner"], row["case"]) == (corner, case)],
                    key=lambda row: int(row["stage"]))
    if not inside or inside[0]["cell"] != "port":
        raise CheckError(f"no {corner} {case} clock tree inside the slice")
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
    layout_cell = chain[1]["cell"]
    form = inputs["form"] or mux_form(layout_cell)
    mux_cell = form + layout_cell[4:]

    edges = {}
    for row in inputs["pins"]:
        if (row["corner"], row["case"], row["group"]) == (corner, case, str(group)):
            edges[row["role"]] = {key: number(row, key, inputs["pins_path"])
                                  for key in ("arrival_early", "arrival_late", "slew_early", "slew_late")}
            edges[row["role"]]["pin"] = row["pin"].rsplit("/", 1)[-1]
    if set(edges) != {"inverter_input", "select_n", "select", "divergence"}:
        raise CheckError(f"{inputs['pins_path']}: {corner} {case} {group} has {sorted(edges)}, "
                         "inverter_input, select_n, select and divergence expected")
    roles = MUX_FORMS[mux_form(layout_cell)]
    for role in ("select", "select_n"):
        if roles.get(edges[role]["pin"]) != role:
            raise CheckError(f"{inputs['pins_path']}: {corner} {case} {group} times {role} at {edges[role]['pin']} "
                             f"of {layout_cell}")
    inverter = edges["inverter_input"]
    select = edges["select"]
    divergence = edges["divergence"]
    setup = {"corner": corner, "case": case, "chain": chain, "inverter": inverter, "mux_cell": mux_cell,
             "pdk": inputs["pdk"], "work": inputs["work"], "ports": inputs["ports"]}
    supply = CORNERS[corner]["supply"]

    # the select's edge at the mux against the inverter input's, which is placed at INVERTER_EDGE_PS
    offsets = {
        "timed": (select["arrival_late"] - inverter["arrival_late"], select["slew_late"]),
        "worst": (select["arrival_early"] - divergence["arrival_early"] + divergence["arrival_late"] - inverter["arrival_late"],
                  select["slew_early"]),
        "bound": (select["arrival_early"] - inverter["arrival_late"], select["slew_early"]),
    }
    rows = []
    summary = {"corner": corner, "case": case, "group": group, "mux_cell": mux_cell, "stages": len(chain) - 1,
               "timer_inverter_ps": f"{edges['select_n']['arrival_late'] - inverter['arrival_late']:.1f}"}
    inverter_delay = None
    misses = []
    largest = (0.0, "", "")
    for scenario in ("timed", "together", "worst", "bound"):
        if scenario == "together":
            offset, select_slew = inverter_delay, select["slew_late"]
        else:
            offset, select_slew = offsets[scenario]
        name = f"{corner}_{case}{group}_{scenario}"
        select_n_fall, select_rise, pulses = simulate(setup, name, offset, select_slew)
        if scenario == "timed":
            inverter_delay = select_n_fall - INVERTER_EDGE_PS
            summary["spice_inverter_ps"] = f"{inverter_delay:.1f}"
        window = select_n_fall - select_rise
        above = []
        for index, (peak, width) in enumerate(pulses, start=1):
            stage = chain[index]
            rows.append({
                "corner": corner, "case": case, "group": group, "scenario": scenario,
                "window_ps": f"{window:.1f}", "stage": index, "instance": stage["instance"],
                "cell": mux_cell if index == 1 else stage["cell"], "output_net": stage["output_net"],
                "peak_mv": f"{peak * 1e3:.0f}", "peak_share": f"{peak / supply:.3f}",
                "above_half_ps": f"{width:.1f}", "sink": stage["next_pin"] if index == len(pulses) else "",
            })
            if peak > LIMIT_SHARE * supply:
                above.append((index, peak, stage["output_net"]))
            if peak > largest[0]:
                largest = (peak, stage["output_net"], scenario)
        summary[f"{scenario}_window_ps"] = f"{window:.1f}"
        summary[f"{scenario}_mux_mv"] = f"{pulses[0][0] * 1e3:.0f}"
        summary[f"{scenario}_last_mv"] = f"{pulses[-1][0] * 1e3:.0f}"
        if above:
            index, peak, net = max(above, key=lambda entry: entry[1])
            misses.append(f"FAIL {corner} {case} {group} {scenario}: {len(above)} of {len(pulses)} nodes above "
                          f"{LIMIT_SHARE * supply * 1e3:.0f} mV, {peak * 1e3:.0f} mV ({peak / supply:.2f} of the supply) "
                          f"at stage {index} ({net}), window {window:.1f} ps, {mux_cell}")
    summary["sink"] = chain[-1]["next_pin"]
    if not misses:
        peak, net, scenario = largest
        misses.append(f"PASS {corner} {case} {group}: largest excursion {peak * 1e3:.0f} mV "
                      f"({peak / supply:.3f} of the supply) at {net or 'no node'} ({scenario or 'every case'}), "
                      f"{len(chain) - 1} nodes to {chain[-1]['next_pin']}, {mux_cell}")
    return rows, summary, misses


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", type=Path, required=True,
                        help="folder of the timer's pins_CORNER.tsv, stages_CORNER.tsv and slice_stages_CORNER.tsv")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--pdk", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7")
    parser.add_argument("--mux-form", choices=["layout", "AO22", "OA22"], default="layout",
                        help="simulate the layout's mux cell, or draw each mux in the other form on the same chain")
    parser.add_argument("--only", default="", help="case and group, such as core0")
    arguments = parser.parse_args()

    inputs = {"pins": [], "stages": [], "slice_stages": [], "pdk": arguments.pdk,
              "pins_path": arguments.timing / "pins_CORNER.tsv", "stages_path": arguments.timing / "stages_CORNER.tsv",
              "form": "" if arguments.mux_form == "layout" else arguments.mux_form}
    for corner in CORNERS:
        for table in ("pins", "stages", "slice_stages"):
            rows = read_rows(arguments.timing / f"{table}_{corner}.tsv")
            if {row.get("corner") for row in rows} != {corner}:
                raise CheckError(f"{arguments.timing / f'{table}_{corner}.tsv'} holds rows of another corner")
            inputs[table] += rows
    osdi = arguments.pdk / "models" / "osdi" / "bsimcmg.osdi"
    if not osdi.exists():
        raise CheckError(f"{osdi} is missing")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not (work / "bsimcmg.osdi").exists():
        (work / "bsimcmg.osdi").symlink_to(osdi)
    inputs["work"] = work

    cells = {row["cell"] for row in inputs["stages"] + inputs["slice_stages"] if row["cell"] != "port"}
    cells |= {form + cell[4:] for cell in cells if re.match(r"(AO22|OA22)x", cell) for form in MUX_FORMS}
    inputs["ports"] = extract_cells(cells, arguments.pdk, work)

    muxes = sorted({(row["corner"], row["case"], int(row["group"])) for row in inputs["stages"]},
                   key=lambda key: (list(CORNERS).index(key[0]), key[1], key[2]))
    if len(muxes) != 30:
        raise CheckError(f"{len(muxes)} muxes in the stage tables, 10 at each of SS, TT and FF expected")
    jobs = [key for key in muxes if not arguments.only or arguments.only == f"{key[1]}{key[2]}"]
    if not jobs:
        raise CheckError(f"no mux matches {arguments.only}")
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
        outcomes = list(pool.map(simulate_mux, *zip(*jobs), [inputs] * len(jobs)))
    write_table(work / "results.tsv", [row for rows, _, _ in outcomes for row in rows])
    summaries = [summary for _, summary, _ in outcomes]
    write_table(work / "summary.tsv", summaries)

    print("\t".join(summaries[0]))
    for summary in summaries:
        print("\t".join(str(value) for value in summary.values()))
    verdicts = [line for _, _, lines in outcomes for line in lines]
    for line in verdicts:
        print(line)
    failed = sum(line.startswith("FAIL") for line in verdicts)
    if failed:
        print(f"FAIL clock mux pulse: {failed} of {len(jobs) * len(SCENARIOS)} mux cases put a node above "
              f"{LIMIT_SHARE:.0%} of the supply")
        return 1
    print(f"PASS clock mux pulse: {len(jobs)} muxes in {len(SCENARIOS)} cases, every node within "
          f"{LIMIT_SHARE:.0%} of the supply")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL clock mux pulse: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL clock mux pulse: the check ended early, {type(error).__name__}: {error}")
        sys.exit(1)
