#!/bin/sh
# Transmit write-back store unit bench

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/tx_store}
cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
file_list=${FILE_LIST:-$repo/tests/unit/tx_store_tb.f}
tests="fill_bank rewrite reset_store"
mkdir -p "$build"

passed=0
failed=0
misses=""

run_one() {
    simulator=$1
    name=$2
    log=$3
    shift 3
    echo "run $simulator $name"
    if "$@" >"$log" 2>&1 && grep -q "^BENCH PASS" "$log"; then
        passed=$((passed + 1))
        grep "^tx_store_tb: [0-9]" "$log" | sed "s/^/  /"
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
        -Wno-SPECIFYIGN --top-module tx_store_tb -F "$file_list" "$cell_model" \
        --Mdir "$build/verilator" -o tx_store_tb >"$build/verilator_build.log" 2>&1; then
    echo "  Verilator build failed, see $build/verilator_build.log"
    exit 1
fi

cd "$repo"
for test in $tests; do
    run_one verilator "$test" "$build/verilator_$test.log" "$build/verilator/tx_store_tb" "+test=$test"
done

# Run the four-state simulator
# FOUR_STATE_SIM holds its command up to the file arguments, as the tool settings in tools/ define it.
if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FOUR_STATE_SIM is not set, so the four-state runs cannot start"
    failed=$((failed + 1))
    misses="$misses four-state:all"
else
    for test in $tests; do
        run_one four-state "$test" "$build/four_state_$test.log" sh -c \
            "$FOUR_STATE_SIM -F '$file_list' '$cell_model' --top tx_store_tb +test=$test"
    done
fi

if [ -n "$misses" ]; then
    echo "misses:$misses"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
