#!/bin/bash
# Runs our own checks on the final layout and its bench, each next to its bad input.
set -u
cd "$(dirname "$0")/.."
out_dir=build/checks/summary
mkdir -p $out_dir
final_db=build/flow/6_final.odb
passed=0
failed=0
misses=""

check() {
  local name=$1
  shift
  local start=$SECONDS
  if make --no-print-directory "$@" > $out_dir/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    misses="$misses $name"
    echo "FAIL  $name ($((SECONDS - start)) s)"
  fi
  grep -E '^(CHECK|MISS)' $out_dir/$name.log | head -n 20 | sed 's/^/      /'
}

# RTL AND BENCH
check xcheck xcheck
check xcheck-bad xcheck-bad
check divider-phase divider-phase
check divider-phase-bad divider-phase-bad
check latency latency
check latency-bad latency-bad
check bench bench
check bench-bad bench-bad
check formal-counters formal-counters
check formal-counters-bad formal-counters-bad

# FINAL LAYOUT
check slvt-share slvt-share NETLIST=$final_db
check slvt-share-bad slvt-share-bad
check floorplan check-floorplan CHECK_DB=$final_db
check floorplan-bad check-floorplan-bad
check clock-skew clock-skew SKEW_DB=$final_db
check clock-skew-bad clock-skew-bad SKEW_DB=$final_db
check clock-skew-aclk-bad clock-skew-aclk-bad SKEW_DB=$final_db
check scan-flush scan-flush
check scan-flush-bad scan-flush-bad
check divider-phase-netlist divider-phase-netlist
check divider-phase-netlist-bad divider-phase-netlist-bad
check handoff handoff-check
check power-groups power-groups
check power-groups-bad power-groups-bad

[ -n "$misses" ] && echo "failed:$misses"
echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
