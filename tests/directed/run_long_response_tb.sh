#!/usr/bin/env bash
# Long read response bench in Verilator, built and run by run_bench.sh with the same options
exec "$(dirname "$0")/run_bench.sh" long_response "$@"
