#!/usr/bin/env bash
# Release sign-off: the layout to GDS, the sign-off command in full, and the
# project's own checks of the targets that the command does not measure.
# Every check runs even when an earlier one fails; the last line counts them.
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
log_dir=$build/release
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$log_dir/$name.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name  $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  $seconds s"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
  return $status
}

start=$(date +%s)

# layout and views
step layout make gds views

# the sign-off command, one whole run
step signoff signoff run signoff/kembs_crs.toml -j 4 --out "$build/signoff/release"

# own checks on the routed layout and its netlist
final=$build/final/kembs_crs.def
step scan_shift make scan-shift
step comparator_reach make comparator-reach
step memory_test python3 tests/bist/run.py
step memory_test_netlist make memory-test-netlist
step memory_leads make memory-leads
step model_compare make model-compare
step reset_x make xcheck
step floorplan_rules python3 scripts/check_floorplan.py "$final"
step vt_mix python3 scripts/vt_mix.py "$final"
step utilization python3 scripts/utilization.py "$final"

echo "total $(( $(date +%s) - start )) s, failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
