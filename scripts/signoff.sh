#!/usr/bin/env bash
# Release sign-off: the layout to GDS, the sign-off command in full, and the
# project's own checks of the targets that the command does not measure.
# Every check runs even when an earlier one fails; the last line counts them.
# A failing own check whose name is a row of signoff/pending counts as open.
# SIGNOFF_FLAGS passes options to the sign-off command (--record, --release).
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
log_dir=$build/release
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log

passed=0
open=0
failed=0
failures=""
open_items=""

pending() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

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
  elif [ "$status" = 3 ] || pending "$name"; then
    open=$((open + 1))
    open_items="$open_items $name"
    echo "OPEN  $name  $seconds s (signoff/pending)"
    tail -n 3 "$log_dir/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  $seconds s"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
  return $status
}

# The command exits 0 on SIGNOFF OPEN too, so its verdict line decides.
signoff_verdict() {
  local log=$1
  wait "$signoff_job"
  local status=$?
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
  echo "$verdict"
  case "$verdict" in
    "SIGNOFF PASS"*) [ "$status" = 0 ] ;;
    "SIGNOFF OPEN"*) return 3 ;;
    *) return 1 ;;
  esac
}

start=$(date +%s)

# layout and views
step layout make gds views

# the sign-off command, one whole run, beside the own checks
signoff run signoff/kembs_crs.toml -j 4 --out "$build/signoff/release" ${SIGNOFF_FLAGS:-} \
  > "$log_dir/signoff_run.log" 2>&1 &
signoff_job=$!

# own checks on the routed layout and its netlist
final=$build/final/kembs_crs.def
step scan_shift make scan-shift
step comparator_reach make comparator-reach
step memory_test python3 tests/bist/run.py
step memory_test_netlist make memory-test-netlist
step memory_leads make memory-leads
step scan_enable make scan-enable
step model_compare make model-compare
step reset_x make xcheck
step floorplan_rules python3 scripts/check_floorplan.py "$final"
step vt_mix python3 scripts/vt_mix.py "$final"
step utilization python3 scripts/utilization.py "$final"

step signoff signoff_verdict "$log_dir/signoff_run.log"

echo "total $(( $(date +%s) - start )) s, open:${open_items:- none}, failed:${failures:- none}"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
