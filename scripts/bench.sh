#!/usr/bin/env bash
# Build the testbench in Verilator and run every run of it
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/verilator}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
design=${BENCH_DESIGN:-"rtl/*.sv sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/fakeram7_256x32.v -v $cells"}
period=1.111

runs=(
  "+test=mixed +seed=1"
  "+test=strides +seed=2"
  "+test=epochs +seed=3"
  "+test=ring +seed=4"
  "+test=pairs +seed=5"
  "+test=small +seed=6"
  "+test=segments +seed=7"
  "+test=resets +seed=8"
  "+test=memtest +seed=9"
  "+test=empty +seed=10"
  "+test=errors +seed=11"
  "+test=workload +seed=12"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# build
mkdir -p "$build"
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
     --top-module kembs_crs_tb -Mdir "$build" -f tb/bench.f $design > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

# runs
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/Vkembs_crs_tb" $run +period_ns=$period > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  cycles=$(grep -o 'FIGURE cycles [0-9]*' "$log" | tail -n 1 | cut -d' ' -f3)
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | cut -d' ' -f2,3 | tr '\n' ' ')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-26s %s  %8s cycles  %5.1f s  %s\n' "$name" "$verdict" "${cycles:-?}" "$seconds" "$figures"
  if [ "$verdict" = FAIL ]; then
    grep -m 3 'BENCH FAIL\|Error' "$log" | sed 's/^/    /'
  fi
done
total_end=$(date +%s.%N)
printf 'runs took %.1f s\n' "$(echo "$total_end - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
