#!/bin/bash
set -u

check=$1
tag=$2
rtl_dir=$3
out_dir=$4
seconds=$5
top=$6
shift 6

bench_files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  bench_files+=("$1")
  shift
done
if [ $# -gt 0 ]; then
  shift
fi
plusargs=("$@")

fail() {
  echo "CHECK $check FAIL $*"
  exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found on PATH"
done

kit_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -d "$kit_dir" ] || fail "no kit cell models in $kit_dir"
[ -f "$rtl_dir/gbx_pkg.sv" ] || fail "no $rtl_dir/gbx_pkg.sv"
for file in "${bench_files[@]}"; do
  [ -f "$file" ] || fail "no $file"
done

rtl_files=("$rtl_dir/gbx_pkg.sv")
for file in $(ls "$rtl_dir"/*.sv | sort); do
  [ "$file" = "$rtl_dir/gbx_pkg.sv" ] || rtl_files+=("$file")
done

# Kit cells that the RTL instantiates by name
kit_files=()
for cell in $(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "${rtl_files[@]}" | sort -u); do
  file=$(grep -lE "^module $cell\b" "$kit_dir"/*.v | head -n 1)
  [ -n "$file" ] || fail "no model of kit cell $cell in $kit_dir"
  kit_files+=("$file")
done
kit_files=($(printf '%s\n' "${kit_files[@]}" | sort -u))

# COMPILE
mkdir -p "$out_dir"
iverilog -g2012 -o "$out_dir/sim.vvp" -s "$top" "${kit_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" \
  > "$out_dir/compile.log" 2>&1 \
  || fail "iverilog failed: $(grep -v 'constant selects' "$out_dir/compile.log" | head -n 1)"

# Icarus makes such a process sensitive to the whole vector, which only
# evaluates it more often. Any other message stops the check.
unexpected=$(grep -vE 'sorry: constant selects in always_\* processes are not (fully|currently) supported' \
  "$out_dir/compile.log" | grep -v '^[[:space:]]*$' | head -n 1)
[ -z "$unexpected" ] || fail "unexpected compiler message: $unexpected"

# RUN
start=$(date +%s)
timeout "$seconds" vvp -n "$out_dir/sim.vvp" "${plusargs[@]}" > "$out_dir/run.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
[ $status -ne 124 ] || fail "timed out after $seconds s, see $out_dir/run.log"

grep -E "^($tag |FIGURE )" "$out_dir/run.log"

verdict_pass=$(grep -E "^$tag PASS" "$out_dir/run.log" | tail -n 1)
verdict_fail=$(grep -E "^$tag FAIL" "$out_dir/run.log" | tail -n 1)
if [ -n "$verdict_fail" ]; then
  fail "${verdict_fail#$tag FAIL } ($elapsed s)"
fi
if [ -z "$verdict_pass" ] || [ $status -ne 0 ]; then
  fail "simulation ended without a verdict, exit status $status, see $out_dir/run.log"
fi
echo "CHECK $check PASS ${verdict_pass#$tag PASS } ($elapsed s)"
