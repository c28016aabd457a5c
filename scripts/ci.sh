#!/usr/bin/env bash
# Landing checks. Each runs even when an earlier one fails, and the last
# line counts them.
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
log_dir=$build/ci
mkdir -p "$log_dir"

# Compilers and the sign-off command keep caches in HOME, which a fresh
# runner may leave empty.
if [ -z "${HOME:-}" ] || [ ! -w "$HOME" ]; then
  export HOME=$(realpath "$build")/home
  mkdir -p "$HOME"
fi

passed=0
failed=0
failures=""
rm -f "$log_dir"/*.status

# one check, its exit status and time left beside its log
run() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$log_dir/$name.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$log_dir/$name.status"
}

# A check that left no status failed.
report() {
  local name=$1
  local status=none
  local seconds=?
  if [ -f "$log_dir/$name.status" ]; then
    read -r status seconds < "$log_dir/$name.status"
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name  $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  $seconds s"
    if [ -f "$log_dir/$name.log" ]; then
      tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
    fi
  fi
}

step() {
  run "$@"
  report "$1"
}

ci_start=$(date +%s)

# The function checks need no layout, so they run beside the flow.
run function signoff run signoff/kembs_crs.toml --only lock,design,bench,mutants,coverage -j 4 --out "$build/signoff/ci_function" &
function_checks=$!

step reference_model python3 model/test_crs_model.py
step model_compare make model-compare
step memory_test python3 tests/bist/run.py
step reset_x make xcheck
step apb_core_reset tests/unit/run_apb_reset.sh
step flow make repair
step equivalence make equivalence EQUIVALENCE_STAGE=repair
step early signoff run signoff/kembs_crs.toml --early "$build/repair/kembs_crs.def" -j 4
step floorplan_rules make check-floorplan STAGE=repair
step scan_shift make scan-shift SCAN_NETLIST="$build/repair/kembs_crs.v"
step comparator_reach make comparator-reach REACH_NETLIST="$build/repair/kembs_crs.v"

wait "$function_checks"
report function

echo "total $(( $(date +%s) - ci_start )) s, failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
