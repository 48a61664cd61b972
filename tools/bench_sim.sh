#!/usr/bin/env bash
# Testbench runs in Poppy
set -u
cd "$(dirname "$0")/.."

view=rtl
if [ "${1-}" = "--netlist" ]; then
  view=netlist
  shift
fi
rtl_root=${BENCH_RTL_ROOT:-.}
netlist_root=${BENCH_NETLIST_ROOT:-build}
build_dir=${BENCH_SIM_DIR:-build/bench_sim/$view}
threads=${BENCH_THREADS:-2}
limit_s=${BENCH_SIM_TIMEOUT:-$([ $view = rtl ] && echo 300 || echo 3600)}

# Run clk at the period of design.json, as the sign-off's bench does
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Take the run list from the Verilator runner, so that both run the same set
list_line=$(grep -m 1 '^runs=(.*)$' tb/run_bench.sh)
list_text=${list_line#runs=(}
read -r -a runs <<< "${list_text%)}"
if [ ${#runs[@]} -eq 0 ]; then
  echo "no run list found in tb/run_bench.sh"
  echo "0 passed, 1 failed"
  exit 1
fi

# Narrow to the runs named on the command line
if [ $# -gt 0 ]; then
  for run in "$@"; do
    if [[ ! " ${runs[*]} " =~ " $run " ]]; then
      echo "$run is not a run of tb/run_bench.sh (${runs[*]})"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
  runs=("$@")
fi

mkdir -p "$build_dir"
rm -f "$build_dir"/*.log

# List the design files of every level in list order, each once
design_lists="$rtl_root/rtl/top/files.f $rtl_root/rtl/segment/files.f $rtl_root/rtl/merge/files.f"
design_files() {
  sed -e 's|//.*||' -e 's|#.*||' $design_lists \
    | awk -v root="$rtl_root" 'NF && !seen[$1]++ { print ($1 ~ /^rtl\// ? root "/" $1 : $1) }'
}

# Stage the platform's RVT cell models, and LVT and SLVT copies of them under their own suffixes
# The ASAP7 platform has Verilog for RVT alone, and the three flavours differ only in timing. Its files
# repeat the same UDPs, which are kept once.
# The DFFHQN flops come from the platform's dff.v, whose flops update after the edge as RTL flops do.
# Its UDP flops update in the edge's own time step, so that without delays a flop behind a clock
# gate can take the new value of a flop on the ungated clock.
stage_cells() {
  local kit_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  local kit_files=("$kit_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_*.v)
  local flop_file=$kit_dir/dff.v
  local name flops flavour
  for name in "${kit_files[@]}" "$flop_file"; do
    if [ ! -f "$name" ]; then
      echo "kit cell model $name is missing"
      return 1
    fi
  done
  flops=$(awk '/^module / { split($2, word, /[ (]/); print word[1] }' "$flop_file" | paste -sd' ')
  if [ -z "$flops" ]; then
    echo "no flop models in $flop_file"
    return 1
  fi
  for flavour in R L SL; do
    {
      awk -v flops=" $flops " -v keep_udps=$([ $flavour = R ] && echo 1 || echo 0) '
        /^primitive / { split($2, word, /[ (]/); skip = !keep_udps || seen[word[1]]++ }
        /^module / { split($2, word, /[ (]/); skip = index(flops, " " word[1] " ") > 0 }
        !skip { print }
        /^end(primitive|module)/ { skip = 0 }' "${kit_files[@]}"
      cat "$flop_file"
    } | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$build_dir/cells_$flavour.v"
  done
}

# Write the file list of the chosen view
if [ $view = rtl ]; then
  design_files > "$build_dir/files.f"
  sed -e 's|//.*||' -e 's|#.*||' tb/bench.f | awk 'NF && !seen[$1]++ { print $1 }' >> "$build_dir/files.f"
  sim_options=()
else
  for level in segment_engine ack_merge dso_scheduler; do
    if [ ! -f "$netlist_root/$level/synth/synth.v" ]; then
      echo "no netlist $netlist_root/$level/synth/synth.v (make synth-$level)"
      echo "0 passed, ${#runs[@]} failed"
      exit 1
    fi
  done
  if ! stage_cells; then
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi

  # List the packages for the bench, the netlists, then the bench without the RTL's own cell models
  design_files | grep '_pkg\.sv$' > "$build_dir/files.f"
  printf "$netlist_root/%s/synth/synth.v\n" segment_engine ack_merge dso_scheduler >> "$build_dir/files.f"
  sed -e 's|//.*||' -e 's|#.*||' tb/bench.f | awk 'NF && !seen[$1]++ && $1 != "tb/models/asap7_cells.sv" { print $1 }' \
    >> "$build_dir/files.f"
  sim_options=(-nospecify)
fi

# Add the segment port probe, which perf_writes needs
echo tb/segment_probe.sv >> "$build_dir/files.f"

# Put the cell models last
# Their `timescale 1ns/10ps carries on into every later file, and ahead of the bench it rounds
# the 0.625 ns half period of clk to 0.63 ns.
if [ $view = netlist ]; then
  printf '%s\n' "$build_dir/cells_R.v" "$build_dir/cells_L.v" "$build_dir/cells_SL.v" >> "$build_dir/files.f"
fi
source_root=$([ $view = rtl ] && echo "$rtl_root" || echo "$netlist_root")
echo "bench runs in poppy on the $view of $source_root ($(grep -c . "$build_dir/files.f") files) with clk at $period_ns ns, logs in $build_dir"

# Run each test and judge it as tb/run_bench.sh does
# A run passes on exit 0 with BENCH PASS as its last line and no report of a failure. The
# simulator's own words for $error, $fatal and failed assertions are read as well as Verilator's.
passed=0
failed=0
start=$(date +%s)
for run in "${runs[@]}"; do
  log="$build_dir/$run.log"
  run_start=$(date +%s%N)
  timeout --kill-after=10 "$limit_s" poppy sim -f "$build_dir/files.f" --top dso_tb --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" --seed 1 "${sim_options[@]}" "+test=$run" "+period_ns=$period_ns" \
    > "$log" 2>&1 < /dev/null
  status=$?
  tenths=$(( ($(date +%s%N) - run_start) / 100000000 ))
  seconds=$((tenths / 10)).$((tenths % 10))
  last=$(grep -v '^poppy:\|^- \|^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|^ERROR:\|^FATAL:' "$log"; then
    echo "PASS test=$run $seconds s"
    passed=$((passed + 1))
  else
    case $status in
      124|137) cause="timed out after $limit_s s" ;;
      *) cause="exit $status, $(grep -c '^ERROR' "$log") errors, last line: ${last:-none}" ;;
    esac
    echo "FAIL test=$run $seconds s ($cause)"
    grep -m 5 '^ERROR\|^FATAL\|%Error' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
echo "runs took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
