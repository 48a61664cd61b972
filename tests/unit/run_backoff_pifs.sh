#!/bin/sh
# PIFS idle at zero SIFS and slot, on the real RTL and on a mutated medium
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BACKOFF_PIFS_BUILD:-$root/build/seg_backoff_pifs}
rm -rf "$build"
mkdir -p "$build"

# Copy the medium with bit 2 of the idle count forced to 1 in the nonzero test of pifs_idle
mutant=$build/seg_backoff_medium_mutant.sv
sed "s/assign pifs_idle = idle_count != '0 \&\&/assign pifs_idle = (idle_count | 8'h04) != '0 \&\&/" \
  "$root/rtl/segment/seg_backoff_medium.sv" > "$mutant"
if [ "$(grep -c "(idle_count | 8'h04) != '0" "$mutant")" != 1 ]; then
  echo "run_backoff_pifs: FAIL the mutant edit did not apply to $mutant"
  exit 1
fi

build_tb() {
  name=$1
  medium=$2
  verilator --binary --timing -j 1 -Wno-fatal --top-module seg_backoff_pifs_tb \
    --Mdir "$build/$name" -o seg_backoff_pifs_tb \
    "$root/rtl/dso_pkg.sv" \
    "$root/rtl/segment/seg_backoff_lane.sv" \
    "$medium" \
    "$root/rtl/segment/seg_backoff.sv" \
    "$root/tests/unit/seg_backoff_pifs_tb.sv" > "$build/$name.build.log" 2>&1
}

echo "run_backoff_pifs: build on the real and the mutated medium in $build"
build_tb real "$root/rtl/segment/seg_backoff_medium.sv" &
real_job=$!
build_tb mutant "$mutant" &
mutant_job=$!
built=1
wait $real_job || { tail -20 "$build/real.build.log"; echo "run_backoff_pifs: FAIL build on the real RTL"; built=0; }
wait $mutant_job || { tail -20 "$build/mutant.build.log"; echo "run_backoff_pifs: FAIL build on the mutant"; built=0; }
[ $built = 1 ] || exit 1

# Run the real RTL, which must pass
echo "run_backoff_pifs: simulate the real RTL"
if ! "$build/real/seg_backoff_pifs_tb"; then
  echo "run_backoff_pifs: FAIL on the real RTL"
  exit 1
fi

# Run the mutant, which must fail on the busy secondary and on the first idle microsecond
echo "run_backoff_pifs: simulate the mutant, which must fail"
if "$build/mutant/seg_backoff_pifs_tb" > "$build/mutant.log" 2>&1; then
  cat "$build/mutant.log"
  echo "run_backoff_pifs: FAIL the mutant passed"
  exit 1
fi
grep 'FAIL' "$build/mutant.log" || true
for message in "FAIL: PIFS idle of the busy subchannel 1" "FAIL: 40 MHz request withheld in every cycle" \
    "FAIL: PIFS idle of subchannel 1 rises"; do
  if ! grep -q "$message" "$build/mutant.log"; then
    echo "run_backoff_pifs: FAIL \"$message\" missing on the mutant, log in $build/mutant.log"
    exit 1
  fi
done
echo "run_backoff_pifs: passed, the mutant fails"
