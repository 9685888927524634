#!/usr/bin/env bash
# Directed bench in Verilator
#
# Builds tests/directed/NAME_tb.sv as the sign-off command builds an extra bench, from the project's root with the
# RTL files of design.json, and runs it once with +test=NAME. --design-root DIR takes design.json and the RTL from
# another tree, such as a worktree of an older release, while the bench stays this one. --test replaces the test
# name, each --plusarg ARG is passed to the run ahead of the period, and each --param NAME=VALUE sets a parameter of
# the bench's top module.

set -u
if [ $# -lt 1 ]; then
  echo "usage: $0 NAME [--design-root DIR] [--out DIR] [--test NAME] [--plusarg ARG]... [--param NAME=VALUE]..."
  exit 2
fi
bench=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design_root=$root
out=${BUILD_DIR:-build/directed/$bench}
budget_s=20
test_name=$bench
extra=()
params=()
verdict=$(echo "$bench" | tr '_' ' ' | tr '[:lower:]' '[:upper:]')
while [ $# -gt 0 ]; do
  case $1 in
    --design-root) design_root=$(cd "$2" && pwd); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --test) test_name=$2; shift 2 ;;
    --plusarg) extra+=("$2"); shift 2 ;;
    --param) params+=("-G$2"); shift 2 ;;
    *) echo "usage: $0 NAME [--design-root DIR] [--out DIR] [--test NAME] [--plusarg ARG]... [--param NAME=VALUE]..."; exit 2 ;;
  esac
done
if [ ! -f "tests/directed/${bench}_tb.sv" ]; then
  echo "$bench: no bench tests/directed/${bench}_tb.sv"
  echo "$verdict FAIL"
  exit 1
fi
mkdir -p "$out"

# Take the core clock's period from the design description, as the sign-off's bench does
if ! period_ns=$(python3 scripts/design_clock.py --port clk --design "$design_root/design.json"); then
  echo "$bench: no clk period in $design_root/design.json"
  echo "$verdict FAIL"
  exit 1
fi

# Collect the design's files, the SRAM models and the kit's clock-gate cell
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$design_root/design.json")
files=()
for name in "${design[@]}"; do
  files+=("$design_root/$name")
done
files+=(tb/macros/*.sv)
files+=("${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
files+=(tb/toe_tb_pkg.sv "tests/directed/${bench}_tb.sv")
printf '%s\n' "${files[@]}" > "$out/files.f"

# Build
echo "$bench: building ${bench}_tb from ${#design[@]} design files in $design_root ${params[*]}"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module "${bench}_tb" \
    "${params[@]}" -j 4 -Mdir "$out/obj" -o "${bench}_tb" -f "$out/files.f" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "$bench: build failed, see $out/build.log"
  echo "$verdict FAIL"
  exit 1
fi

# Run, with the period last as the sign-off command adds it
log=$out/run.log
start=$(date +%s.%N)
timeout 120 "$out/obj/${bench}_tb" +verilator+quiet "+test=$test_name" "${extra[@]}" "+period_ns=$period_ns" \
  > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -e '^ERROR' -e '^bench:' -e '^probe:' "$log" | sed 's/^/  /'

# Judge: exit 0, BENCH PASS as the last line that the simulator did not add, no failure, within the budget
last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log" &&
    [ "$(echo "$seconds <= $budget_s" | bc)" -eq 1 ]; then
  printf '%s: PASS in %.2f s, log %s\n' "$bench" "$seconds" "$log"
  echo "$verdict PASS"
  exit 0
fi
printf '%s: FAIL (exit %s, last line "%s") in %.2f s of %d s, log %s\n' "$bench" "$status" "$last" "$seconds" \
  "$budget_s" "$log"
echo "$verdict FAIL"
exit 1
