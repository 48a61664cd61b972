#!/bin/sh
# Segment engine retry and packing test at every accepted lane count
root=$(cd "$(dirname "$0")/../.." && pwd)
lane_counts=${PACKER_LANES:-"2 3 4"}
threads=${BENCH_THREADS:-2}
rtl_root=${SEGMENT_RTL:-$root}
files=$(sed "s|^|$rtl_root/|" "$root/rtl/segment/files.f")
build_root=${SEGMENT_RETRY_BUILD:-$root/build/segment_retry}
misses=$root/tests/unit/segment_retry_misses
failed=""

if [ ! -f "$misses" ]; then
  echo "known-miss list $misses is missing"
  exit 1
fi

for lanes in $lane_counts; do
  build=$build_root/lanes_$lanes
  mkdir -p "$build"

  # Build with this lane count
  echo "Building the segment retry test with $lanes packer lanes in $build"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-INITIALDLY -j "$threads" \
      -GPACKER_LANES="$lanes" --top-module segment_retry_tb -Mdir "$build" \
      "$root/tb/models/asap7_cells.sv" "$root/tb/models/fakeram_256x64.sv" \
      $files "$root/tests/unit/segment_retry_tb.sv" > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "FAIL segment retry test with $lanes lanes did not build"
    failed="$failed $lanes"
    continue
  fi

  # Run and keep the log
  echo "Running the segment retry test with $lanes lanes"
  log=$build/run.log
  "$build/Vsegment_retry_tb" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^SEGMENT RETRY DONE' "$log" || grep -q '%Error' "$log"; then
    grep '^FAIL\|%Error' "$log" | head -20
    tail -3 "$log"
    echo "FAIL segment retry test with $lanes lanes did not finish, log in $log"
    failed="$failed $lanes"
    continue
  fi

  # Compare the failed cases with the known misses
  lane_failed=0
  for name in $(grep '^CASE FAIL' "$log" | awk '{print $3}'); do
    reason=$(awk -v name="$name" '$1 == name { $1 = ""; sub(/^ /, ""); print }' "$misses")
    if [ -n "$reason" ]; then
      echo "MISS case $name (listed: $reason)"
    else
      echo "FAIL case $name"
      lane_failed=1
    fi
  done
  for name in $(grep -v '^#' "$misses" | awk 'NF { print $1 }'); do
    if ! grep -q "^CASE FAIL $name\$" "$log"; then
      echo "FAIL case $name is listed as a known miss but did not fail"
      lane_failed=1
    fi
  done
  grep '^FAIL' "$log" | head -40
  grep '^CASE\|passed, ' "$log"
  if [ $lane_failed -eq 0 ]; then
    echo "PASS segment retry test with $lanes lanes"
  else
    echo "FAIL segment retry test with $lanes lanes, log in $log"
    failed="$failed $lanes"
  fi
done

if [ -n "$failed" ]; then
  echo "segment retry test failed with lanes:$failed"
  exit 1
fi
echo "segment retry test passed with lanes: $lane_counts"
