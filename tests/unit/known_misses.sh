# Listed misses of the unit benches, read by their run scripts

misses_file=$repo/tests/unit/known_misses.txt
listed_failed=""
listed_count=0

# Print the line of known_misses.txt that lists run $2 of bench $1
listed_miss() {
    grep -E "^$1[[:space:]]+$2[[:space:]]" "$misses_file" 2>/dev/null | head -n 1
}

# Judge one finished run: $1 bench, $2 simulator, $3 run, $4 0 when the run passed, $5 its log
judge_run() {
    listing=$(listed_miss "$1" "$3")
    if [ "$4" -eq 0 ] && [ -z "$listing" ]; then
        passed=$((passed + 1))
        grep "^FIGURE" "$5" | sed "s/^/  /"
    elif [ "$4" -eq 0 ]; then
        failed=$((failed + 1))
        misses="$misses $2:$3"
        echo "  passed, but known_misses.txt lists it as a miss: $listing"
        grep "^FIGURE" "$5" | sed "s/^/  /"
    elif [ -n "$listing" ]; then
        listed_count=$((listed_count + 1))
        listed_failed="$listed_failed $2:$3"
        echo "  failed as listed (finding $(echo "$listing" | awk '{print $3}')), see $5"
        grep -E "^FIGURE|^received|LATENCY|rate below|overflow|ERROR|CHECK" "$5" | head -8 | sed "s/^/  /"
    else
        failed=$((failed + 1))
        misses="$misses $2:$3"
        echo "  failed, see $5"
        grep -E "Error|ERROR|CHECK|MISMATCH|LATENCY|expected|rate below" "$5" | head -5 | sed "s/^/  /"
    fi
}

# Fail every listed run of bench $1 that is not among runs $2, so that the list stays true
check_listed() {
    for name in $(awk -v bench="$1" '$1 == bench {print $2}' "$misses_file" 2>/dev/null); do
        case " $2 " in
            *" $name "*) ;;
            *)
                echo "known_misses.txt lists $1 run $name, which does not exist"
                failed=$((failed + 1))
                misses="$misses listed:$name"
                ;;
        esac
    done
}

# Close a run script: the listed misses by name, then the count
close_runs() {
    if [ -n "$listed_failed" ]; then
        echo "listed misses, $listed_count runs:$listed_failed"
    fi
    if [ -n "$misses" ]; then
        echo "misses:$misses"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
