source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/3_2_scan_chains.odb
source $::env(RC_FILE)
read_constraints $::env(GBX_ROOT)/constraints/func.sdc
set_dont_use $::env(DONT_USE_PATTERNS)
set_dont_touch [get_cells u_clock_gen.u_*]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR
# Both corners are loaded; setup is repaired at the slow one, where it binds.
# Hold waits for the clock tree.
# The resizer leaves nets under case analysis alone, so the scan enable tree
# (an SE pin on every scan flop) is buffered with the two test inputs free.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
global_connect

# LEGALIZATION
# optimize_mirroring is left out: on the same input it mirrored 17,250 or
# 17,252 flops from run to run, and every later stage followed. Without it
# global routing used 0.02% more tracks with no overflow.
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  stop "$violations placement violations"
}
estimate_parasitics -placement

# REPORTS
set reports $::env(FLOW_DIR)/reports
set summary [open $reports/place_summary.txt w]
puts $summary "cells: [count_cells]"

set vt_count [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]
      && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    dict incr vt_count $vt
  }
}
set logic [tcl::mathop::+ {*}[dict values $vt_count]]
dict for {vt count} $vt_count {
  puts $summary [format "threshold %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $logic}]]
}

puts $summary "worst setup slack per capturing clock at the slow corner, ps:"
foreach clock {clk_phy clk_d2 clk_d4 dfi_clk aclk} {
  set slacks [lmap path [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 1] {
    get_property $path slack
  }]
  if {[llength $slacks]} {
    puts $summary [format "  %-8s %8.1f" $clock [tcl::mathfunc::min {*}$slacks]]
  }
}

puts $summary "worst paths (slack ps, logic cells between start and end, start, end):"
set worst [lrange [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 20] 0 19]
foreach path $worst {
  set ends {}
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {![get_property $end is_port]} {
      lappend ends [get_full_name [get_cells -of_objects $end]]
    }
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell ni $cells && $cell ni $ends} {
      lappend cells $cell
    }
  }
  puts $summary [format "  %8.1f %3d %s -> %s" [get_property $path slack] [llength $cells] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
puts [exec cat $reports/place_summary.txt]

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup.txt
report_tns >> $reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def
