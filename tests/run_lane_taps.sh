#!/usr/bin/env bash
# Lane filter run at 5, 9 and 13 taps

set -u
cd "$(dirname "$0")/.."

build=build/bench_lane/taps
period_ns=0.8889
threads=4
mkdir -p "$build"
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

# Make the patched copy of the sources that the design files name
if ! make --no-print-directory eco-sources >"$build/sources.log" 2>&1; then
  tail -5 "$build/sources.log"
  echo "FAIL setup: make eco-sources failed, see $build/sources.log"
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
if [ "${#sources[@]}" -eq 0 ]; then
  echo "FAIL setup: no file list through signoff/pjc_lane.toml"
  failed=$((failed + 1))
  finish
fi
# The package is the one listed file named pjc_pkg.sv, wherever the list keeps it
packages=()
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL setup: $file, listed through signoff/pjc_lane.toml, is missing"
    failed=$((failed + 1))
    finish
  fi
  if [ "$(basename "$file")" = pjc_pkg.sv ]; then
    packages+=("$file")
  fi
done
if [ "${#packages[@]}" -ne 1 ]; then
  echo "FAIL setup: ${#packages[@]} files named pjc_pkg.sv in the file list through signoff/pjc_lane.toml, not one"
  failed=$((failed + 1))
  finish
fi
package=${packages[0]}
echo "package: $package"

for taps in 5 9 13; do
  work="$build/t$taps"
  mkdir -p "$work"

  # Change TAPS in a copy of the listed package, never in the package itself
  sed -E "s/^([[:space:]]*localparam[[:space:]]+int[[:space:]]+TAPS[[:space:]]*=[[:space:]]*)[0-9]+;/\1$taps;/" \
    "$package" >"$work/pjc_pkg.sv"
  if [ "$(grep -cE "^[[:space:]]*localparam[[:space:]]+int[[:space:]]+TAPS[[:space:]]*=[[:space:]]*$taps;" "$work/pjc_pkg.sv")" -ne 1 ]; then
    echo "FAIL taps=$taps: no single TAPS line in $package to change"
    failed=$((failed + 1))
    continue
  fi
  if [ ! -d "tests/cases/lane_t$taps" ]; then
    echo "FAIL taps=$taps: tests/cases/lane_t$taps is missing"
    failed=$((failed + 1))
    continue
  fi

  # Build against the copy
  build_sources=()
  for file in "${sources[@]}"; do
    if [ "$file" = "$package" ]; then
      build_sources+=("$work/pjc_pkg.sv")
    else
      build_sources+=("$file")
    fi
  done
  build_sources+=("$cell_model")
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
