#!/usr/bin/env bash
# Top-level bench runs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
budget_s=40
mkdir -p "$out"

# Take clk's period from design.json
if ! period_ns=$(python3 scripts/design_clock.py --port clk); then
  echo "bench: no clk period in design.json"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "bench: clk period $period_ns ns"

# Collect the design sources: RTL_FILES, then design.json, then rtl/ with packages first
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a design <<< "$RTL_FILES"
elif [ -f design.json ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  mapfile -t design < <(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$')
fi
for model in tb/macros/*.sv; do
  [ -f "$model" ] || continue
  case " ${design[*]} " in *" $model "*) ;; *) design+=("$model") ;; esac
done
# Add the kit's model of the clock-gate cell that toe_clock_gate instantiates
design+=("${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
bench=(tb/toe_tb_pkg.sv tb/toe_scoreboard.sv tb/toe_tb.sv)
printf '%s\n' "${design[@]}" "${bench[@]}" > "$out/files.f"

# Take the runs from design.json when it lists them
runs=()
if [ -f design.json ]; then
  mapfile -t runs < <(python3 -c 'import json; b=json.load(open("design.json")).get("bench") or {}; print("\n".join(b.get("plusargs") or []))')
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=resets" "+test=stalls" "+test=contexts" "+test=violations" "+test=ordering"
        "+test=bist" "+test=window,cases" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3"
        "+test=serial,reset_offered,fence_start,padding")
fi

passed=0
failed=0

# Judge a log: the last line that the simulator did not add must be BENCH PASS
judge() {
  local log=$1 status=$2 last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"
}

# Build once
echo "bench: building toe_tb with Verilator from ${#design[@]} design files"
start=$(date +%s.%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module toe_tb -j 4 \
    -Mdir "$out/obj" -o toe_tb -f "$out/files.f" > "$out/build.log" 2>&1; then
  grep -m 20 -e '%Error' "$out/build.log"
  echo "bench: build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "bench: built in $(printf '%.0f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# Run each in turn
total=0
index=0
for args in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "${args//+/}" | tr ' =' ',=' | tr '=' '-')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/toe_tb" $args +verilator+quiet +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  if judge "$log" "$status"; then
    passed=$((passed + 1))
    printf 'bench: [%d/%d] %-22s PASS %6.2f s\n' "$index" "${#runs[@]}" "$args" "$seconds"
  else
    failed=$((failed + 1))
    printf 'bench: [%d/%d] %-22s FAIL %6.2f s, see %s\n' "$index" "${#runs[@]}" "$args" "$seconds" "$log"
    grep -m 5 -e '^ERROR' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done

# Hold the runs to their time budget
if [ "$(echo "$total <= $budget_s" | bc)" -eq 1 ]; then
  passed=$((passed + 1))
  printf 'bench: all runs took %.1f s of %d s\n' "$total" "$budget_s"
else
  failed=$((failed + 1))
  printf 'bench: all runs took %.1f s, over the budget of %d s\n' "$total" "$budget_s"
fi

# Run the resets in the four-state simulator, through its hook in tools/
hook=${FOUR_STATE_HOOK:-tools/bench_four_state.sh}
log="$out/four_state_resets.log"
if [ ! -x "$hook" ]; then
  failed=$((failed + 1))
  echo "bench: four-state run FAIL, $hook is missing"
else
  echo "bench: four-state run of +test=resets"
  "$hook" "$out/files.f" 1 +test=resets +period_ns=$period_ns > "$log" 2>&1
  if judge "$log" $?; then
    passed=$((passed + 1))
    echo "bench: four-state run PASS"
  else
    failed=$((failed + 1))
    echo "bench: four-state run FAIL, see $log"
    grep -m 5 -e '^ERROR' -e 'rror' "$log" | sed 's/^/    /'
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
