#!/usr/bin/env bash
# Top-level testbench runs
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bench_top
threads=4
period_ns=0.8889
run_timeout=300

runs=(
  "+test=workload"
  "+test=idle"
  "+test=tone"
  "+test=lp0"
  "+test=lp5"
  "+test=trim"
  "+test=nocorrect"
  "+test=core_reset"
  "+test=axi_reset"
  "+test=reset_min"
  "+test=regs"
  "+test=deskew"
)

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

sources=(rtl/pjc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" != rtl/pjc_pkg.sv ] && sources+=("$file")
done
sources+=(tb/fakeregfile_128x64.sv tb/pjc_tb_axi_master.sv tb/pjc_tb_lane_driver.sv tb/pjc_tb_scoreboard.sv tb/pjc_tb.sv)

# Build the bench
mkdir -p "$build/logs"
echo "building the bench in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j "$threads" \
    --top-module pjc_tb --Mdir "$build/obj" -o pjc_tb \
    "${sources[@]}" "$gate_model" > "$build/logs/build.log" 2>&1; then
  tail -n 20 "$build/logs/build.log"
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
  timeout "$run_timeout" "$build/obj/pjc_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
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
