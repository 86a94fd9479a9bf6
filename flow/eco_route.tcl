source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTING AFTER THE ECO
# Every signal wire is removed and the design is routed again from the
# guides. Routing only the touched nets beside the old wires gave over a
# million markers and a crash, since each session's extraction had dropped
# the router's patches from the wires that it kept.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set reports $::env(FLOW_DIR)/reports
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1

set markers 0
set report [open $reports/eco_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "eco routing: $markers violations"
set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
puts "eco routing: $antenna_nets nets with antenna violations"
write_db $::env(FLOW_DIR)/5_3_eco.odb
