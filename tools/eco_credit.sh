#!/bin/bash
set -u
cd "$(dirname "$0")/.."
if [ $# -lt 1 ]; then
  echo "FAIL eco credit: no source root given (build/eco1/src for the patched RTL, . for release 1.1)"
  exit 2
fi
root=${1%/}
shift
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(resets random:3)
case "$(realpath -m "$root")" in
  "$(realpath .)") tag=release ;;
  "$(realpath -m build/eco1/src)") tag=patched ;;
  *) tag=other ;;
esac
work=build/eco1/credit/$tag
limit=900
mkdir -p "$work"
rm -rf "$work/obj" "$work"/*.log "$work/files.f"

command -v poppy > /dev/null || { echo "FAIL eco credit: the simulator poppy is not installed"; exit 1; }
if ! grep -q u_credit_slice build/eco1/src/tb/qpc_tb.sv 2> /dev/null; then
  echo "FAIL eco credit: build/eco1/src/tb/qpc_tb.sv has no slice credit check, run make eco-sources"
  exit 1
fi

# the top's RTL under the source root, the patched testbench
python3 - "$root" > "$work/files.f" <<'PYTHON' || { echo "FAIL eco credit: no file list from designs/qpc_top.json"; exit 1; }
import json, os, sys
root = sys.argv[1]
design = json.load(open("designs/qpc_top.json"))
files = [os.path.join(root, path) if path.startswith("rtl/") else path for path in design["files"]]
files += ["models/fakeregfile_128x64.sv", "models/fakeregfile_64x64.sv"]
files += [os.path.join("build/eco1/src", path) if path.startswith("tb/") else path for path in design["bench"]["files"]]
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
print("\n".join(files))
PYTHON
seconds=$(python3 -c 'import json; print(json.load(open("designs/qpc_top.json"))["bench"]["seconds"])') || exit 1

timeout $limit poppy verilate --binary --timing --timescale 1ns/1ps --threads 1 -j 4 \
  --top-module qpc_tb --Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/Vqpc_tb" ]; then
  [ $status -eq 124 ] && echo "FAIL eco credit: the build timed out after $limit s"
  echo "FAIL eco credit: the build against $root failed (exit $status), see $work/build.log"
  grep -m 5 -E '%Error|error' "$work/build.log"
  exit 1
fi

# a run passes on BENCH PASS with at least one credit count of the slice-level check and no error
failed=0
for run in "${runs[@]}"; do
  name=${run%%:*}
  arguments=(+test=$name)
  [ "$run" != "$name" ] && arguments+=(+seed=${run#*:})
  log=$work/${run/:/_seed_}.log
  start=$(date +%s%N)
  timeout $seconds "$work/obj/Vqpc_tb" "${arguments[@]}" > "$log" 2>&1
  status=$?
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  counts=$(grep -c '^slice credits, ' "$log")
  simulated=$(grep -o -E '[0-9.]+ ns$' "$log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "FAIL eco credit $run on $root: the run timed out after $seconds s, see $log"
    failed=1
  elif ! grep -q -E '^BENCH (PASS|FAIL)' "$log"; then
    echo "FAIL eco credit $run on $root: no verdict from the testbench (exit $status), see $log"
    tail -5 "$log"
    failed=1
  elif [ "$counts" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    echo "FAIL eco credit $run on $root: the slice credit check does not run in this run, see $log"
    failed=1
  elif [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^ERROR' "$log"; then
    echo "PASS eco credit $run on $root: 6 event credits held at each of $counts counts, ${simulated:-no time} simulated in $elapsed ms"
  else
    echo "FAIL eco credit $run on $root: $(grep -m 1 '^BENCH' "$log"), $counts credit counts, see $log"
    grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
    failed=1
  fi
done
exit $failed
