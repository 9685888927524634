#!/bin/sh
# Segmenter unit bench

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/segmenter}
cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
file_list=$repo/tests/unit/segmenter_tb.f
# Each run is name:case:options, the options separated by commas
runs="r2_tails:r2_tails: residues:residues: adjacent_tails:adjacent_tails: overlap:overlap: one_context:one_context:
gap1:gap1: gap2:gap2: gap3:gap3: small:small: workload:workload:+min_rate=0.995 violations:violations: busy:busy:
bist:bist: stall_random:workload:+stall=20 stall_residues:residues:+stall=30 stall_burst:adjacent_tails:+stall_burst=9
late_word:r2_tails:+word_delay=2 late_word_workload:workload:+word_delay=1 reset:one_context:+reset_at=60
reset_workload:workload:+reset_at=300 long_tail:long_tail: long_tail_stall1:long_tail:+stall_last=1
long_tail_stall2:long_tail:+stall_last=2 r2_stall2:r2_tails:+stall_last=2 overlap_stall2:overlap:+stall_last=2
workload_stall2:workload:+stall_last=2"

# Holds of the payload port ahead of last beats, and the segment rate around them
runs="$runs held_slot_chain_stall2:held_slot_chain:+stall_last=2,+stall_tid=1
held_slots_idle_stall2:held_slots_idle:+stall_last=2,+stall_tid=1
gaps_in_chain_stall2:gaps_in_chain:+stall_last=2,+stall_tid=1
serial:serial:+min_rate=0.995
short_two_beat_stall2:short_two_beat:+stall_last=2,+stall_tid=4
early_split_stall2:early_split:+stall_last=2,+stall_tid=1
one_beat_chain_stall2:one_beat_chain:+stall_last=2,+stall_tid=6
padding:padding:
padding_stall_burst:padding:+stall_burst=9
held_last_unknown:held_last_unknown:+min_rate=0.995,+rate_tid=1
held_last_three:held_last_three:+min_rate=0.995,+rate_tid=1
serial_single_tail:serial_single_tail:+min_rate=0.995
mss128_contexts:mss128_contexts:+min_rate=0.995
stall_gap_stall2:stall_gap:+stall_mask=5,+stall_tid=1
short_responses:short_responses:+min_rate=0.995
waited_two_beat:waited_two_beat:+refuse_tids=3f,+edge_check
long_carry:long_carry:+min_carries=4"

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
    if "$@" >"$log" 2>&1 && grep -q "segmenter: [0-9]* passed, 0 failed" "$log"; then
        judge_run segmenter "$simulator" "$name" 0 "$log"
    else
        judge_run segmenter "$simulator" "$name" 1 "$log"
    fi
}

# Regenerate the cases from the reference model
echo "generate cases"
python3 "$repo/tests/cases/segmenter_cases.py" | sed "s/^/  /"

# Build the two-state model
echo "build Verilator model in $build/verilator"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN --top-module segmenter_tb -F "$file_list" "$cell_model" \
        --Mdir "$build/verilator" -o segmenter_tb >"$build/verilator_build.log" 2>&1; then
    echo "  Verilator build failed, see $build/verilator_build.log"
    exit 1
fi

# Only the plain workload run holds the segment rate to its limit
cd "$repo"
for run in $runs; do
    name=${run%%:*}
    rest=${run#*:}
    case_name=${rest%%:*}
    options=$(echo "${rest#*:}" | tr ',' ' ')
    run_one verilator "$name" "$build/verilator_$name.log" "$build/verilator/segmenter_tb" \
        "+case=tests/cases/segmenter_$case_name.txt" $options
done

# The invariant check must fail where it expects the opposite, naming both invariants
echo "run verilator invariants_inverted, which must fail"
inverted_log=$build/verilator_invariants_inverted.log
if "$build/verilator/segmenter_tb" +case=tests/cases/segmenter_r2_tails.txt +invariant_inverted >"$inverted_log" 2>&1; then
    echo "  the inverted invariant check passed, see $inverted_log"
    failed=$((failed + 1))
    misses="$misses verilator:invariants_inverted"
elif [ "$(grep -c "^CHECK invariants (inverted): [1-9][0-9]* of" "$inverted_log")" -ne 2 ]; then
    echo "  the inverted invariant check failed without naming both invariants, see $inverted_log"
    failed=$((failed + 1))
    misses="$misses verilator:invariants_inverted"
else
    passed=$((passed + 1))
    grep "^CHECK invariants" "$inverted_log" | sed "s/^/  /"
fi

# The carry count must fail where it asks for one more carry than the case makes
echo "run verilator long_carry_short, which must fail"
short_log=$build/verilator_long_carry_short.log
if "$build/verilator/segmenter_tb" +case=tests/cases/segmenter_long_carry.txt +min_carries=5 >"$short_log" 2>&1; then
    echo "  the carry count passed asking for 5, see $short_log"
    failed=$((failed + 1))
    misses="$misses verilator:long_carry_short"
elif ! grep -q "^CHECK 4 sizing requests carry out of the low 14 bits, 5 asked" "$short_log"; then
    echo "  the carry count failed without its figures, see $short_log"
    failed=$((failed + 1))
    misses="$misses verilator:long_carry_short"
else
    passed=$((passed + 1))
    grep "^CHECK" "$short_log" | sed "s/^/  /"
fi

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
        case_name=${rest%%:*}
        options=$(echo "${rest#*:}" | tr ',' ' ')
        run_one four-state "$name" "$build/four_state_$name.log" sh -c \
            "$FOUR_STATE_SIM -F '$file_list' '$cell_model' --top segmenter_tb +case=tests/cases/segmenter_$case_name.txt $options"
    done
fi

check_listed segmenter "$(for run in $runs; do printf '%s ' "${run%%:*}"; done)"
close_runs
