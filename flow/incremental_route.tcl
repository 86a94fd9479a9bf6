source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/$::env(ROUTE_INPUT).odb
set block [ord::get_db_block]
set name $::env(ROUTE_NAME)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# NETS TO ROUTE AGAIN
# The repaired nets have guides only; the rest keep their wires. The router
# can stop on a pin of a kept net that it rips up beside new wires, with no
# access point (DRT-1231). incremental_route.sh then names that pin in
# ROUTE_REROUTE_PINS, and its net loses its wires too and is routed
# globally again. The names are split at blanks and kept as written: the
# router prints the database's names, brackets escaped, and a Tcl list
# would drop the escapes.
set pins [regexp -all -inline {\S+} [expr {[info exists ::env(ROUTE_REROUTE_PINS)] ? $::env(ROUTE_REROUTE_PINS) : ""}]]
global_route -start_incremental

# SCAN ENABLE NETS
# Each stop so far (r11 fix, r12 ECO) was on the SE pin of a scan flop whose
# scan-enable net had kept its wires, in the router's third pass, with no
# cell near the pin moved or resized. The scan-enable nets are therefore
# routed again with the repaired nets.
set scan_enable_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr scan_enable_nets
      break
    }
  }
}
puts "$name routing: $scan_enable_nets scan-enable nets routed again"

if {[llength $pins] > 0} {
  foreach pin $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      stop "no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      stop "no net on pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$name routing: net [$net getName] of pin $pin routed again"
  }
}
global_route -end_incremental -allow_congestion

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
