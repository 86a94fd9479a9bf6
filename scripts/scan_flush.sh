#!/bin/bash
set -u

netlist=$1
out_dir=$2
seconds=$3
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "CHECK scan-flush FAIL $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found on PATH"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${SLOW_LIB_FILES:-}" ] || fail "SLOW_LIB_FILES is not set"
for library in $SLOW_LIB_FILES; do
  [ -f "$library" ] || fail "no Liberty file $library"
done
mkdir -p "$out_dir"

# CELL MODELS
# Functional models come from the Liberty files. Yosys leaves out the clock
# gates, whose function is a state table, so their model is written here:
# a latch open while CLK is low, on ENA or SE.
libraries=$(for library in $SLOW_LIB_FILES; do
  case $library in
    *fakeram*) ;;
    *) printf 'read_liberty -ignore_miss_func %s; ' "$library" ;;
  esac
done)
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

# Taps, fill and decaps have no pins.
for cell in $(grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+' "$netlist" | sort -u); do
  echo "module $cell; endmodule" >> "$out_dir/own_cells.v"
done

# Every cell of the netlist must have a model.
defined=$(cat "$out_dir/cells.v" "$out_dir/own_cells.v" "$root/tb/fakeram_256x64.sv" \
  | grep -oE '^module [A-Za-z0-9_]+' | cut -d ' ' -f 2 | sort -u)
used=$(grep -oE '^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\b' "$netlist" | tr -d ' ' | sort -u)
for cell in $used; do
  grep -qx "$cell" <<< "$defined" || fail "no model of cell $cell"
done

# COUNT AND SIMULATE
flops=$(grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
longest=$(( flops / 16 * 105 / 100 + 16 ))

iverilog -g2012 -o "$out_dir/sim.vvp" -s scan_flush_tb "$out_dir/cells.v" "$out_dir/own_cells.v" \
  "$root/tb/fakeram_256x64.sv" "$netlist" "$root/scripts/scan_flush_tb.sv" > "$out_dir/compile.log" 2>&1 \
  || fail "iverilog failed: $(head -n 1 "$out_dir/compile.log")"

start=$(date +%s)
timeout "$seconds" vvp -n "$out_dir/sim.vvp" +flops=$flops +longest=$longest > "$out_dir/run.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
[ $status -ne 124 ] || fail "timed out after $seconds s, see $out_dir/run.log"

grep -E '^(SCAN_FLUSH |FIGURE )' "$out_dir/run.log"
verdict_fail=$(grep -E '^SCAN_FLUSH FAIL' "$out_dir/run.log" | head -n 1)
verdict_pass=$(grep -E '^SCAN_FLUSH PASS' "$out_dir/run.log" | tail -n 1)
[ -z "$verdict_fail" ] || fail "${verdict_fail#SCAN_FLUSH FAIL } ($elapsed s)"
[ -n "$verdict_pass" ] && [ $status -eq 0 ] \
  || fail "simulation ended without a verdict, exit status $status, see $out_dir/run.log"
echo "CHECK scan-flush PASS ${verdict_pass#SCAN_FLUSH PASS } ($elapsed s)"
