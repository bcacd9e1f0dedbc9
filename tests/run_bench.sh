#!/usr/bin/env bash
# Top-level testbench runs
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench_top}
threads=4
period_ns=0.8889
run_timeout=300

# Make the patched copy of the sources that the design description names
if ! make --no-print-directory eco-sources >/dev/null; then
  echo "make eco-sources failed"
  exit 2
fi

# Take sources, bench and runs from the design description, as sign-off does
mapfile -t listing < <(python3 - <<'EOF'
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(bench["top"])
print(bench.get("timescale", "1ns/1ps"))
print(" ".join(design["files"] + bench["files"]))
print(" ".join(sorted({name.rpartition("/")[0] or "." for name in bench["files"]})))
for entry in bench["plusargs"]:
    print(entry)
EOF
)
if [ ${#listing[@]} -lt 5 ]; then
  echo "cannot read the bench from design.json"
  exit 2
fi
bench_top=${listing[0]}
timescale=${listing[1]}
read -r -a sources <<< "${listing[2]}"
read -r -a bench_dirs <<< "${listing[3]}"
runs=("${listing[@]:4}")
if [ ${#bench_dirs[@]} -ne 1 ]; then
  echo "the bench files of design.json are not in one folder: ${bench_dirs[*]}"
  exit 2
fi

# Add the root clock gate checker, which reaches inside the design and so stays out of design.json;
# it is taken from the folder of the bench files that design.json lists
checker=("${bench_dirs[0]}/pjc_tb_gate_watch.sv" "${bench_dirs[0]}/pjc_tb_gates.sv")
for file in "${checker[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 2
  fi
done
sources+=("${checker[@]}")

# Pick runs by name, for example: tests/run_bench.sh regs deskew
if [ $# -gt 0 ]; then
  picked=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      [ "$run" = "+test=$name" ] && picked+=("$run")
    done
  done
  if [ ${#picked[@]} -ne $# ]; then
    echo "unknown run among: $*"
    exit 2
  fi
  runs=("${picked[@]}")
fi

# Find the kit's model of the clock gate cell, which the clock gate wrapper instantiates
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
gate_model=$(grep -l "^module ICGx1_ASAP7_75t_R" "$cells"/*.v 2>/dev/null | head -n 1)
if [ -z "$gate_model" ]; then
  echo "no simulation model of ICGx1_ASAP7_75t_R under $cells"
  exit 2
fi

# Build the bench
mkdir -p "$build/logs"
echo "building $bench_top in $build"
if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -j "$threads" \
    --top-module "$bench_top" --Mdir "$build/obj" -o "$bench_top" \
    "${sources[@]}" "$gate_model" > "$build/logs/build.log" 2>&1; then
  grep -E "%Error" "$build/logs/build.log" | head -n 20
  echo "build failed, see $build/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry from the project root, with the core period added last
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "${run#+}" | sed 's/ +/,/g')
  log="$build/logs/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$build/obj/$bench_top" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')

  # Judge the run: the simulator's own summary lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  reason=""
  if [ $status -ne 0 ]; then
    reason="exit status $status"
  elif grep -q "BENCH FAIL" "$log"; then
    reason="BENCH FAIL"
  elif grep -qE "%Error|Assertion failed|failed assertion" "$log"; then
    reason="error or failed assertion"
  elif [ "$last" != "BENCH PASS" ]; then
    reason="last line is not BENCH PASS"
  fi
  if [ -z "$reason" ]; then
    passed=$((passed + 1))
    printf "PASS  %-16s %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-16s %6.1f s  %s, see %s\n" "$name" "$seconds" "$reason" "$log"
  fi
done
printf "run time %.1f s\n" "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
