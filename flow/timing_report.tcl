set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

# One corner per session, so that no generated clock mixes the corners.
suppress_message STA 1212
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(GBX_ROOT)/flow/mode_constraints.tcl

# PARASITICS
# The estimates need the clocks, so the constraints come first there.
source $::env(RC_FILE)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  read_mode_constraints $mode
} elseif {$::env(REPORT_PARASITICS) eq "global_route"} {
  read_mode_constraints $mode
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route
  estimate_parasitics -global_routing
} elseif {$::env(REPORT_PARASITICS) eq "extracted"} {
  # a routed design is timed on the SPEF that its stage extracts
  puts "ERROR: REPORT_SPEF is needed for extracted parasitics"
  exit 1
} else {
  # as in the repair after the clock tree
  read_mode_constraints $mode
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}

# SLACK
set report $::env(REPORT_FILE)
set output [open $report w]
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing 0
  set kinds [dict create]
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr failing
    set end [get_property $path endpoint]
    set kind [expr {[get_property $end is_port] ? "port" : [get_property $end lib_pin_name]}]
    set from [get_property $path startpoint_clock]
    set to [get_property $path endpoint_clock]
    dict incr kinds "[expr {$from eq "" ? "none" : [get_name $from]}]->[expr {$to eq "" ? "none" : [get_name $to]}]/$kind"
  }
  puts $output [format "TIMING %s %s %s %s wns %.1f tns %.1f failing %d worst_slack %.1f" \
    $::env(REPORT_STAGE) $mode $corner $check [expr {min(0, $worst)}] $total $failing $worst]
  dict for {kind count} $kinds {
    puts $output "  $kind $count"
  }
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
close $output
puts [exec grep ^TIMING $report]
