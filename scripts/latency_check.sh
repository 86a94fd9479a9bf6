#!/bin/bash
# Holds the bench's replay loop and read path figures to their targets.
set -u
bench_dir=$1

fail() {
  echo "CHECK latency FAIL $*"
  exit 1
}

# $1 log, $2 figure, $3 most clk_phy cycles allowed
check_figure() {
  local log=$bench_dir/$1.log
  [ -f "$log" ] || fail "no bench log $log"
  grep -q '^BENCH PASS' "$log" || fail "$log does not end in BENCH PASS"
  local value
  value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name {print $3}' "$log")
  [ -n "$value" ] || fail "no FIGURE $2 in $log"
  [[ $value =~ ^[0-9]+$ ]] || fail "FIGURE $2 in $log is not a cycle count: $value"
  [ "$value" -le "$3" ] || fail "$2 $value clk_phy cycles, limit $3"
  echo "$2 $value clk_phy cycles, limit $3"
}

check_figure replay replay_loop_cycles 12
check_figure readpath read_latency_cycles 18
echo "CHECK latency PASS"
