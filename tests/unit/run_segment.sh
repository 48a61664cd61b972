#!/bin/sh
# Segment engine test at every accepted lane count
root=$(cd "$(dirname "$0")/../.." && pwd)
lane_counts=${PACKER_LANES:-"2 3 4"}
seed=${SEED:-1}
threads=${BENCH_THREADS:-2}
files=$(sed "s|^|$root/|" "$root/rtl/segment/files.f")
failed=""

for lanes in $lane_counts; do
  build=$root/build/segment_rtl/lanes_$lanes
  mkdir -p "$build"

  # Build with this lane count
  echo "Building the segment test with $lanes packer lanes and seed $seed in $build"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-INITIALDLY -j "$threads" \
      -GPACKER_LANES="$lanes" -GSEED="$seed" --top-module segment_tb -Mdir "$build" \
      "$root/tb/models/asap7_cells.sv" "$root/tb/models/fakeram_256x64.sv" \
      $files "$root/tests/unit/segment_tb.sv" > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "FAIL segment test with $lanes lanes did not build"
    failed="$failed $lanes"
    continue
  fi

  # Run and keep the log
  echo "Running the segment test with $lanes lanes"
  if "$build/Vsegment_tb" > "$build/run.log" 2>&1 && grep -q '^SEGMENT PASS' "$build/run.log"; then
    grep '^FIGURE\|passed, ' "$build/run.log"
    echo "PASS segment test with $lanes lanes"
  else
    grep '^FAIL' "$build/run.log" | head -20
    tail -3 "$build/run.log"
    echo "FAIL segment test with $lanes lanes, log in $build/run.log"
    failed="$failed $lanes"
  fi
done

if [ -n "$failed" ]; then
  echo "segment test failed with lanes:$failed"
  exit 1
fi
echo "segment test passed with lanes: $lane_counts"
