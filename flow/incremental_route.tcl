source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/$::env(ROUTE_INPUT).odb
set block [ord::get_db_block]
set name $::env(ROUTE_NAME)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# NETS TO ROUTE AGAIN
# The repaired nets have guides only; the rest keep their wires. Beside the
# kept wires the router can stop on a pin of a kept net without an access
# point (DRT-1231): the fix routes of r11 and r14 on SE pins, r13's ECO
# route on D pins in two attempts in a row, with no cell near the pins
# moved. The cause is a kept wire that ends on a router tile edge inside the
# pin, away from its access point (flow/tile_edge_nets.tcl); those nets are
# routed again from their guides as well. With ROUTE_ALL=1 every signal
# wire is removed and the design is routed again from its guides, as the
# ECO stage does.
if {$::env(ROUTE_ALL)} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "$name routing: every signal wire removed ($removed nets)"
}

if {!$::env(ROUTE_ALL)} {
  source $::env(GBX_ROOT)/flow/tile_edge_nets.tcl
  set edge_pins [tile_edge_nets $block]
  set edge_report [open $::env(FLOW_DIR)/reports/${name}_tile_edge_nets.txt w]
  puts $edge_report "# kept nets with a wire vertex on a gcell edge inside a pin, off the pin's access point"
  puts $edge_report "# net pin vertex_x vertex_y access_point_x access_point_y (database units)"
  set edge_nets {}
  foreach entry $edge_pins {
    puts $edge_report [join $entry " "]
    set net [$block findNet [lindex $entry 0]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend edge_nets [lindex $entry 0]
    }
  }
  close $edge_report
  puts "$name routing: [llength $edge_pins] pins of [llength $edge_nets] kept nets on a router tile edge away from their access point; these nets are routed again"
}

# Names keep their escapes, so the list is split by hand.
foreach pin [split [string trim $::env(ROUTE_STOPPED_PINS)] " "] {
  if {$pin eq ""} {
    continue
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    stop "no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "$name routing: [$net getName] at $pin routed again after a stop there"
}

# DETAILED ROUTING
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "$name routing: $unrouted nets without wires"
set reports $::env(FLOW_DIR)/reports
detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
set markers 0
set report [open $reports/${name}_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "$name routing: $markers violations"
set antenna_nets [check_antennas -report_file $reports/${name}_antennas.txt]
puts "$name routing: $antenna_nets nets with antenna violations"
write_db $::env(FLOW_DIR)/$::env(ROUTE_OUTPUT).odb
