#!/bin/sh
# Header ingest and ACK builder unit bench
#
# Runs every test over a few seeds in Verilator and in the four-state simulator
# named by FOUR_STATE_SIM (its command up to the file arguments, set by the tool
# settings in tools/).

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/hdr}
cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
file_list=$repo/tests/unit/hdr_tb.f
tests="directed rate stalls side side_pass quiesce reset"
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

# Take clk's period from design.json
if ! period_ns=$(python3 "$repo/scripts/design_clock.py" --port clk); then
    echo "no clk period in design.json"
    exit 1
fi
echo "clk period $period_ns ns"

passed=0
failed=0
misses=""

run_one() {
    simulator=$1
    name=$2
    log=$3
    shift 3
    echo "run $simulator $name"
    if "$@" >"$log" 2>&1 && tail -n 5 "$log" | grep -q "^BENCH PASS"; then
        passed=$((passed + 1))
        grep "^FIGURE" "$log" | sed "s/^/  /"
    else
        failed=$((failed + 1))
        misses="$misses $simulator:$name"
        echo "  failed, see $log"
        grep -E "Error|FAIL" "$log" | head -5 | sed "s/^/  /"
    fi
}

# Build the two-state model
echo "build Verilator model in $build/verilator"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN --top-module hdr_tb -F "$file_list" "$cell_model" \
        --Mdir "$build/verilator" -o hdr_tb >"$build/verilator_build.log" 2>&1; then
    echo "  Verilator build failed, see $build/verilator_build.log"
    exit 1
fi

for test in $tests; do
    for seed in $seeds; do
        run_one verilator "$test.$seed" "$build/verilator_$test.$seed.log" \
            "$build/verilator/hdr_tb" "+test=$test" "+seed=$seed" "+period_ns=$period_ns"
    done
done

# Four-state runs
if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FOUR_STATE_SIM is not set, so the four-state runs cannot start"
    failed=$((failed + 1))
    misses="$misses four-state:all"
else
    for test in $tests; do
        # shellcheck disable=SC2086
        run_one four-state "$test.1" "$build/four_state_$test.1.log" $FOUR_STATE_SIM --timescale 1ns/1ps \
            --top-module hdr_tb -F "$file_list" "$cell_model" "+test=$test" "+seed=1" "+period_ns=$period_ns"
    done
fi

echo "passed $passed, failed $failed"
if [ "$failed" -ne 0 ]; then
    echo "misses:$misses"
    exit 1
fi
