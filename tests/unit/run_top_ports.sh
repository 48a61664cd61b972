#!/usr/bin/env bash
# Build and run the top port rule tests in Verilator
# TOP_RTL_ROOT names the checkout whose rtl/ is tested (default this one); CASES picks runs by name.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=$(cd "${TOP_RTL_ROOT:-$root}" && pwd)
if [ "$rtl_root" = "$root" ]; then build=${BUILD_DIR:-$root/build/top_ports}
else build=${BUILD_DIR:-$root/build/top_ports_$(basename "$rtl_root")}; fi
threads=${TOP_PORTS_THREADS:-3}
if [ ! -d "$rtl_root/rtl" ]; then
  echo "no rtl/ in $rtl_root"
  exit 1
fi

# Runs: name, then plusargs. Controls pass on a design with the defects, so that a failure of the
# other runs is not the bench's own.
runs=(
  "stale_request +case=stale_request"
  "stale_request_control +case=stale_request_control"
  "stale_random_9 +case=stale_random +seed=9 +steps=4000 +print=0"
  "stale_random_2 +case=stale_random +seed=2 +steps=4000 +print=0"
  "stale_random_5 +case=stale_random +seed=5 +steps=4000 +print=0"
  "reset_request +case=reset_request"
  "reset_request_control +case=reset_request_control"
  "reset_grant_early +case=reset_grant +phase=early"
  "reset_grant_middle +case=reset_grant +phase=middle"
  "reset_grant_late +case=reset_grant +phase=late"
  "reset_grant_control +case=reset_grant_control"
  "reset_ahb_1111_2500 +case=reset_ahb +clk_ns=1.111 +hclk_ns=2.5 +print=0"
  "reset_ahb_1250_7300 +case=reset_ahb +clk_ns=1.25 +hclk_ns=7.3 +span_ns=6 +print=0"
  "reset_ahb_1111_7300 +case=reset_ahb +clk_ns=1.111 +hclk_ns=7.3 +span_ns=6 +print=0"
  "reset_ahb_per_us_1111_10000 +case=reset_ahb +clk_ns=1.111 +hclk_ns=10 +span_ns=30 +kinds=p +print=0"
  "reset_ahb_control +case=reset_ahb_control +clk_ns=1.111 +hclk_ns=2.5 +span_ns=5 +step_ns=0.1 +print=0"
  "time_base_stop +case=time_base_stop"
  "time_base_control +case=time_base_control"
)
selected=()
for run in "${runs[@]}"; do
  name=${run%% *}
  if [ -z "${CASES:-}" ] || [[ " $CASES " == *" $name "* ]]; then selected+=("$run"); fi
done

# Design files of every level in list order, each once, then the models and the bench
sources() {
  sed -e 's|//.*||' -e 's|#.*||' "$rtl_root"/rtl/top/files.f "$rtl_root"/rtl/segment/files.f "$rtl_root"/rtl/merge/files.f \
    | awk -v root="$rtl_root" 'NF && !seen[$1]++ { print ($1 ~ /^\// ? $1 : root "/" $1) }'
  ls "$root"/tb/models/*.sv
  echo "$root/tb/ref/dso_ref_pkg.sv"
  echo "$root/tests/unit/top_ports_tb.sv"
}

# Build once
start=$(date +%s)
mkdir -p "$build"
echo "building the port rule bench on $rtl_root/rtl in $build"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j "$threads" --top-module top_ports_tb -Mdir "$build/obj" -o top_ports_tb \
    $(sources) > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "FAIL build"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s; running ${#selected[@]} runs, $threads at a time"

# Judge one run from its exit status and log
judge() {
  local name=$1 status=$2 log=$3
  local verdict
  verdict=$(grep -E '^CASE .* (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [[ "$verdict" == *" PASS" ]] && ! grep -q '%Error\|Assertion failed' "$log"; then
    echo "PASS $name"
    return 0
  fi
  if [ -z "$verdict" ]; then
    echo "FAIL $name (no verdict, exit status $status)"
  elif grep -q '%Error\|Assertion failed' "$log"; then
    echo "FAIL $name ($(grep -c '^ERROR' "$log") bench errors, $(grep -c '%Error\|Assertion failed' "$log") design assertions)"
  else
    echo "FAIL $name ($(grep -c '^ERROR' "$log") bench errors)"
  fi

  # Show each first failure with the round it came in
  awk '/: (round|d =)/ { round = $0 }
       /^ERROR|%Error|Assertion failed/ && shown < 10 { if (round != last) print "    in " round; last = round; print "    " $0; shown++ }' "$log"
  return 1
}

# Run the selection side by side, each simulation on one thread
declare -A pids=()
for run in "${selected[@]}"; do
  name=${run%% *}
  read -r -a args <<< "${run#* }"
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do wait -n; done
  echo "running $name"
  ( "$build/obj/top_ports_tb" "${args[@]}" +verilator+error+limit+100000 > "$build/$name.log" 2>&1 < /dev/null
    echo $? > "$build/$name.status" ) &
  pids[$name]=$!
done
wait

passed=0
failed=0
for run in "${selected[@]}"; do
  name=${run%% *}
  if judge "$name" "$(cat "$build/$name.status" 2>/dev/null || echo 1)" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "port rule runs took $(( $(date +%s) - start )) s: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
