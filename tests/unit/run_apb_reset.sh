#!/usr/bin/env bash
# Build and run the core-reset bench of crs_apb; exits non-zero unless it passes
set -u
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit/apb_reset}
mkdir -p "$build"

# build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 3 \
     --top-module crs_apb_reset_tb -Mdir "$build" tests/unit/crs_apb_reset_tb.sv rtl/*.sv \
     > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "UNIT FAIL: build failed"
  exit 1
fi

# run
"$build/Vcrs_apb_reset_tb" > "$build/run.log" 2>&1
cat "$build/run.log"
tail -n 5 "$build/run.log" | grep -q '^UNIT PASS$'
