#!/usr/bin/env bash
# Lane filter run at 5, 9 and 13 taps

set -u
cd "$(dirname "$0")/.."

build=build/bench_lane/taps
period_ns=0.8889
threads=4
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    exit 1
  fi
  exit 0
}

cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cell_model" ] || ! command -v verilator >/dev/null; then
  echo "FAIL setup: verilator or the cell model at $cell_model is missing"
  failed=$((failed + 1))
  finish
fi

# Take the sources from the lane's design file, as sign-off does
mapfile -t sources < <(python3 - signoff/pjc_lane.toml <<'PYTHON'
import json
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    design = json.load(open(tomllib.load(handle)["design"]))
print("\n".join(design["files"] + design["bench"]["files"]))
PYTHON
)
if [ "${#sources[@]}" -eq 0 ] || ! printf '%s\n' "${sources[@]}" | grep -qx rtl/pjc_pkg.sv; then
  echo "FAIL setup: no file list with rtl/pjc_pkg.sv through signoff/pjc_lane.toml"
  failed=$((failed + 1))
  finish
fi

for taps in 5 9 13; do
  work="$build/t$taps"
  mkdir -p "$work"

  # Change TAPS in a copy of the package, never in rtl/
  sed -E "s/^([[:space:]]*localparam[[:space:]]+int[[:space:]]+TAPS[[:space:]]*=[[:space:]]*)[0-9]+;/\1$taps;/" \
    rtl/pjc_pkg.sv >"$work/pjc_pkg.sv"
  if [ "$(grep -cE "^[[:space:]]*localparam[[:space:]]+int[[:space:]]+TAPS[[:space:]]*=[[:space:]]*$taps;" "$work/pjc_pkg.sv")" -ne 1 ]; then
    echo "FAIL taps=$taps: no single TAPS line in rtl/pjc_pkg.sv to change"
    failed=$((failed + 1))
    continue
  fi
  if [ ! -d "tests/cases/lane_t$taps" ]; then
    echo "FAIL taps=$taps: tests/cases/lane_t$taps is missing"
    failed=$((failed + 1))
    continue
  fi

  # Build against the copy
  build_sources=("${sources[@]/#rtl\/pjc_pkg.sv/$work/pjc_pkg.sv}" "$cell_model")
  echo "building pjc_lane_tb with TAPS = $taps in $work"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module pjc_lane_tb \
       -j "$threads" --Mdir "$work/obj" -o pjc_lane_tb "${build_sources[@]}" >"$work/build.log" 2>&1; then
    grep '%Error' "$work/build.log" | head -5
    echo "FAIL taps=$taps: build failed, see $work/build.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the filter against that case
  log="$work/filter.log"
  timeout 120 "$work/obj/pjc_lane_tb" +test=filter "+period_ns=$period_ns" >"$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && grep -q "reading tests/cases/lane_t$taps\$" "$log" \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$log"; then
    echo "PASS taps=$taps  $(grep '^\[' "$log" | tail -1)"
    passed=$((passed + 1))
  else
    echo "FAIL taps=$taps  exit $status, see $log"
    grep -e '^ERROR' -e '%Error' "$log" | head -5
    failed=$((failed + 1))
  fi
done
finish
