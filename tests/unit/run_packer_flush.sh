#!/bin/sh
# Packer flush proof at two lanes, and its counterexample at four
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/segment_rtl/packer_flush}
rm -rf "$build"
mkdir -p "$build"

# The proof's file list is relative to its own folder
cd "$root/tests/unit" || exit 1

# Prove that no lane decides for a closed aggregate at the frozen lane count
echo "Proving the packer flush property at two lanes in $build"
timeout 600 sby -f -d "$build/prove" packer_flush.sby prove > "$build/prove.log" 2>&1
grep 'summary\|DONE' "$build/prove.log" | sed 's/^SBY *[0-9:]* *//'
if [ "$(cut -d" " -f1 "$build/prove/status" 2>/dev/null)" != "PASS" ]; then
  echo "FAIL packer flush proof at two lanes"
  exit 1
fi

# Check four lanes, where a lane holds a descriptor of a closed aggregate, so the property fails
echo "Checking four lanes, where the property must fail"
timeout 600 sby -f -d "$build/bad" packer_flush.sby bad > "$build/bad.log" 2>&1
grep 'summary\|DONE' "$build/bad.log" | sed 's/^SBY *[0-9:]* *//'
if [ "$(cut -d" " -f1 "$build/bad/status" 2>/dev/null)" != "FAIL" ] || ! grep -q 'failed assertion.*seg_packer_flush_check.sv' "$build/bad.log"; then
  echo "FAIL the packer flush check found no counterexample at four lanes"
  exit 1
fi
echo "PASS packer flush proof"
