#!/usr/bin/env bash
# Lane testbench runs

set -u
cd "$(dirname "$0")/.."

build=${LANE_BENCH_BUILD:-build/bench_lane/bench}
runs=(
  "+test=filter"
  "+test=wander"
  "+test=wander +duty=45"
  "+test=stepback"
  "+test=reset"
  "+test=enable"
  "+test=ps"
  "+test=idle"
  "+test=relink"
  "+test=early"
  "+test=early_idle"
)
period_ns=0.8889
budget_s=40
threads=4
random_seed=7
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    exit 1
  fi
  exit 0
}

# Find the clock gate's cell model
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell_model" ]; then
  echo "FAIL build: no cell model at $cell_model"
  failed=$((failed + 1))
  finish
fi
if ! command -v verilator >/dev/null; then
  echo "FAIL build: verilator not found"
  failed=$((failed + 1))
  finish
fi

# Make the patched copy of the sources that the design files name
if ! make --no-print-directory eco-sources >/dev/null; then
  echo "FAIL build: make eco-sources failed"
  failed=$((failed + 1))
  finish
fi

# Take the sources and sign-off's run list from the lane's design file
design_lines=$(python3 - signoff/pjc_lane.toml <<'PYTHON'
import json
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    design = json.load(open(tomllib.load(handle)["design"]))
for name in design["files"] + design["bench"]["files"]:
    print("file", name)
for plusargs in design["bench"]["plusargs"]:
    print("run", plusargs)
for folder in sorted({name.rpartition("/")[0] or "." for name in design["bench"]["files"]}):
    print("benchdir", folder)
PYTHON
)
sources=()
declared=()
bench_dirs=()
while read -r kind value; do
  case "$kind" in
    file) sources+=("$value") ;;
    run) declared+=("$value") ;;
    benchdir) bench_dirs+=("$value") ;;
  esac
done <<<"$design_lines"
if [ "${#sources[@]}" -eq 0 ]; then
  echo "FAIL build: no file list through signoff/pjc_lane.toml"
  failed=$((failed + 1))
  finish
fi
if [ "${#bench_dirs[@]}" -ne 1 ]; then
  echo "FAIL build: the bench files of the lane's design file are not in one folder: ${bench_dirs[*]}"
  failed=$((failed + 1))
  finish
fi
sources+=("$cell_model")

# Add the root clock gate checker, which reaches inside the lane and so stays out of its design file;
# it is taken from the folder of the bench files that the design file lists
sources+=("${bench_dirs[0]}/pjc_tb_gate_watch.sv" "${bench_dirs[0]}/pjc_lane_tb_gates.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL build: missing $file"
    failed=$((failed + 1))
    finish
  fi
done
for plusargs in "${runs[@]}"; do
  if ! printf '%s\n' "${declared[@]}" | grep -qxF -- "$plusargs"; then
    echo "note: the lane's design file does not list $plusargs for sign-off"
  fi
done

mkdir -p "$build"
for variant in signoff random; do
  flags=()
  if [ "$variant" = random ]; then
    flags=(--x-initial unique --x-assign unique)
  fi
  echo "building pjc_lane_tb ($variant start) in $build/$variant"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module pjc_lane_tb "${flags[@]}" \
       -j "$threads" --Mdir "$build/$variant" -o pjc_lane_tb "${sources[@]}" >"$build/build_$variant.log" 2>&1; then
    grep '%Error' "$build/build_$variant.log" | head -20
    echo "FAIL build: see $build/build_$variant.log"
    failed=$((failed + 1))
    finish
  fi
done

# Run one entry from the project root: $1 variant, $2 plusargs, $3 extra plusargs
run_entry() {
  local variant=$1 plusargs=$2 extra=${3:-} name log start status seconds last
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$variant/${name//[=,+]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/$variant/pjc_lane_tb" $plusargs $extra "+period_ns=$period_ns" >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$variant" = signoff ]; then
    total_s=$(echo "$total_s + $seconds" | bc)
  fi
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$log"; then
    printf 'PASS %-8s %-20s %6.2f s  %s\n' "$variant" "$name" "$seconds" "$(grep '^\[' "$log" | tail -1)"
    passed=$((passed + 1))
  else
    printf 'FAIL %-8s %-20s %6.2f s  exit %s, see %s\n' "$variant" "$name" "$seconds" "$status" "$log"
    grep -e '^ERROR' -e '%Error' "$log" | head -5
    failed=$((failed + 1))
  fi
}

total_s=0
for plusargs in "${runs[@]}"; do
  run_entry signoff "$plusargs"
done

# Repeat every run from a random register state
for plusargs in "${runs[@]}"; do
  run_entry random "$plusargs" "+verilator+rand+reset+2 +verilator+seed+$random_seed"
done

# Hold the runs to the bench's time budget
if [ "$(echo "$total_s < $budget_s" | bc)" -eq 1 ]; then
  printf 'PASS %-29s %6.2f s of %s s\n' "time budget" "$total_s" "$budget_s"
  passed=$((passed + 1))
else
  printf 'FAIL %-29s %6.2f s of %s s\n' "time budget" "$total_s" "$budget_s"
  failed=$((failed + 1))
fi
finish
