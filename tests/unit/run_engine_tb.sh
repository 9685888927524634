#!/bin/sh
# Engine unit bench

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/engine}
cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
file_list=$repo/tests/unit/engine_tb.f
# Each run is name:test:options, the options separated by commas
runs="late_word_fence:late_word: late_word_settled:late_word:+start_gap=100 reset_ready:reset_ready: reset_short:reset_short: start_collision:start_collision:"
mkdir -p "$build"

passed=0
failed=0
misses=""
. "$repo/tests/unit/known_misses.sh"

run_one() {
    simulator=$1
    name=$2
    log=$3
    shift 3
    echo "run $simulator $name"
    if "$@" >"$log" 2>&1 && grep -q "^engine: 1 passed, 0 failed" "$log"; then
        judge_run engine "$simulator" "$name" 0 "$log"
    else
        judge_run engine "$simulator" "$name" 1 "$log"
    fi
}

# Build the two-state model
echo "build Verilator model in $build/verilator"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN --top-module engine_tb -F "$file_list" "$cell_model" \
        --Mdir "$build/verilator" -o engine_tb >"$build/verilator_build.log" 2>&1; then
    echo "  Verilator build failed, see $build/verilator_build.log"
    exit 1
fi

cd "$repo"
for run in $runs; do
    name=${run%%:*}
    rest=${run#*:}
    options=$(echo "${rest#*:}" | tr ',' ' ')
    run_one verilator "$name" "$build/verilator_$name.log" "$build/verilator/engine_tb" "+test=${rest%%:*}" $options
done

# Run the four-state simulator
# FOUR_STATE_SIM holds its command up to the file arguments, as the tool settings in tools/ define it.
if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FOUR_STATE_SIM is not set, so the four-state runs cannot start"
    failed=$((failed + 1))
    misses="$misses four-state:all"
else
    for run in $runs; do
        name=${run%%:*}
        rest=${run#*:}
        options=$(echo "${rest#*:}" | tr ',' ' ')
        run_one four-state "$name" "$build/four_state_$name.log" sh -c \
            "$FOUR_STATE_SIM -F '$file_list' '$cell_model' --top engine_tb +test=${rest%%:*} $options"
    done
fi

check_listed engine "$(for run in $runs; do printf '%s ' "${run%%:*}"; done)"
close_runs
