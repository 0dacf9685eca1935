#!/bin/bash
set -u
cd "$(dirname "$0")/.."
depth=${1:-6}
case "$depth" in
  ''|*[!0-9]*) echo "FAIL window depth: '$depth' is not a depth"; exit 2 ;;
esac
work=build/checks/window_depth/depth_$depth
limit=900
mkdir -p "$work"
rm -rf "$work/obj" "$work/build.log" "$work/sim.log" "$work/files.f"

python3 - > "$work/files.f" <<'PYTHON' || { echo "FAIL window depth $depth: no file list from designs/qpc_slice.json"; exit 1; }
import json, os, sys
files = json.load(open("designs/qpc_slice.json"))["files"]
files += ["models/asap7_cells.sv", "models/fakeregfile_128x64.sv", "checks/window_depth_tb.sv"]
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
print("\n".join(files))
PYTHON

command -v poppy > /dev/null || { echo "FAIL window depth $depth: the simulator poppy is not installed"; exit 1; }

timeout $limit poppy verilate --binary --timing --timescale 1ns/1ps --threads 1 -j 4 \
  --top-module window_depth_tb -GDEPTH="$depth" --Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/Vwindow_depth_tb" ]; then
  [ $status -eq 124 ] && echo "FAIL window depth $depth: the build timed out after $limit s"
  echo "FAIL window depth $depth: the build failed (exit $status), see $work/build.log"
  grep -m 5 -E '%Error|error' "$work/build.log"
  exit 1
fi

start=$(date +%s)
timeout $limit "$work/obj/Vwindow_depth_tb" > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(PASS|FAIL|phase)' "$work/sim.log"
if [ $status -eq 124 ]; then
  echo "FAIL window depth $depth: the simulation timed out after $limit s, see $work/sim.log"
elif ! grep -q -E '^(PASS|FAIL)' "$work/sim.log"; then
  echo "FAIL window depth $depth: no verdict from the simulator (exit $status), see $work/sim.log"
  tail -5 "$work/sim.log"
fi
echo "simulation of depth $depth took $seconds s, exit $status"
if [ $status -eq 0 ] && { ! grep -q "^PASS window depth $depth equals depth 8 " "$work/sim.log" || grep -q '^FAIL' "$work/sim.log"; }; then
  status=1
fi
exit $status
