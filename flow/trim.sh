#!/bin/bash
# Spare hold cells out, hold back to its margin on the routed wires.
set -u
root=$GBX_ROOT
flow=$FLOW_DIR
reports=$flow/reports
logs=$flow/logs
openroad="openroad -no_init -no_splash -exit"
scenarios="func:slow func:fast shift:slow shift:fast"

fail() {
  echo "trim: FAIL $1"
  exit 1
}

extract() {
  EXTRACT_INPUT=$1 $openroad "$root/flow/extract.tcl" > "$logs/$1_extract.log" 2>&1 ||
    fail "extraction of $1, see $logs/$1_extract.log"
}

# $1 name, $2 database: worst setup and hold in each mode and corner on its
# extracted wires
timing() {
  local name=$1 database=$2 mode corner scenario
  extract "$database"
  for scenario in $scenarios; do
    rm -f "$reports/${name}_${scenario%:*}_${scenario#*:}.txt"
  done
  for scenario in $scenarios; do
    mode=${scenario%:*}
    corner=${scenario#*:}
    REPORT_STAGE=$name REPORT_DB=$flow/$database.odb REPORT_PARASITICS=extracted REPORT_MODE=$mode \
      REPORT_SPEF=$flow/$database.spef REPORT_CORNER=$corner REPORT_FILE=$reports/${name}_${mode}_${corner}.txt \
      NUM_CORES=2 $openroad "$root/flow/timing_report.tcl" > "$logs/${name}_${mode}_${corner}.log" 2>&1 &
  done
  wait
  for scenario in $scenarios; do
    grep -h '^TIMING' "$reports/${name}_${scenario%:*}_${scenario#*:}.txt"
  done > "$reports/${name}_timing.txt"
  [ "$(grep -c '^TIMING' "$reports/${name}_timing.txt")" -eq 8 ] || fail "timing reports of $name incomplete"
  cat "$reports/${name}_timing.txt"
}

# the worst hold slack over the four reports
worst_hold() {
  awk '$5 == "hold" {print $NF}' "$reports/$1_timing.txt" | sort -g | head -n 1
}

# SPARE HOLD CELLS
# Each mode and corner in a session of its own, on the input's extracted
# wires; a cell goes only when every path through it, and through the cells
# chosen with it, keeps the margin.
input=$TRIM_INPUT
[ -s "$flow/$input.spef" ] || extract "$input"
for scenario in $scenarios; do
  mode=${scenario%:*}
  corner=${scenario#*:}
  SPARE_INPUT=$input SPARE_MODE=$mode SPARE_CORNER=$corner SPARE_TABLE=$reports/trim_spare_${mode}_${corner}.txt \
    NUM_CORES=2 $openroad "$root/flow/spare_hold.tcl" > "$logs/trim_spare_${mode}_${corner}.log" 2>&1 &
done
wait
for scenario in $scenarios; do
  grep -q '^spare .* hold cells timed' "$logs/trim_spare_${scenario%:*}_${scenario#*:}.log" ||
    fail "spare hold measurement ${scenario/:/ }, see $logs/trim_spare_${scenario%:*}_${scenario#*:}.log"
done
python3 "$root/flow/spare_hold.py" --margin "$ECO_HOLD_MARGIN" --guard "$SPARE_GUARD" \
  --output "$reports/trim_spare.txt" \
  $(for scenario in $scenarios; do echo "$reports/trim_spare_${scenario%:*}_${scenario#*:}.txt"; done) ||
  fail "no spare hold list"
SPARE_INPUT=$input SPARE_OUTPUT=5_5_0_spare SPARE_LIST=$reports/trim_spare.txt \
  $openroad "$root/flow/remove_hold.tcl" > "$logs/trim_remove.log" 2>&1 || fail "removal, see $logs/trim_remove.log"
grep '^spare:' "$logs/trim_remove.log"
lineage="5_5_0_spare - - spare removal"

# HOLD ON THE ROUTED WIRES
# The first pass repairs at SS and FF in both modes with a margin above the
# target, and later passes patch the endpoints left under it. Each pass
# routes what changed and times the result on its extracted wires. The
# loop ends when every hold slack reaches the target, or stops when a pass
# brings no gain or the passes run out.
database=5_5_0_spare
best=""
best_hold=""
for pass in $(seq 1 "$TRIM_PASSES"); do
  previous=$database
  if [ "$pass" -eq 1 ]; then
    for session in "func slow slew hold" "func fast hold" "shift fast hold" "shift slow hold"; do
      set -- $session
      mode=$1
      corner=$2
      shift 2
      output=5_5_${pass}_${mode}_${corner}
      extract "$previous"
      ECO_INPUT=$previous ECO_OUTPUT=$output ECO_MODE=$mode ECO_CORNER=$corner ECO_STEPS="$*" \
        ECO_HOLD_MARGIN=$TRIM_HOLD_MARGIN ECO_ESTIMATE=placement $openroad "$root/flow/eco.tcl" \
        > "$logs/trim${pass}_repair_${mode}_${corner}.log" 2>&1 ||
        fail "repair pass $pass $mode $corner, see $logs/trim${pass}_repair_${mode}_${corner}.log"
      grep -h "^eco " "$logs/trim${pass}_repair_${mode}_${corner}.log"
      lineage="$lineage
$output $mode $([ "$corner" = slow ] && echo SS || echo FF) $*"
      previous=$output
    done
  else
    # The endpoints still under the target, each mode and corner in a
    # session of its own, get one hold cell at their pins.
    lists=""
    for scenario in $scenarios; do
      mode=${scenario%:*}
      corner=${scenario#*:}
      PATCH_STEP=list PATCH_INPUT=$previous PATCH_MODE=$mode PATCH_CORNER=$corner \
        PATCH_LIST=$reports/trim${pass}_patch_${mode}_${corner}.txt NUM_CORES=2 \
        $openroad "$root/flow/hold_patch.tcl" > "$logs/trim${pass}_patch_${mode}_${corner}.log" 2>&1 &
      lists="$lists $reports/trim${pass}_patch_${mode}_${corner}.txt"
    done
    wait
    for scenario in $scenarios; do
      grep -h '^patch ' "$logs/trim${pass}_patch_${scenario%:*}_${scenario#*:}.log" ||
        fail "patch list pass $pass ${scenario/:/ }, see $logs/trim${pass}_patch_${scenario%:*}_${scenario#*:}.log"
    done
    output=5_5_${pass}_patch
    PATCH_STEP=insert PATCH_INPUT=$previous PATCH_OUTPUT=$output PATCH_LISTS="$lists" \
      $openroad "$root/flow/hold_patch.tcl" > "$logs/trim${pass}_patch.log" 2>&1 ||
      fail "patch pass $pass, see $logs/trim${pass}_patch.log"
    grep -h '^patch' "$logs/trim${pass}_patch.log"
    lineage="$lineage
$output func SS hold patch"
    previous=$output
  fi
  ROUTE_NAME=trim$pass ROUTE_INPUT=$previous ROUTE_OUTPUT=5_5_${pass}_route ROUTE_FULL=0 \
    "$root/flow/incremental_route.sh" || fail "route of pass $pass"
  database=5_5_${pass}_route
  lineage="$lineage
$database - - detailed route"
  timing "trim$pass" "$database"
  hold=$(worst_hold "trim$pass")
  echo "TRIM PASS $pass: worst hold $hold ps, target $TRIM_HOLD_TARGET ps"
  if [ -z "$best_hold" ] || awk "BEGIN {exit !($hold > $best_hold)}"; then
    best=$database
    best_hold=$hold
    best_lineage=$lineage
  elif [ "$pass" -gt 1 ]; then
    echo "TRIM STOP: pass $pass brought no gain over $best_hold ps; $best is kept"
    break
  fi
  if awk "BEGIN {exit !($hold >= $TRIM_HOLD_TARGET)}"; then
    break
  fi
  [ "$pass" -eq "$TRIM_PASSES" ] && echo "TRIM STOP: $TRIM_PASSES passes, worst hold $best_hold ps under $TRIM_HOLD_TARGET ps; $best is kept"
done
# the databases that lead to the result, for make hold-classes
printf '%s\n' "$best_lineage" > "$reports/trim_stages.txt"
cp "$flow/$best.odb" "$flow/5_5_trim.odb"
cp "$flow/$best.spef" "$flow/5_5_trim.spef"
echo "trim: $best kept as 5_5_trim, worst hold $best_hold ps"
