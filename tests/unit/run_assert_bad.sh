#!/bin/sh
# Segment engine assertions on bad inputs
root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=${ASSERT_BAD_BUILD:-$root/build/assert_bad}

# Leave every bad input out with ASSERT_BAD_CLEAN=1, which must make the check fail
clean=${ASSERT_BAD_CLEAN:-0}
failed=0

rm -rf "$build_root"
mkdir -p "$build_root"
if [ "$clean" = 1 ]; then
  echo "Bad inputs left out: every check below must fail"
fi

# Copy the RTL twice and make the bad edits
# The unit testbench takes every edit but the list write, and the segment retry test takes that one
# alone, because any of the others stops the whole engine before the packer writes two lists.
unit_rtl=$build_root/rtl_units
segment_rtl=$build_root/rtl_segment
mkdir -p "$unit_rtl" "$segment_rtl"
cp -r "$root/rtl" "$unit_rtl/"
cp -r "$root/rtl" "$segment_rtl/"

# Apply one sed edit and check that exactly one line took it
bad_edit() {
  file=$1/rtl/segment/$2
  what=$3
  expression=$4
  result=$5
  sed -i "$expression" "$file"
  if [ "$(grep -c "$result" "$file")" != 1 ]; then
    echo "FAIL the $what edit did not apply to $file"
    failed=1
  fi
}

if [ "$clean" != 1 ]; then
  echo "Making the bad edits in the copies of the RTL"
  # The retry unit's limit compare lets a count at the limit re-arm
  bad_edit "$unit_rtl" seg_retry.sv "limit compare" \
    's/end else if (resolve_retry\[entry\] >= resolve_limit) begin/end else if (resolve_retry[entry] > resolve_limit) begin/' \
    'resolve_retry\[entry\] > resolve_limit'
  # A list write keeps the retried mark of the entry that it replaces
  bad_edit "$unit_rtl" seg_retry.sv "retried mark" \
    "s/retried_bank\[entry\] <= 1'b0;/retried_bank[entry] <= retried_bank[entry];/" \
    'retried_bank\[entry\] <= retried_bank\[entry\];'
  # The turn moves by one subchannel instead of by the lane count
  bad_edit "$unit_rtl" seg_packer.sv "turn step" \
    "s/assign rotation = 2'(turn) << FIXED_BITS;/assign rotation = 2'(turn);/" \
    "assign rotation = 2'(turn);"
  # A new aggregate keeps the words of the last one
  bad_edit "$unit_rtl" seg_packer.sv "aggregate words" \
    "s/agg_words\[sub\] <= '0;/agg_words[sub] <= agg_words[sub];/" \
    'agg_words\[sub\] <= agg_words\[sub\];'
  # The slot timer runs on every idle tick, AIFS included
  bad_edit "$unit_rtl" seg_backoff_lane.sv "slot timer" \
    's/end else if (aifs_done) begin/end else if (!timer_end) begin/' \
    'end else if (!timer_end) begin'
  # The packer gives lane 1's list write lane 0's subchannel whenever lane 0 writes too
  bad_edit "$segment_rtl" seg_packer.sv "list write" \
    's/lane_write_sub\[lane\] <= decide_sub\[lane\];/lane_write_sub[lane] <= (accept[0] | drop[0]) ? decide_sub[0] : decide_sub[lane];/' \
    'lane_write_sub\[lane\] <= (accept\[0\]'
fi

# Build the unit testbench on the edited and on the real RTL
unit_files="rtl/dso_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x64.sv rtl/segment/seg_pkg.sv
  rtl/segment/seg_retry.sv rtl/segment/seg_ring.sv rtl/segment/seg_pad.sv rtl/segment/seg_rate_table.sv
  rtl/segment/seg_lane.sv rtl/segment/seg_txop.sv rtl/segment/seg_divider.sv rtl/segment/seg_packer.sv
  rtl/segment/seg_backoff_lane.sv"

build_units() {
  rtl_root=$1
  build=$2
  files=$(for file in $unit_files; do printf '%s ' "$rtl_root/$file"; done)
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-INITIALDLY -j 1 \
    --top-module segment_assert_tb -Mdir "$build" \
    "$root/tb/models/asap7_cells.sv" "$root/tb/models/fakeram_256x64.sv" $files \
    "$root/tests/unit/segment_assert_tb.sv" > "$build.log" 2>&1
}

echo "Building the unit testbench on the edited and the real RTL"
build_units "$unit_rtl" "$build_root/units_bad" &
bad_job=$!
build_units "$root" "$build_root/units_real" &
real_job=$!

# Build the segment retry test on the edited packer, two lanes
echo "Building the segment retry test on the edited packer"
segment_files=$(sed "s|^|$segment_rtl/|" "$root/rtl/segment/files.f")
segment_build=$build_root/segment_bad
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-INITIALDLY -j 2 \
    -GPACKER_LANES=2 --top-module segment_retry_tb -Mdir "$segment_build" \
    "$root/tb/models/asap7_cells.sv" "$root/tb/models/fakeram_256x64.sv" \
    $segment_files "$root/tests/unit/segment_retry_tb.sv" > "$segment_build.log" 2>&1; then
  tail -20 "$segment_build.log"
  echo "FAIL the segment retry test did not build"
  failed=1
