#!/bin/bash
set -u

check=$1
netlist=$2
out_dir=$3
seconds=$4
sdf=$5
shift 5
if [ $# -gt 0 ] && [ "$1" = "--" ]; then
  shift
fi
plusargs=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "CHECK $check FAIL $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found on PATH"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out_dir"

# CELL MODELS
if [ "$sdf" = "none" ]; then
  # Functional models from the Liberty files, as in the scan flush. Yosys
  # leaves out the clock gates, whose function is a state table, so their
  # model is written here: a latch open while CLK is low, on ENA or SE.
  [ -n "${SLOW_LIB_FILES:-}" ] || fail "SLOW_LIB_FILES is not set"
  libraries=""
  for library in $SLOW_LIB_FILES; do
    [ -f "$library" ] || fail "no Liberty file $library"
    case $library in
      *fakeram*) ;;
      *) libraries="$libraries read_liberty -ignore_miss_func $library;" ;;
    esac
  done
  yosys -q -p "$libraries write_verilog -noattr $out_dir/cells.v" > "$out_dir/yosys.log" 2>&1 \
    || fail "yosys could not read the Liberty files, see $out_dir/yosys.log"

  : > "$out_dir/own_cells.v"
  for gate in $(grep -oE '^\s*ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' "$netlist" | sort -u); do
    cat >> "$out_dir/own_cells.v" <<EOF
module $gate (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
  done
  model_files=("$out_dir/cells.v" "$out_dir/own_cells.v")
  defines=(-DNETLIST)
else
  # Kit models with specify blocks, which the SDF annotates. The kit has
  # them for RVT only. The LVT and SLVT cells have the same functions, so
  # their modules are renamed copies, without the primitives that the RVT
  # files already define. The kit's 10 ps time precision would round every
  # annotated delay, so the copies use 1 ps.
  [ -f "$sdf" ] || fail "no SDF file $sdf"
  kit_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  kit_files=$(ls "$kit_dir"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
  [ -n "$kit_files" ] || fail "no kit cell models in $kit_dir"
  : > "$out_dir/kit_cells.v"
  for file in $kit_files; do
    sed 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' "$file" >> "$out_dir/kit_cells.v"
    for vt in L SL; do
      awk '/^`timescale|^`celldefine|^module /{inside=1} inside{print} /^endmodule|^`endcelldefine/{if ($0 ~ /^`endcelldefine/) inside=0}' \
        "$file" | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' \
        >> "$out_dir/kit_cells.v"
    done
  done
  : > "$out_dir/own_cells.v"
  model_files=("$out_dir/kit_cells.v" "$out_dir/own_cells.v")
  defines=(-DNETLIST -DKIT_MODELS -gspecify -ginterconnect)
  plusargs+=("+sdf=$sdf")
fi

# Taps, fill and decaps have no pins.
for cell in $(grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+' "$netlist" | sort -u); do
  echo "module $cell; endmodule" >> "$out_dir/own_cells.v"
done

# Every cell of the netlist must have a model.
defined=$(cat "${model_files[@]}" "$root/tb/fakeram_256x64.sv" | grep -oE '^module [A-Za-z0-9_]+' | cut -d ' ' -f 2 | sort -u)
used=$(grep -oE '^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\b' "$netlist" | tr -d ' ' | sort -u)
for cell in $used; do
  grep -qx "$cell" <<< "$defined" || fail "no model of cell $cell"
done

# COMPILE
iverilog -g2012 "${defines[@]}" -o "$out_dir/sim.vvp" -s divider_phase_tb "${model_files[@]}" \
  "$root/tb/fakeram_256x64.sv" "$netlist" "$root/scripts/divider_phase_tb.sv" > "$out_dir/compile.log" 2>&1 \
  || fail "iverilog failed: $(grep -m 1 -E 'error|syntax' "$out_dir/compile.log")"

# RUN
start=$(date +%s)
timeout "$seconds" vvp -n "$out_dir/sim.vvp" "${plusargs[@]}" > "$out_dir/run.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
[ $status -ne 124 ] || fail "timed out after $seconds s, see $out_dir/run.log"
echo "DIVIDER_PHASE run time $elapsed s" >> "$out_dir/run.log"

grep -E '^(DIVIDER_PHASE [^W]|FIGURE )' "$out_dir/run.log"
annotation=$(grep -c '^SDF ERROR' "$out_dir/run.log")
[ "$annotation" -eq 0 ] || fail "the SDF did not annotate, $annotation lines like: $(grep -m 1 '^SDF ERROR' "$out_dir/run.log")"
verdict_fail=$(grep -E '^DIVIDER_PHASE FAIL' "$out_dir/run.log" | head -n 1)
verdict_pass=$(grep -E '^DIVIDER_PHASE PASS' "$out_dir/run.log" | tail -n 1)
[ -z "$verdict_fail" ] || fail "${verdict_fail#DIVIDER_PHASE FAIL } ($elapsed s)"
[ -n "$verdict_pass" ] && [ $status -eq 0 ] \
  || fail "simulation ended without a verdict, exit status $status, see $out_dir/run.log"
echo "CHECK $check PASS ${verdict_pass#DIVIDER_PHASE PASS } ($elapsed s)"
