#!/bin/sh
# Packer flush proof at two lanes, and its counterexamples
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/segment_rtl/packer_flush}
rm -rf "$build"
mkdir -p "$build"

# Check one task of the proof and keep its verdict
# Every task has a time-out, and a task that times out has no status, so it fails.
run_task() {
  timeout 300 sby -f -d "$build/$1" packer_flush.sby "$1" > "$build/$1.log" 2>&1
  grep 'summary\|DONE' "$build/$1.log" | sed 's/^SBY *[0-9:]* *//'
  verdict=$(cut -d" " -f1 "$build/$1/status" 2>/dev/null)
}

# The proof's file list is relative to its own folder
cd "$root/tests/unit" || exit 1

# Prove that no lane decides for a closed aggregate at two lanes
echo "Proving the packer flush property at two lanes by k-induction in $build"
run_task prove
if [ "$verdict" != "PASS" ]; then
  echo "FAIL packer flush proof at two lanes"
  exit 1
fi

# Let a closed subchannel issue reads at two lanes, so the same proof must fail
echo "Checking two lanes with closed subchannels issuing, where the proof must fail"
PACKER_CLOSED_ISSUE=$build/seg_packer_closed_issue.sv
export PACKER_CLOSED_ISSUE
python3 - "$root/rtl/segment/seg_packer.sv" "$PACKER_CLOSED_ISSUE" <<'PYTHON' || { echo "FAIL the closed term of can_issue was not found once in seg_packer.sv"; exit 1; }
import sys
text = open(sys.argv[1]).read()
old = "pack_enable[sub] & ~seal[sub] & ~agg_closed[sub] & ~ring_write[sub]"
if text.count(old) != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text.replace(old, "pack_enable[sub] & ~seal[sub] & ~ring_write[sub]"))
PYTHON
run_task closed_issue
if [ "$verdict" != "FAIL" ] || ! grep -q 'failed assertion.*seg_packer_flush_check.sv' "$build/closed_issue.log"; then
  echo "FAIL the packer flush proof found no counterexample with closed subchannels issuing"
  exit 1
fi

# Check four lanes, where a lane holds a descriptor of a closed aggregate, so the property fails
echo "Checking four lanes, where the property must fail"
run_task bad
if [ "$verdict" != "FAIL" ] || ! grep -q 'failed assertion.*seg_packer_flush_check.sv' "$build/bad.log"; then
  echo "FAIL the packer flush check found no counterexample at four lanes"
  exit 1
fi
echo "PASS packer flush proof"
