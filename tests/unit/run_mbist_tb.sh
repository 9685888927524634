#!/bin/sh
# Test logic unit bench

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/mbist}
cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
file_list=$repo/tests/unit/mbist_tb.f
mkdir -p "$build"

# Take clk's period from design.json
if ! period_ns=$(python3 "$repo/scripts/design_clock.py" --port clk); then
    echo "no clk period in design.json"
    exit 1
fi
echo "clk period $period_ns ns"

runs="tap pass trst reset"
runs="$runs fault:u_rx_bank[3].:3 fault:u_tx_bank[2].:10 fault:u_fq_bank[1].:13"

passed=0
failed=0
misses=""

run_one() {
    simulator=$1
    name=$2
    log=$3
    shift 3
    echo "run $simulator $name"
    if "$@" >"$log" 2>&1 && grep -q "^PASS test" "$log"; then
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
        -Wno-SPECIFYIGN --top-module mbist_tb -F "$file_list" "$cell_model" \
        --Mdir "$build/verilator" -o mbist_tb >"$build/verilator_build.log" 2>&1; then
    echo "  Verilator build failed, see $build/verilator_build.log"
    exit 1
fi

for run in $runs; do
    test=${run%%:*}
    case $run in
        fault:*)
            rest=${run#fault:}
            pattern=${rest%%:*}
            macro=${rest##*:}
            name="fault_$macro"
            set -- +test=fault "+sram_fault=$pattern" "+fault_macro=$macro"
            ;;
        *)
            name=$test
            set -- "+test=$test"
            ;;
    esac
    run_one verilator "$name" "$build/verilator_$name.log" "$build/verilator/mbist_tb" "$@" "+period_ns=$period_ns"
done

# Run the four-state simulator
# FOUR_STATE_SIM holds its command up to the file arguments, as the tool settings in
# tools/ define it. The unknown-value test needs four states, so it runs only here.
if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FOUR_STATE_SIM is not set, so the four-state runs cannot start"
    failed=$((failed + 1))
    misses="$misses four-state:all"
else
    for run in $runs unknown; do
        test=${run%%:*}
        case $run in
            fault:*)
                rest=${run#fault:}
                pattern=${rest%%:*}
                macro=${rest##*:}
                name="fault_$macro"
                set -- +test=fault "+sram_fault=$pattern" "+fault_macro=$macro"
                ;;
            *)
                name=$test
                set -- "+test=$test"
                ;;
        esac
        run_one four-state "$name" "$build/four_state_$name.log" $FOUR_STATE_SIM --timescale 1ns/1ps \
            --top-module mbist_tb -F "$file_list" "$cell_model" "$@" "+period_ns=$period_ns"
    done
fi

echo "passed $passed, failed $failed"
if [ "$failed" -ne 0 ]; then
    echo "misses:$misses"
    exit 1
fi
