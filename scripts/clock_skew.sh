#!/bin/bash
set -u

database=$1
out_dir=$2
edit=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "CHECK clock-skew FAIL $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found on PATH"
[ -f "$database" ] || fail "no database $database"
[ -z "$edit" ] || [ -f "$edit" ] || fail "no edit script $edit"
mkdir -p "$out_dir"
rm -f "$out_dir"/*.txt

# One session for each mode and corner, one thread each. The functional
# sessions find the register pairs of the crossings, so they run first. The
# shift sessions find those between aclk and the other trees.
session() {
  CLOCK_SKEW_DB=$database CLOCK_SKEW_MODE=$1 CLOCK_SKEW_CORNER=$2 CLOCK_SKEW_EDIT=$edit \
    CLOCK_SKEW_RESULTS=$out_dir/$1_$2.txt CLOCK_SKEW_PAIRS=$out_dir/pairs_$2.txt \
    CLOCK_SKEW_FANIN=$out_dir/fanin_$2.txt CLOCK_SKEW_ACLK_PAIRS=$out_dir/aclk_pairs_$2.txt \
    CLOCK_SKEW_ACLK_FANIN=$out_dir/aclk_fanin_$2.txt \
    openroad -no_init -no_splash -threads 1 -exit "$root/scripts/clock_skew.tcl" > "$out_dir/$1_$2.log" 2>&1
}
for mode in func shift; do
  session $mode slow &
  session $mode fast &
  wait
  for corner in slow fast; do
    grep -q "^CLOCK_SKEW DONE" "$out_dir/${mode}_$corner.log" \
      || fail "$mode at the $corner corner: $(grep -m 1 -E 'CLOCK_SKEW ERROR|ERROR|Error' "$out_dir/${mode}_$corner.log" || echo 'no result'), see $out_dir/${mode}_$corner.log"
  done
done

# The report also stays in the folder, where the crossing skew document is
# generated from.
tclsh "$root/scripts/clock_skew_table.tcl" "$out_dir" | tee "$out_dir/report.txt"
exit "${PIPESTATUS[0]}"
