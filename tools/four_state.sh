#!/usr/bin/env bash
# Four-state simulation of the control outputs after reset
set -u
cd "$(dirname "$0")/.."

rtl_root=${1:-rtl}
build_dir=${2:-build/bench/four_state}
log="$build_dir/sim.log"
for list in top segment merge; do
  if [ ! -f "$rtl_root/$list/files.f" ]; then
    echo "four-state check FAILED: $rtl_root/$list/files.f is missing"
    exit 1
  fi
done
mkdir -p "$build_dir"

# Collect the design files of every level, each once, and the bench files. A copy of the RTL
# elsewhere, such as a patched one, keeps the lists' paths, which start at rtl/.
[ "$rtl_root" = rtl ] || echo "design files from $rtl_root"
sed -e 's|//.*||' -e 's|#.*||' -e "s|^\(\s*\)rtl/|\1$rtl_root/|" \
  "$rtl_root"/top/files.f "$rtl_root"/segment/files.f "$rtl_root"/merge/files.f tb/bench.f \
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
