#!/bin/sh
# Partition outputs that the top must leave unread, on the top and on a top that reads one
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unread_ports}
unread="segment_engine.done_station"
case_dir=$root/tests/cases/unread_ports_bad
mkdir -p "$build"
cd "$root" || exit 1

list() {
  sed -e 's|//.*||' -e 's|#.*||' "$@" | awk 'NF && !seen[$1]++ { print $1 }'
}

# Read a top with the partitions as black boxes and write its netlist
netlist() {
  yosys -q -l "$build/$1.log" -p "read_verilog -sv -lib tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv \
      tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv; \
    read_slang --top dso_scheduler --blackboxed-module segment_engine --blackboxed-module ack_merge $2; \
    hierarchy -top dso_scheduler; proc; opt_clean; write_json $build/$1.json" > /dev/null 2>&1
}

# Check the top
echo "Reading the top with both partitions as black boxes"
if ! netlist top "$(list rtl/segment/files.f rtl/merge/files.f rtl/top/files.f | tr '\n' ' ')"; then
  tail -20 "$build/top.log"
  echo "FAIL the top did not read"
  exit 1
fi
echo "Checking that the top leaves $unread unread"
if ! tclsh tests/unit/unread_ports.tcl "$build/top.json" dso_scheduler "$unread"; then
  echo "FAIL unread port check on the top"
  exit 1
fi

# Check a top that registers done_station, which must fail
echo "Checking the bad case, a top that reads done_station"
if ! netlist bad "$(list rtl/segment/files.f | tr '\n' ' ') $case_dir/dso_scheduler.sv"; then
  tail -20 "$build/bad.log"
  echo "FAIL the bad case did not read"
  exit 1
fi
tclsh tests/unit/unread_ports.tcl "$build/bad.json" dso_scheduler "$unread" > "$build/bad.txt"
status=$?
sed 's/^/  /' "$build/bad.txt"
if [ $status -eq 0 ] || ! grep -q -F -f "$case_dir/expected" "$build/bad.txt"; then
  echo "FAIL the check passed a top that reads done_station"
  exit 1
fi
echo "PASS unread port check"
