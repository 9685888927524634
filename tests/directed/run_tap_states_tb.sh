#!/usr/bin/env bash
# TAP pause-state and MBIST_CTRL bench in Verilator, built and run by run_bench.sh with the same options
exec "$(dirname "$0")/run_bench.sh" tap_states "$@"
