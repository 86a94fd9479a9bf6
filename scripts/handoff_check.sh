#!/bin/bash
# Reads each hand-off view once, as the integrator would: $1 views, $2 work folder.
set -u
views=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
die="400.14 66.69"  # um, the floorplan's outline
tolerance=5
mkdir -p $out
rm -f $out/*.tsv $out/arrivals_*.txt $out/*.log $out/*.out
status=0

for view in 6_final.gds 6_final.v ${DESIGN_NAME}_pg.v ${DESIGN_NAME}.lef ${DESIGN_NAME}_slow_max.lib ${DESIGN_NAME}_slow_min.lib ${DESIGN_NAME}_fast_max.lib ${DESIGN_NAME}_fast_min.lib \
    ${DESIGN_NAME}_slow.spef ${DESIGN_NAME}_fast.spef ${DESIGN_NAME}_func.sdc ${DESIGN_NAME}_shift.sdc pin_order.txt; do
  if [ ! -s $views/$view ]; then
    echo "MISS views: $view is missing or empty in $views"
    status=1
  fi
done
[ $status -eq 0 ] || { echo "CHECK handoff FAIL (views missing)"; exit 1; }

session() {
  CHECK_SESSION=$1 CHECK_CORNER=$2 CHECK_VIEWS=$views CHECK_DIR=$out \
    openroad -no_init -no_splash -exit $root/scripts/handoff_check.tcl > $out/$1_$2.log 2>&1
  local result=$?
  grep -E '^(CHECK|MISS)' $out/$1_$2.log
  if [ $result -ne 0 ]; then
    echo "MISS session $1 $2 stopped (exit $result), see $out/$1_$2.log"
    return 1
  fi
}

# VIEWS AND GDS
$PYTHON_EXE $root/scripts/handoff_check.py views --views $views --out $out --die $die \
  --pin-order $root/doc/handoff/pin_order.txt || status=1
$PYTHON_EXE $root/scripts/handoff_check.py gds --gds $views/6_final.gds --die $die || status=1

# FLAT ON THE SPEF, THEN THE ABSTRACT
session flat slow > $out/flat_slow.out & first=$!
session flat fast > $out/flat_fast.out & second=$!
wait $first || status=1
wait $second || status=1
cat $out/flat_slow.out $out/flat_fast.out
session shift slow > $out/shift_slow.out & first=$!
session shift fast > $out/shift_fast.out & second=$!
for corner in slow fast; do
  if [ -s $out/arrivals_$corner.txt ]; then
    read -r _ _ phy_early phy_late < <(grep '^clk_phy ' $out/arrivals_$corner.txt)
    read -r _ _ axi_early axi_late < <(grep '^aclk ' $out/arrivals_$corner.txt)
    CHECK_CLK_PHY_EARLY=$phy_early CHECK_CLK_PHY_LATE=$phy_late CHECK_ACLK_EARLY=$axi_early CHECK_ACLK_LATE=$axi_late \
      session top $corner || status=1
  else
    echo "MISS top $corner not run: the flat session gave no reference arrivals"
    status=1
  fi
done
wait $first || status=1
wait $second || status=1
cat $out/shift_slow.out $out/shift_fast.out

# SHIFT, THE ABSTRACT
pids=()
for corner in slow fast; do
  if [ -s $out/arrivals_shift_$corner.txt ]; then
    read -r _ _ scan_early scan_late < <(grep '^scan_clk ' $out/arrivals_shift_$corner.txt)
    CHECK_SCAN_CLK_EARLY=$scan_early CHECK_SCAN_CLK_LATE=$scan_late \
      session top_shift $corner > $out/top_shift_$corner.out & pids+=($!)
  else
    echo "MISS top shift $corner not run: the flat shift session gave no reference arrivals"
    status=1
  fi
done
for pid in "${pids[@]}"; do
  wait $pid || status=1
done
cat $out/top_shift_*.out 2> /dev/null

# TIMING AT THE PORTS
if ls $out/{flat,top,flat_shift,top_shift}_{slow,fast}.tsv > /dev/null 2>&1; then
  $PYTHON_EXE $root/scripts/handoff_check.py timing --out $out --tolerance $tolerance || status=1
else
  echo "MISS timing: a session wrote no port slacks"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "CHECK handoff PASS"
else
  echo "CHECK handoff FAIL (see the MISS lines)"
fi
exit $status
