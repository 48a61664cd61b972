#!/usr/bin/env bash
# Four-state simulation of the control outputs after reset
set -u
cd "$(dirname "$0")/.."

build_dir=build/bench/four_state
log="$build_dir/sim.log"
mkdir -p "$build_dir"

# Collect the design files of every level, each once, and the bench files
sed -e 's|//.*||' -e 's|#.*||' rtl/top/files.f rtl/segment/files.f rtl/merge/files.f tb/bench.f \
  | awk 'NF && !seen[$1]++ { print $1 }' > "$build_dir/files.f"

# Run the short bench run in four states, registers and memories starting unknown
echo "four-state run: poppy sim +test=four_state"
poppy sim -f "$build_dir/files.f" --top dso_tb --timescale 1ns/1ps --threads 2 --seed 1 +test=four_state > "$log" 2>&1
status=$?

# Judge the bench verdict, not the simulator's own notes
verdict=$(grep -v '^poppy:' "$log" | grep -v '^\s*$' | tail -n 1)
unknown=$(grep -c 'unknown' "$log")
echo "simulator exit $status, bench verdict '$verdict', $unknown reports of unknown outputs"
grep -m 5 'unknown' "$log"
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$unknown" -ne 0 ]; then
  echo "four-state check FAILED (log in $log)"
  exit 1
fi
echo "four-state check passed: desc_ready, ba_ready, hreadyout, hresp, phy_tx_valid and scan_out known after reset"
