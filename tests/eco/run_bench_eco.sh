#!/usr/bin/env bash
# Testbench on the ECO's RTL
set -eu
cd "$(dirname "$0")/../.."

# Patch a copy of rtl/
make --no-print-directory eco-rtl

# Run every test on the copy, with no known miss
echo "testbench on the patched copy in build/eco"
BENCH_RTL_ROOT=build/eco BENCH_DIR=build/bench_eco BENCH_KNOWN_MISSES= tb/run_bench.sh
