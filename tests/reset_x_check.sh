#!/usr/bin/env bash
# Four-state reset check of pjc_top

set -u
cd "$(dirname "$0")/.."

# Take the RTL from the top's design file and the bench from the folder of its bench files
config=${CONFIG:-signoff/pjc_top.toml}
bench=${BENCH:-}
work=${WORK:-build/bench_lane/reset_x}
top=pjc_reset_x_tb
seed=1
mkdir -p "$work"

result() {
  if [ "$1" = pass ]; then
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "0 passed, 1 failed"
  exit 1
}

# Make the patched copy of the sources that the design file names
if ! make --no-print-directory eco-sources >"$work/sources.log" 2>&1; then
  echo "FAIL reset_x: make eco-sources failed, see $work/sources.log"
  result fail
fi

# Take the four-state simulator's command from the tools include
definition=$(grep -hE '^[[:space:]]*FOURSTATE_SIM[[:space:]]*[:?]?=' tools/*.mk 2>/dev/null | tail -1)
if [ -z "$definition" ]; then
  echo "FAIL reset_x: tools/*.mk defines no FOURSTATE_SIM"
  result fail
fi
command_line=$(echo "$definition" | sed -E 's/^[[:space:]]*FOURSTATE_SIM[[:space:]]*[:?]?=[[:space:]]*//')

# List the sources: the top's design file list, the SRAM model, the clock gate cell and the bench
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
filelist="$work/files.f"
if ! python3 - "$config" >"$filelist" <<'PYTHON'; then
import json
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    design = tomllib.load(handle)["design"]
with open(design) as handle:
    print("\n".join(json.load(handle)["files"]))
PYTHON
  echo "FAIL reset_x: no RTL file list through $config"
  result fail
fi
if [ -z "$bench" ]; then
  bench=$(python3 - "$config" <<'PYTHON'
import json
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    design = tomllib.load(handle)["design"]
with open(design) as handle:
    folders = {name.rpartition("/")[0] or "." for name in json.load(handle)["bench"]["files"]}
if len(folders) == 1:
    print(folders.pop())
PYTHON
)
  if [ -z "$bench" ]; then
    echo "FAIL reset_x: the bench files through $config are not in one folder"
    result fail
  fi
fi
echo "sources: $(wc -l <"$filelist") RTL files of pjc_top"
printf '%s\n' "$bench/fakeregfile_128x64.sv" "$cell_model" "$bench/pjc_reset_x_tb.sv" >>"$filelist"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "FAIL reset_x: missing $file"
    result fail
  fi
done <"$filelist"

command_line=${command_line//'$(SIM_FILES)'/$filelist}
command_line=${command_line//'$(SIM_TOP)'/$top}
command_line=${command_line//'$(SIM_SEED)'/$seed}
read -r -a words <<<"$command_line"
if [ "${#words[@]}" -eq 0 ] || ! command -v "${words[0]}" >/dev/null; then
  echo "FAIL reset_x: simulator '${words[0]:-}' not found"
  result fail
fi

# Run, then judge by the bench's own closing line
log="$work/sim.log"
echo "running $top"
timeout 1800 "${words[@]}" >"$log" 2>&1
status=$?
grep '^\[' "$log"
if [ "$status" -eq 0 ] && grep -q '^RESET X CHECK PASS' "$log" && ! grep -q '^RESET X CHECK FAIL' "$log"; then
  echo "PASS reset_x  $(grep '^RESET X CHECK PASS' "$log")"
  result pass
fi
grep -E '^RESET X (ERROR|CHECK FAIL)' "$log" | head -12
echo "FAIL reset_x  exit $status, see $log"
result fail
