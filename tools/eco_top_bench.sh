#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source_root=${1:-build/eco1/src}
work=build/eco1/top_bench
limit=900
mkdir -p "$work"
rm -rf "$work/obj" "$work"/*.log "$work/files.f" "$work/runs.txt"

command -v poppy > /dev/null || { echo "FAIL eco top bench: the simulator poppy is not installed"; exit 1; }
if ! grep -q event_waiting "$source_root/rtl/slice/qpc_slice_reset_sweep.sv" 2> /dev/null; then
  echo "FAIL eco top bench: $source_root/rtl has no patched slice, run make eco-sources"
  exit 1
fi

# release 1.1's testbench as it stands in tb/, the RTL with the ECO's patches
python3 - "$source_root" "$work" <<'PYTHON' || { echo "FAIL eco top bench: no file list from designs/qpc_top.json"; exit 1; }
import json, os, sys
source_root, work = sys.argv[1], sys.argv[2]
design = json.load(open("designs/qpc_top.json"))
files = [os.path.join(source_root, path) if path.startswith("rtl/") else path for path in design["files"]]
files += ["models/fakeregfile_128x64.sv", "models/fakeregfile_64x64.sv"]
files += [os.path.join(source_root, path) if path.startswith("rtl/") else path for path in design["bench"]["files"]]
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
open(os.path.join(work, "files.f"), "w").write("\n".join(files) + "\n")
open(os.path.join(work, "runs.txt"), "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
PYTHON
seconds=$(python3 -c 'import json; print(json.load(open("designs/qpc_top.json"))["bench"]["seconds"])') || exit 1

timeout $limit poppy verilate --binary --timing --timescale 1ns/1ps --threads 1 -j 4 \
  --top-module qpc_tb --Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/Vqpc_tb" ]; then
  [ $status -eq 124 ] && echo "FAIL eco top bench: the build timed out after $limit s"
  echo "FAIL eco top bench: the build failed (exit $status), see $work/build.log"
  grep -m 5 -E '%Error|error' "$work/build.log"
  exit 1
fi

passed=0
failed=0
while read -r -a arguments; do
  run=$(IFS=' '; echo "${arguments[*]}")
  log=$work/$(echo "$run" | tr -d '+' | tr ' =' '__').log
  start=$(date +%s%N)
  timeout $seconds "$work/obj/Vqpc_tb" "${arguments[@]}" < /dev/null > "$log" 2>&1
  status=$?
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log")
  if [ $status -eq 124 ]; then
    echo "FAIL $run: timed out after $seconds s, see $log"
    failed=$((failed + 1))
  elif [ -z "$verdict" ]; then
    echo "FAIL $run: no verdict from the testbench (exit $status), see $log"
    tail -3 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  elif [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "PASS $run: $verdict in $elapsed ms"
    passed=$((passed + 1))
  else
    echo "FAIL $run: $verdict (exit $status), see $log"
    grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done < "$work/runs.txt"

if [ $((passed + failed)) -ne 12 ]; then
  echo "FAIL eco top bench: $((passed + failed)) runs listed in designs/qpc_top.json, 12 expected"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
test $failed -eq 0
