#!/bin/bash
# the slice-level event credit check of the bench (its stand-alone slice u_credit_slice) in the resets run and
# random seed 3, on rtl/ or, with a patch given, on a copy of rtl/ with that patch applied
set -u
cd "$(dirname "$0")/.."
root=.
work=build/checks/credit
if [ $# -gt 0 ]; then
  work=build/checks/credit_case
  root=$work/src
  rm -rf "$root" && mkdir -p "$root" && cp -r rtl "$root/" || { echo "FAIL credit: no copy of rtl/"; exit 1; }
  patch -p1 -s -d "$root" < "$1" || { echo "FAIL credit: $1 does not apply to rtl/"; exit 1; }
  shift
fi
runs=(resets random:3)
limit=900
mkdir -p "$work"
rm -rf "$work/obj" "$work"/*.log "$work/files.f"

command -v poppy > /dev/null || { echo "FAIL credit: the simulator poppy is not installed"; exit 1; }
grep -q u_credit_slice tb/qpc_tb.sv || { echo "FAIL credit: tb/qpc_tb.sv has no slice credit check"; exit 1; }

# the top's RTL under the source root and the bench
python3 - "$root" > "$work/files.f" <<'PYTHON' || { echo "FAIL credit: no file list from designs/qpc_top.json"; exit 1; }
import json, os, sys
root = sys.argv[1]
design = json.load(open("designs/qpc_top.json"))
files = [os.path.join(root, path) if path.startswith("rtl/") else path for path in design["files"]]
files += ["models/fakeregfile_128x64.sv", "models/fakeregfile_64x64.sv"]
files += [os.path.join(root, path) if path.startswith("rtl/") else path for path in design["bench"]["files"]]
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
  [ $status -eq 124 ] && echo "FAIL credit: the build timed out after $limit s"
  echo "FAIL credit: the build against $root failed (exit $status), see $work/build.log"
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
    echo "FAIL credit $run on $root: the run timed out after $seconds s, see $log"
    failed=1
  elif ! grep -q -E '^BENCH (PASS|FAIL)' "$log"; then
    echo "FAIL credit $run on $root: no verdict from the testbench (exit $status), see $log"
    tail -5 "$log"
    failed=1
  elif [ "$counts" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    echo "FAIL credit $run on $root: the slice credit check does not run in this run, see $log"
    failed=1
  elif [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^ERROR' "$log"; then
    echo "PASS credit $run on $root: 6 event credits held at each of $counts counts, ${simulated:-no time} simulated in $elapsed ms"
  else
    echo "FAIL credit $run on $root: $(grep -m 1 '^BENCH' "$log"), $counts credit counts, see $log"
    grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
    failed=1
  fi
done
exit $failed
