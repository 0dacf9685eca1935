#!/bin/bash
set -u
cd "$(dirname "$0")/.."
release=${1:-.}
work=build/eco1/compare
limit=900

command -v poppy > /dev/null || { echo "FAIL eco compare: the simulator poppy is not installed"; exit 1; }
if ! grep -q qpc_slice_release build/eco1/src/checks/window_depth_tb.sv 2> /dev/null; then
  echo "FAIL eco compare: build/eco1/src/checks/window_depth_tb.sv has no release 1.1 reference, run make eco-sources"
  exit 1
fi
rm -rf "$work/reference" "$work/compare" "$work/depth" "$work/figures.diff"
mkdir -p "$work/reference" "$work/compare" "$work/depth"

# file lists: the patched slice beside release 1.1's slice with its modules renamed, and release 1.1's depth check
python3 - "$release" "$work" <<'PYTHON' || { echo "FAIL eco compare: no file lists from designs/qpc_slice.json"; exit 1; }
import json, os, re, sys
release, work = sys.argv[1], sys.argv[2]
files = json.load(open("designs/qpc_slice.json"))["files"]
models = ["models/asap7_cells.sv", "models/fakeregfile_128x64.sv"]
shared = [path for path in files if not path.startswith("rtl/slice/")]
slice_files = [path for path in files if path.startswith("rtl/slice/")]
missing = [os.path.join(root, path) for root in (release, "build/eco1/src") for path in files
           if not os.path.isfile(os.path.join(root, path))]
missing += [path for path in models + ["checks/window_depth_tb.sv"] if not os.path.isfile(path)]
if missing:
    sys.exit("missing " + " ".join(missing))

# both slices use one copy of the package and the common modules
for path in shared:
    if open(os.path.join(release, path)).read() != open(os.path.join("build/eco1/src", path)).read():
        sys.exit(f"{path} differs between {release} and build/eco1/src, and the two slices share it")

renamed = []
for path in slice_files:
    text = re.sub(r"\b(qpc_slice\w*)\b", r"\1_release", open(os.path.join(release, path)).read())
    renamed.append(os.path.join(work, "reference", os.path.basename(path)))
    open(renamed[-1], "w").write(text)
patched = [os.path.join("build/eco1/src", path) for path in files]
lists = {
    "compare": patched + renamed + models + ["build/eco1/src/checks/window_depth_tb.sv"],
    "depth": files + models + ["checks/window_depth_tb.sv"],
}
for side, paths in lists.items():
    open(os.path.join(work, side, "files.f"), "w").write("\n".join(paths) + "\n")
PYTHON

for side in compare depth; do
  timeout $limit poppy verilate --binary --timing --timescale 1ns/1ps --threads 1 -j 4 \
    --top-module window_depth_tb -GDEPTH=6 --Mdir "$work/$side/obj" -f "$work/$side/files.f" > "$work/$side/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$work/$side/obj/Vwindow_depth_tb" ]; then
    [ $status -eq 124 ] && echo "FAIL eco compare: the $side build timed out after $limit s"
    echo "FAIL eco compare: the $side build failed (exit $status), see $work/$side/build.log"
    grep -m 5 -E '%Error|error' "$work/$side/build.log"
    exit 1
  fi
done

# both simulations at once, one thread each
start=$(date +%s)
timeout $limit "$work/compare/obj/Vwindow_depth_tb" > "$work/compare/sim.log" 2>&1 &
compare_pid=$!
timeout $limit "$work/depth/obj/Vwindow_depth_tb" > "$work/depth/sim.log" 2>&1 &
depth_pid=$!
wait $compare_pid
compare_status=$?
wait $depth_pid
depth_status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(PASS|FAIL|phase)' "$work/compare/sim.log"
grep -E '^(PASS|FAIL)' "$work/depth/sim.log" | sed 's/^/release 1.1 depth check: /'
echo "simulations took $seconds s, exit $compare_status and $depth_status"
status=0
for side in compare depth; do
  log=$work/$side/sim.log
  side_status=$compare_status
  [ $side = depth ] && side_status=$depth_status
  if [ $side_status -eq 124 ]; then
    echo "FAIL eco compare: the $side simulation timed out after $limit s, see $log"
    status=1
  elif ! grep -q -E '^(PASS|FAIL)' "$log"; then
    echo "FAIL eco compare: no verdict from the $side simulation (exit $side_status), see $log"
    tail -5 "$log"
    status=1
  elif [ $side_status -ne 0 ] || ! grep -q '^PASS' "$log" || grep -q '^FAIL' "$log"; then
    echo "FAIL eco compare: the $side simulation failed (exit $side_status), see $log"
    status=1
  fi
done
[ $status -eq 0 ] || exit $status

# every phase line and the totals must equal those of release 1.1's depth check, which saw the same traffic
figures() {
  grep -E '^phase ' "$1"
  grep -o -E 'over [0-9]+ clk cycles, [0-9]+ events$' "$1"
}
phases=$(grep -c '^phase ' "$work/compare/sim.log")
if ! diff <(figures "$work/depth/sim.log") <(figures "$work/compare/sim.log") > "$work/figures.diff"; then
  echo "FAIL eco compare: the figures differ from release 1.1's depth check (< release 1.1, > patched):"
  sed 's/^/    /' "$work/figures.diff"
  exit 1
fi
if [ "$phases" -ne 6 ]; then
  echo "FAIL eco compare: $phases phase lines, 6 expected"
  exit 1
fi
echo "PASS eco compare: the patched slice equals release 1.1 on every port and cycle, with the figures of all $phases phases as in release 1.1's depth check"
