#!/bin/bash
set -u

flow_dir=$1
out_dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)
database=$flow_dir/6_final.odb
spef=$flow_dir/6_final.spef

fail() {
  echo "CHECK hold-classes FAIL $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found on PATH"
[ -f "$database" ] || fail "no database $database"
[ -f "$spef" ] || fail "no SPEF $spef"
mkdir -p "$out_dir/names"
rm -f "$out_dir"/*.txt "$out_dir"/names/*.txt

# INSTANCES OF EVERY STAGE
# A light session for each stage database, without libraries
stages=$(python3 "$root/scripts/hold_classes.py" --stages --source "$flow_dir") || fail "no stage list: $stages"
for stage in $stages; do
  [ -f "$flow_dir/$stage.odb" ] || fail "no database $flow_dir/$stage.odb"
  HOLD_CLASSES_STEP=names HOLD_CLASSES_DB=$flow_dir/$stage.odb HOLD_CLASSES_RESULTS=$out_dir/names/$stage.txt \
    openroad -no_init -no_splash -threads 1 -exit "$root/scripts/hold_classes.tcl" > "$out_dir/names/$stage.log" 2>&1
  grep -q "^HOLD_CLASSES DONE" "$out_dir/names/$stage.log" \
    || fail "$stage: $(grep -m 1 -E 'HOLD_CLASSES ERROR|ERROR' "$out_dir/names/$stage.log" || echo 'no result')"
done
awk '$2 ~ /^HB/ {print $1}' "$out_dir/names/6_final.txt" > "$out_dir/hold_cells.txt"
[ -s "$out_dir/hold_cells.txt" ] || fail "no hold cell in $database"

# WORST HOLD PATH THROUGH EACH CELL
# Both modes at FF, one thread each, in parallel
session() {
  HOLD_CLASSES_STEP=paths HOLD_CLASSES_MODE=$1 HOLD_CLASSES_CORNER=fast HOLD_CLASSES_DB=$database \
    HOLD_CLASSES_SPEF=$spef HOLD_CLASSES_CELLS=$out_dir/hold_cells.txt \
    HOLD_CLASSES_RESULTS=$out_dir/paths_$1_fast.txt \
    openroad -no_init -no_splash -threads 1 -exit "$root/scripts/hold_classes.tcl" > "$out_dir/paths_$1_fast.log" 2>&1
}
session func &
session shift &
wait
for mode in func shift; do
  grep -q "^HOLD_CLASSES DONE" "$out_dir/paths_${mode}_fast.log" \
    || fail "$mode at FF: $(grep -m 1 -E 'HOLD_CLASSES ERROR|ERROR|Error' "$out_dir/paths_${mode}_fast.log" || echo 'no result'), see $out_dir/paths_${mode}_fast.log"
done

python3 "$root/scripts/hold_classes.py" "$out_dir" --source "$flow_dir"
