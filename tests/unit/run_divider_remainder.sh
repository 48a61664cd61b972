#!/bin/sh
# Divider remainder check, on the rate table and on a rate that must fail it
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/segment_rtl/divider_remainder}
mkdir -p "$build"

# Build with the optimizer on, since the run steps the divider through 29 million totals
echo "Building the divider remainder check in $build"
verilator --binary --timing -O3 -Wno-fatal -Wno-INITIALDLY -Wno-WIDTHEXPAND -j 2 -MAKEFLAGS "OPT_FAST=-O2" \
  --top-module seg_divider_remainder_tb -Mdir "$build" \
  "$root/rtl/dso_pkg.sv" \
  "$root/rtl/segment/seg_pkg.sv" \
  "$root/rtl/segment/seg_divider.sv" \
  "$root/tests/unit/seg_divider_remainder_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "Divider remainder check did not build"
  exit 1
}

# Run every legal table entry, which must leave a remainder at every total
echo "Running the divider remainder check on the rate table"
"$build/Vseg_divider_remainder_tb" > "$build/table.log" 2>&1
grep -v '^- ' "$build/table.log"
if ! grep -q '^REMAINDER PASS' "$build/table.log"; then
  echo "FAIL divider remainder check on the rate table"
  exit 1
fi

# Run 16 bits a symbol, for which every total divides exactly, and expect a failure
echo "Running the divider remainder check on 16 bits a symbol, which must fail"
"$build/Vseg_divider_remainder_tb" +ndbps=16 > "$build/bad.log" 2>&1
grep -v '^- ' "$build/bad.log" | head -4
if ! grep -q '^REMAINDER FAIL' "$build/bad.log" || ! grep -q '^FAIL rate 16, used 80: 5 symbols' "$build/bad.log"; then
  echo "FAIL divider remainder check passed a rate with zero remainders"
  exit 1
fi
echo "PASS divider remainder check"
