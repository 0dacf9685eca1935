#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = {"qpc_slice": 8, "qpc_top": 40}


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


def read_chains(path, count):
    """Flops and inversions of each chain, from the chain report of the stitching step."""
    if not os.path.exists(path):
        fail(f"chain list {path} is missing")
    chains = {}
    columns = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["chain"]:
                columns = words
                continue
            match = re.fullmatch(r"scan_in\[(\d+)\]", words[0]) if words else None
            if not match:
                continue
            if columns is None or not {"scan_out", "flops", "inversions"} <= set(columns):
                fail(f"chain list {path}: no header with scan_out, flops and inversions")
            fields = dict(zip(columns, words))
            if not fields.get("flops", "").isdigit() or not fields.get("inversions", "").isdigit():
                fail(f"chain list {path}: line not understood: {line.strip()}")
            chain = int(match.group(1))
            if fields["scan_out"] != f"scan_out[{chain}]":
                fail(f"chain list {path}: scan_in[{chain}] reaches {fields['scan_out']}")
            chains[chain] = (int(fields["flops"]), int(fields["inversions"]))
    if sorted(chains) != list(range(count)):
        fail(f"chain list {path} holds {len(chains)} chains, {count} expected")
    return [chains[chain] for chain in range(count)]


def write_cells(path):
    """The platform's cell models for every threshold voltage, with a small clock-to-output delay on
    flops and latches, so that a clock tree of zero-delay buffers can't race the data it clocks."""
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    if not sources:
        fail(f"no cell models in {model_dir}")
    primitives, modules = {}, []
    for source in sources:
        with open(source) as models:
            text = models.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+).*?^endmodule", text, re.M | re.S):
            module = match.group(0)
            if "altos_dff" in module or "altos_latch" in module:
                module = re.sub(r"^\tbuf \((QN?), ", r"\tbuf #0.02 (\1, ", module, flags=re.M)
            modules.append(module)
    with open(path, "w") as cells:
        cells.write("`timescale 1ns/10ps\n")
        cells.write("\n".join(primitives.values()) + "\n")
        for threshold in ("R", "L", "SL"):
            for module in modules:
                cells.write(module.replace("_ASAP7_75t_R", "_ASAP7_75t_" + threshold) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for path in args.netlist + args.models:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    chains = read_chains(args.chains, CHAINS[args.level])
    chain_file = os.path.join(args.work, "chains.txt")
    with open(chain_file, "w") as listing:
        for flops, inversions in chains:
            listing.write(f"{flops} {inversions}\n")

    cells = os.path.join(args.work, "cells.v")
    write_cells(cells)
    image = os.path.join(args.work, "scan_shift.vvp")
    defines = [f"-DCHAINS={CHAINS[args.level]}"] + (["-DTOP_LEVEL"] if args.level == "qpc_top" else [])
    tb = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", *defines, tb, cells,
                            *args.models, *args.netlist], capture_output=True, text=True)
    with open(os.path.join(args.work, "build.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [line for line in build.stderr.splitlines() if "sorry" not in line]
        fail(f"netlist simulation did not build: {errors[:3]}")

    run = subprocess.run(["vvp", "-n", image, f"+chains={chain_file}", f"+seed={args.seed}"],
                         capture_output=True, text=True)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    print("\n".join(verdicts))
    if run.returncode != 0 or "SHIFT PASS" not in run.stdout or any(line.startswith("FAIL") for line in verdicts):
        print(f"FAIL scan shift of {args.level}, see {args.work}/run.log")
        return 1
    lengths = [flops for flops, _ in chains]
    print(f"PASS scan shift of {args.level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