fi
if ! wait $bad_job; then
  tail -20 "$build_root/units_bad.log"
  echo "FAIL the unit testbench did not build on the edited RTL"
  failed=1
fi
if ! wait $real_job; then
  tail -20 "$build_root/units_real.log"
  echo "FAIL the unit testbench did not build on the real RTL"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "assertion check failed"
  exit 1
fi

# Run one check and look for its message
# Errors do not stop the run, so that a message is found behind any other that the bad input causes.
run_unit_check() {
  build=$1
  name=$2
  shift 2
  log=$build.$name.log
  "$build/Vsegment_assert_tb" +check="$name" +verilator+error+limit+1000 "$@" > "$log" 2>&1
  if ! grep -q '^UNIT CHECK DONE' "$log"; then
    tail -5 "$log"
    echo "FAIL check $name did not finish, log in $log"
    return 2
  fi
  return 0
}

# Each unit check, the message that its bad input must raise, and the number of source lines that
# must raise it when that is more than one
checks="first_sn|first sequence number of subchannel 2 moved under sent or dropped entries
overwrite|slot list entry overwritten
nonzero_offset|aggregate opened at a nonzero offset
retry_overflow|retry count of entry 0 of list 1 overflows
unpack_change|slot list of subchannel 0 unpacked while it changes
resolve_write|slot list written while resolving
two_stations|acknowledgements of two stations pending on one subchannel
ring_full|ring written while full
ring_empty|ring retired while empty
negative_pad|negative pad on subchannel 0
pad_overlap|pad started during the slots of another group
end_changed|common end changed while padding
turning_hold|turning lane asked to hold
turning_hold|turning lane held
skid_overflow|lane skid overflow
unsettled_grant|subchannel 0 granted before its total settled
ac_changed|subchannel 0 resolved with another access category
retried_sent|sent entry 0 of list 1 marked as retried
resolve_report|completion reported while resolving
lane_residue|lane [01] decided subchannel [0-3]|2
empty_words|empty aggregate on subchannel [0-3] holds [1-9][0-9]* words
slot_range|slot timer passed the longest slot
aifs_timer|slot timer ran during AIFS"

bad_flag=""
if [ "$clean" = 1 ]; then
  bad_flag=+clean
fi
while IFS='|' read -r name message places; do
  echo "Running unit check $name"
  if ! run_unit_check "$build_root/units_bad" "$name" $bad_flag; then
    failed=1
    continue
  fi
  # Count the source lines that raised the message
  raised=$(grep "$message" "$build_root/units_bad.$name.log" | grep -o '%Error: [^ ]*:[0-9]*:' | sort -u | wc -l)
  if [ "$raised" -ge "${places:-1}" ]; then
    echo "PASS $name: \"$message\" on the bad input, from $raised source line(s)"
  else
    grep '%Error' "$build_root/units_bad.$name.log" | head -5
    echo "FAIL $name: \"$message\" missing on the bad input, log in $build_root/units_bad.$name.log"
    failed=1
  fi
  if ! run_unit_check "$build_root/units_real" "$name" +clean; then
    failed=1
    continue
  fi
  if grep -q '%Error' "$build_root/units_real.$name.log"; then
    grep '%Error' "$build_root/units_real.$name.log" | head -5
    echo "FAIL $name: an assertion fired on the legal input, log in $build_root/units_real.$name.log"
    failed=1
  else
    echo "PASS $name: no assertion on the legal input"
  fi
done <<EOF
$checks
EOF

# Run the segment retry test on the edited packer
# Its four-subchannel group packs subchannels 0 and 1 in the same cycles. The real packer passes this
# test in run_segment_retry.sh with no assertion.
echo "Running the segment retry test on the edited packer"
segment_log=$segment_build.run.log
"$segment_build/Vsegment_retry_tb" +verilator+error+limit+1000 > "$segment_log" 2>&1
if ! grep -q '^SEGMENT RETRY DONE' "$segment_log"; then
  tail -5 "$segment_log"
  echo "FAIL the segment retry test did not finish on the edited packer, log in $segment_log"
  failed=1
fi

# Both messages must appear: the packer's own, and the list entry lost with it, whose ring slot retires
for message in "lanes 0 and 1 wrote list [0-3] together" "ring [0-3] retired slot [0-9]* of list entry [0-9]*"; do
  if grep -q "$message" "$segment_log"; then
    echo "PASS packer: \"$(grep -o "$message" "$segment_log" | head -1)\" on the bad input"
  else
    grep '%Error' "$segment_log" | head -5
    echo "FAIL packer: \"$message\" missing on the bad input, log in $segment_log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "assertion check failed"
  exit 1
fi
echo "assertion check passed"
