#!/bin/bash
set -u

database=$1
spef=$2
out_dir=$3
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "CHECK worst-paths FAIL $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found on PATH"
[ -f "$database" ] || fail "no database $database"
[ -f "$spef" ] || fail "no SPEF $spef"
mkdir -p "$out_dir"
rm -f "$out_dir"/*.txt "$out_dir"/*.rpt

# One session for each mode and corner, one thread each, two at a time
session() {
  WORST_PATHS_DB=$database WORST_PATHS_SPEF=$spef WORST_PATHS_MODE=$1 WORST_PATHS_CORNER=$2 \
    WORST_PATHS_RESULTS=$out_dir/$1_$2.txt \
    openroad -no_init -no_splash -threads 1 -exit "$root/scripts/worst_paths.tcl" > "$out_dir/$1_$2.log" 2>&1
}
for corner in slow fast; do
  session func $corner &
  session shift $corner &
  wait
  for mode in func shift; do
    grep -q "^WORST_PATHS DONE" "$out_dir/${mode}_$corner.log" \
      || fail "$mode at the $corner corner: $(grep -m 1 -E 'WORST_PATHS ERROR|ERROR|Error' "$out_dir/${mode}_$corner.log" || echo 'no result'), see $out_dir/${mode}_$corner.log"
  done
done

python3 "$root/scripts/worst_paths.py" "$out_dir" --source "$database"
