#!/usr/bin/env bash
# Worst-case latency bench in Verilator
#
# Builds the bench as the sign-off command builds an extra bench, from the project's root with the RTL files
# of design.json, and runs it once. --design-root DIR takes design.json and the RTL from another tree, and each
# --plusarg ARG is passed to the run ahead of the period.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design_root=$root
out=${BUILD_DIR:-build/directed/latency}
budget_s=20
test_name=latency
extra=()
while [ $# -gt 0 ]; do
  case $1 in
    --design-root) design_root=$(cd "$2" && pwd); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --test) test_name=$2; shift 2 ;;
    --plusarg) extra+=("$2"); shift 2 ;;
    *) echo "usage: $0 [--design-root DIR] [--out DIR] [--test NAME] [--plusarg ARG]..."; exit 2 ;;
  esac
done
mkdir -p "$out"

# Take the core clock's period from the design description, as the sign-off's bench does
period_ns=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' \
  "$design_root/design.json")

# Collect the design's files, the SRAM models and the kit's clock-gate cell
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$design_root/design.json")
files=()
for name in "${design[@]}"; do
  files+=("$design_root/$name")
done
files+=(tb/macros/*.sv)
files+=("${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
files+=(tb/toe_tb_pkg.sv tests/directed/latency_tb.sv)
printf '%s\n' "${files[@]}" > "$out/files.f"

# Build
echo "latency: building latency_tb from ${#design[@]} design files in $design_root"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb \
    -j 4 -Mdir "$out/obj" -o latency_tb -f "$out/files.f" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "latency: build failed, see $out/build.log"
  echo "LATENCY FAIL"
  exit 1
fi

# Run, with the period last as the sign-off command adds it
log=$out/run.log
start=$(date +%s.%N)
timeout 120 "$out/obj/latency_tb" +verilator+quiet +test=$test_name "${extra[@]}" +period_ns=$period_ns > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -e '^ERROR' -e '^bench:' -e '^probe:' "$log" | sed 's/^/  /'

# Judge: exit 0, BENCH PASS as the last line that the simulator did not add, no failure, within the budget
last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log" &&
    [ "$(echo "$seconds <= $budget_s" | bc)" -eq 1 ]; then
  printf 'latency: PASS in %.2f s, log %s\n' "$seconds" "$log"
  echo "LATENCY PASS"
  exit 0
fi
printf 'latency: FAIL (exit %s, last line "%s") in %.2f s of %d s, log %s\n' "$status" "$last" "$seconds" \
  "$budget_s" "$log"
echo "LATENCY FAIL"
exit 1
