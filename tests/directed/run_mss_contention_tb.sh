#!/usr/bin/env bash
# MSS clamp and transmit-bank contention bench in Verilator, built and run by run_bench.sh with the same options
exec "$(dirname "$0")/run_bench.sh" mss_contention "$@"
