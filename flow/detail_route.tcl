source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/5_1_grt.odb
if {![grt::have_routes]} {
  stop "5_1_grt.odb holds no global routes"
}

# DETAILED ROUTING
set reports $::env(FLOW_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(FLOW_DIR)/logs/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Each marker in the router's report starts with its type.
set markers 0
set report [open $reports/route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "detailed routing: $markers violations"

set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
puts "detailed routing: $antenna_nets nets with antenna violations"
# Markers that remain are left to the ECO stage.
write_db $::env(FLOW_DIR)/5_2_route.odb
