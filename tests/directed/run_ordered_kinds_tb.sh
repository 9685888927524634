#!/usr/bin/env bash
# Ordered-operation kinds bench in Verilator, built and run by run_bench.sh with the same options
exec "$(dirname "$0")/run_bench.sh" ordered_kinds "$@"
