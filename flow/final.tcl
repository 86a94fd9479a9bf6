source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/$::env(FINAL_INPUT).odb
source $::env(RC_FILE)

# FILL
# Every gap in the rows gets a filler, the smallest one site wide. Decaps
# are left out, since after routing they could break spacing to wires.
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations > 0} {
  stop "$violations placement violations after fill"
}
global_connect

# VIEWS
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/6_final.v
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set count [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  switch -- [$master getType] {
    CORE_WELLTAP {
      set kind taps
    }
    CORE_SPACER {
      set kind fill
    }
    default {
      set kind [expr {[$master isBlock] ? "macros" : "cells"}]
    }
  }
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / 1e6}]
  dict incr count $kind
}
set summary [open $::env(FLOW_DIR)/reports/final_summary.txt w]
dict for {kind value} $area {
  puts $summary [format "%-7s %6d instances %9.1f um2" $kind [dict get $count $kind] $value]
}
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core of %.1f um2)" \
  [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}] $core_area]
close $summary
puts [exec cat $::env(FLOW_DIR)/reports/final_summary.txt]
