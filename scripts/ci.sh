#!/bin/bash
# Runs the CI steps, counts them and ends on one closing line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -n 25 build/ci/$name.log
  fi
}

# FUNCTION, BESIDE THE FLOW
# The sign-off function checks take six cores and the flow eight, so they
# run side by side.
( step signoff-function make --no-print-directory signoff-ci > build/ci/function.result 2>&1; \
  echo "$passed $failed" >> build/ci/function.result ) &
function_job=$!

step docs make --no-print-directory docs
step xcheck make --no-print-directory xcheck
step xcheck-bad make --no-print-directory xcheck-bad
step divider-phase make --no-print-directory divider-phase
step divider-phase-bad make --no-print-directory divider-phase-bad
step slvt-share-bad make --no-print-directory slvt-share-bad
step reset-race make --no-print-directory bench-reset_race bench-reset_race_aclk385
step formal-counters make --no-print-directory formal-counters
step formal-counters-bad make --no-print-directory formal-counters-bad

# FLOW THROUGH PLACEMENT
step place make --no-print-directory place
step slvt-share make --no-print-directory slvt-share NETLIST=build/flow/3_place.odb
step check-floorplan make --no-print-directory check-floorplan
step check-floorplan-bad make --no-print-directory check-floorplan-bad
step signoff-early make --no-print-directory signoff-early

wait $function_job
cat build/ci/function.result | head -n -1
read function_passed function_failed < <(tail -n 1 build/ci/function.result)
passed=$((passed + function_passed))
failed=$((failed + function_failed))
[ "$function_failed" -eq 0 ] || failures="$failures signoff-function"

[ -n "$failures" ] && echo "failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
