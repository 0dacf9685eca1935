#!/bin/bash
# four-state run of checks/fourstate_tb.sv with the simulator on the top's RTL; files given as
# arguments stand in for the RTL files of the same name
set -u
cd "$(dirname "$0")/.."
work=build/checks/fourstate
[ $# -gt 0 ] && work=build/checks/fourstate_case
mkdir -p "$work"

python3 - "$@" > "$work/files.f" <<'PYTHON' || exit 1
import json, os, sys
replacements = {os.path.basename(path): path for path in sys.argv[1:]}
files = json.load(open("designs/qpc_top.json"))["files"]
used = [replacements.pop(os.path.basename(path), path) for path in files]
if replacements:
    sys.exit("no RTL file to replace by " + " ".join(replacements.values()))
print("\n".join(used))
PYTHON
printf '%s\n' models/asap7_cells.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv checks/fourstate_tb.sv >> "$work/files.f"

poppy sim -f "$work/files.f" --top fourstate_tb --seed 1 --timescale 1ns/1ps --threads 4 > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/sim.log" || { echo "FAIL no verdict from the simulator, see $work/sim.log"; tail -5 "$work/sim.log"; }
if [ $status -eq 0 ] && ! grep -q '^PASS' "$work/sim.log"; then
  status=1
fi
exit $status
