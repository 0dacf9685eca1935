#!/usr/bin/env python3
import hashlib
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typical", "fast")
COLUMNS = ("level", "file", "kind", "mode", "corner", "generator", "bytes", "sha256")


def generators(level):
    slice_level = level == "qpc_slice"
    return {
        "gds": "final layout, each shape once (flow/common/merge_gds.py in the flow), copied as sign-off judged it",
        "lef": "tools/abstract.tcl on the slice's final database" if slice_level
        else "tools/abstract.tcl on the top's final database, supply pins by flow/common/abstract_supply.py",
        "netlist": "final netlist of the layout, copied",
        "scan chains": "chain report of the layout beside the final netlist, copied",
        "sign-off record": "make handoff, from both sign-off runs' report.json",
        "checksums": "make handoff, digests of the level's files",
        "spef": "sign-off extraction, copied",
        "ir": "sign-off static IR analysis, copied",
        "liberty": "handoff/timing_view.tcl on the final database with the sign-off extraction of the corner, "
                   "scan_en arcs in test modes by handoff/merge_pin.py",
        "liberty, every mode": "handoff/timing_view.tcl on the final database with the extraction-only sign-off run "
                               "of the corner, test_mode and scan_en free, copied as the top's sign-off read it",
        "sdc": "handoff/resolve_sdc.tcl on the final layout with the sign-off extraction of the corner",
    }


def patterns(level):
    name = re.escape(level)
    mode = "(" + "|".join(MODES) + ")"
    corner = "(" + "|".join(CORNERS) + ")"
    free = [(rf"{name}_free_{corner}\.lib", "liberty, every mode", None, 1)] if level == "qpc_slice" else []
    return free + [
        (rf"{name}\.gds", "gds", None, None),
        (rf"{name}\.lef", "lef", None, None),
        (rf"{name}\.v", "netlist", None, None),
        (rf"{name}\.scan_chains\.txt", "scan chains", None, None),
        (r"signoff\.txt", "sign-off record", None, None),
        (r"SHA256SUMS", "checksums", None, None),
        (rf"{name}_{mode}_{corner}\.lib", "liberty", 1, 2),
        (rf"{name}\.{mode}\.{corner}\.sdc", "sdc", 1, 2),
        (rf"{name}_{corner}\.spef", "spef", None, 1),
        (rf"ir/(func|shift)/(VDD|VSS)\.(voltage\.csv|current\.csv|log)", "ir", 1, "typical"),
    ]


def classify(level, path):
    for pattern, kind, mode, corner in patterns(level):
        found = re.fullmatch(pattern, path)
        if found:
            pick = lambda part: "-" if part is None else found.group(part) if isinstance(part, int) else part
            return kind, pick(mode), pick(corner)
    return None


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# the files each level must hold
def required(level, rows):
    kinds = {(row["kind"], row["mode"], row["corner"]) for row in rows}
    wanted = [(kind, "-", "-") for kind in ("gds", "lef", "netlist", "scan chains", "sign-off record", "checksums")]
    wanted += [("spef", "-", corner) for corner in CORNERS]
    wanted += [("ir", workload, "typical") for workload in ("func", "shift")]
    wanted += [(kind, mode, corner) for kind in ("liberty", "sdc") for mode in MODES for corner in CORNERS]
    if level == "qpc_slice":
        wanted += [("liberty, every mode", "-", corner) for corner in CORNERS]
    missing = [f"{level}: no {kind} file" + (f" for {mode}" if mode != "-" else "") + (f" at {corner}" if corner != "-" else "")
               for kind, mode, corner in wanted if (kind, mode, corner) not in kinds]
    ir_files = {row["file"] for row in rows if row["kind"] == "ir"}
    missing += [f"{level}: no ir/{workload}/{net}.{part}" for workload in ("func", "shift") for net in ("VDD", "VSS")
                for part in ("voltage.csv", "current.csv", "log") if f"ir/{workload}/{net}.{part}" not in ir_files]
    return missing


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: manifest.py HANDOFF_DIR LEVEL...")
    folder, levels = sys.argv[1], sys.argv[2:]
    rows = []
    problems = []
    for level in levels:
        root = os.path.join(folder, level)
        if not os.path.isdir(root):
            problems.append(f"{level}: {root} is missing")
            continue
        level_rows = []
        for directory, _, names in sorted(os.walk(root)):
            for name in sorted(names):
                path = os.path.join(directory, name)
                relative = os.path.relpath(path, root)
                found = classify(level, relative)
                if found is None:
                    problems.append(f"{level}: {relative} is of no known kind")
                    continue
                kind, mode, corner = found
                level_rows.append({"level": level, "file": relative, "kind": kind, "mode": mode, "corner": corner,
                                   "generator": generators(level)[kind], "bytes": str(os.path.getsize(path)),
                                   "sha256": digest(path)})
        problems += required(level, level_rows)

        # every digest that make handoff listed, and no file beside them
        sums = os.path.join(root, "SHA256SUMS")
        listed = {}
        if os.path.exists(sums):
            for line in open(sums):
                fields = line.split()
                if len(fields) != 2:
                    problems.append(f"{level}: unparsed line in SHA256SUMS: {line.strip()}")
                    continue
                listed[fields[1]] = fields[0]
        held = {row["file"]: row["sha256"] for row in level_rows}
        problems += [f"{level}: {name} is listed in SHA256SUMS but missing" for name in sorted(set(listed) - set(held))]
        problems += [f"{level}: {name} differs from its digest in SHA256SUMS" for name in sorted(set(listed) & set(held))
                     if listed[name] != held[name]]
        problems += [f"{level}: {name} is not listed in SHA256SUMS" for name in sorted(set(held) - set(listed) - {"SHA256SUMS"})]
        rows += level_rows

    for problem in problems:
        print(f"FAIL manifest {problem}")
    if problems:
        sys.exit(1)
    out = os.path.join(folder, "MANIFEST.tsv")
    with open(out + ".new", "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row[column] for column in COLUMNS) + "\n")
    os.replace(out + ".new", out)
    total = sum(int(row["bytes"]) for row in rows)
    print(f"PASS manifest {out}: {len(rows)} files of {len(levels)} levels, {total / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
