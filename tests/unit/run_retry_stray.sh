#!/usr/bin/env bash
# Proofs that stray retry beats change nothing at the segments
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/retry_stray
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1
status=0

# ABC can hang where TERM is unset and TMPDIR is long, so keep TMPDIR short
export TMPDIR=/tmp

# Copy a file with one text replaced, and stop when the text is not there exactly once
edit() {
  python3 - "$@" <<'PYTHON' || { echo "run_retry_stray: $2 not made, the text to change was not found once"; exit 1; }
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(1)
open(target, "w").write(text.replace(old, new))
PYTHON
}

# Take the sources and the bench's clock gate model
cp "$root/rtl/dso_pkg.sv" "$root/rtl/segment/seg_pkg.sv" "$root/rtl/common/clock_gate.sv" \
   "$root/rtl/merge/ack_merge_retry_out.sv" "$root/rtl/top/retry_router.sv" "$root/rtl/segment/seg_retry.sv" \
   "$root/tests/unit/retry_stray_merge.sv" "$root/tests/unit/retry_stray_segment.sv" .
awk '/^module ICGx1_ASAP7_75t_L/ { on = 1 } on { print } on && /^endmodule/ { exit }' \
  "$root/tb/models/asap7_cells.sv" > icg.sv
grep -q '^endmodule' icg.sv || { echo "run_retry_stray: no clock gate model in tb/models/asap7_cells.sv"; exit 1; }

# Make the retry outputs to compare with the real one
edit ack_merge_retry_out.sv stuck.sv "module ack_merge_retry_out" "module ack_merge_retry_out_other"
edit stuck.sv stuck.sv "beats_left <= beats_left - 3'd1;" "beats_left <= (beats_left | 3'b010) - 3'd1;"
edit ack_merge_retry_out.sv short.sv "module ack_merge_retry_out" "module ack_merge_retry_out_other"
edit short.sv short.sv "beats_left <= 3'd4;" "beats_left <= 3'd3;"

# Make a retry unit that takes a fifth beat, and a filter that drops headers
edit seg_retry.sv seg_retry_long.sv "if (beat_count == 3'd3) begin" "if (beat_count == 3'd4) begin"
edit retry_stray_segment.sv retry_stray_segment_bad.sv "retry_valid & (retry_first | collecting)" "retry_valid & collecting"

# Check a property with the formal tool and compare its verdict
prove() {
  local name=$1 expected=$2 top=$3 files=$4 script=$5 verdict
  {
    printf '[options]\nmode prove\nmulticlock on\n\n[engines]\nabc pdr\n\n[script]\n'
    printf 'read_slang --ignore-assertions %s\n' "$files"
    printf '%b\n' "$script"
    printf '\n[files]\n'
    for file in $files $top; do echo "$work/$file"; done
  } > "$name.sby"
  sby -f "$name.sby" > "$name.log" 2>&1
  verdict=$(cat "$name/status" 2>/dev/null | awk '{ print $1 }')
  report "$name" "$expected" "${verdict:-ERROR}"
}

# Prove two retry units the same from a start of zeros
# Every register of both units becomes a compared port, so the claim holds all registers equal,
# which is inductive where the outputs alone are not. The first step from the start is proved on the
# miter, and every later step by the equivalence cells, each proved over two steps of its cone with
# the other compared signals as cut points. A model found on the miter is a counterexample.
equivalent() {
  local name=$1 expected=$2 wrapper=$3 unit=$4 verdict
  mkdir -p "$name"
  cat > "$name/miter.ys" <<YOSYS
read_slang --ignore-assertions $work/icg.sv $work/dso_pkg.sv $work/seg_pkg.sv $work/clock_gate.sv $work/$unit
read_verilog -sv $work/$wrapper
chparam -set REMOVE_STRAY 1 retry_stray_segment
rename retry_stray_segment stray_gate
read_verilog -sv $work/$wrapper
rename retry_stray_segment stray_gold
setattr -mod -unset top *
proc
flatten
cd stray_gate
connect -set collecting u_retry.collecting
cd stray_gold
connect -set collecting u_retry.collecting
cd
opt_clean
expose -dff stray_gold stray_gate
clk2fflogic
setundef -zero -init
opt_clean -purge
rename -hide w:* x:* %d
opt -fast
design -save copies
miter -equiv -flatten stray_gold stray_gate miter
hierarchy -top miter
sat -seq 1 -set-init-zero -prove trigger 0 miter
design -load copies
equiv_make stray_gold stray_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
YOSYS
  if ! timeout 600 yosys -ql "$name/yosys.log" "$name/miter.ys" > /dev/null 2>&1; then
    report "$name" "$expected" ERROR
    return
  fi
  if grep -q "SAT proof finished - model found: FAIL" "$name/yosys.log"; then verdict=FAIL
  elif grep -q "SAT proof finished - no model found: SUCCESS" "$name/yosys.log" &&
       grep -q "Equivalence successfully proven" "$name/yosys.log"; then verdict=PASS
  else verdict=UNDECIDED; fi
  report "$name" "$expected" "$verdict"
}

report() {
  if [ "$3" = "$2" ]; then
    echo "run_retry_stray: $1 $3 as expected"
  else
    echo "run_retry_stray: $1 $3, expected $2"
    status=1
  fi
}

# Merge partition and router: the stuck copy sends every real beat unchanged, and its other beats
# only to a segment that has had four beats since its last header
echo "run_retry_stray: merge output with beats_left[1] stuck at 1 in the decrement"
prove merge PASS retry_stray_merge.sv "icg.sv dso_pkg.sv clock_gate.sv ack_merge_retry_out.sv stuck.sv retry_router.sv" \
  "read_verilog -formal -sv retry_stray_merge.sv\nprep -top retry_stray_merge"
echo "run_retry_stray: merge output with four-beat lists (must fail)"
prove merge_short FAIL retry_stray_merge.sv "icg.sv dso_pkg.sv clock_gate.sv ack_merge_retry_out.sv short.sv retry_router.sv" \
  "read_verilog -formal -sv retry_stray_merge.sv\nprep -top retry_stray_merge"

# Retry unit: a beat that follows four beats of a list finds no list collected
echo "run_retry_stray: retry unit collects at most four beats after a header"
prove collect PASS retry_stray_segment.sv "icg.sv dso_pkg.sv seg_pkg.sv clock_gate.sv seg_retry.sv" \
  "read_verilog -formal -sv retry_stray_segment.sv\nchparam -set CHECK_STRAY 1 retry_stray_segment\nprep -top retry_stray_segment\nflatten\nconnect -set collecting u_retry.collecting\nopt_clean"
echo "run_retry_stray: retry unit that takes a fifth beat (must fail)"
prove collect_long FAIL retry_stray_segment.sv "icg.sv dso_pkg.sv seg_pkg.sv clock_gate.sv seg_retry_long.sv" \
  "read_verilog -formal -sv retry_stray_segment.sv\nchparam -set CHECK_STRAY 1 retry_stray_segment\nprep -top retry_stray_segment\nflatten\nconnect -set collecting u_retry.collecting\nopt_clean"

# Retry unit: beats outside a list, and the values of idle cycles, change no output
echo "run_retry_stray: retry unit with and without stray beats"
equivalent segment PASS retry_stray_segment.sv seg_retry.sv
echo "run_retry_stray: retry unit with its headers dropped (must fail)"
equivalent segment_headers FAIL retry_stray_segment_bad.sv seg_retry.sv

if [ $status -eq 0 ]; then
  echo "run_retry_stray: all proofs as expected"
else
  echo "run_retry_stray: FAILED"
fi
exit $status
