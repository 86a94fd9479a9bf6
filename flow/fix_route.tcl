source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/$::env(FIX_ROUTE_INPUT).odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTING OF THE FIX
# The touched nets have guides only; the rest keep their wires. The router
# can find no access point on a pin of an untouched net beside new cells
# (DRT-1231). fix_route.sh then names that pin in FIX_REROUTE_PINS, and
# its net loses its wires too and is routed globally again.
# The names are split at blanks and kept as written: the router prints the
# database's names, brackets escaped, and a Tcl list would drop the escapes.
set pins [regexp -all -inline {\S+} [expr {[info exists ::env(FIX_REROUTE_PINS)] ? $::env(FIX_REROUTE_PINS) : ""}]]
if {[llength $pins] > 0} {
  global_route -start_incremental
  foreach pin $pins {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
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
    puts "fix routing: net [$net getName] of pin $pin routed again"
  }
  global_route -end_incremental -allow_congestion
}

set reports $::env(FLOW_DIR)/reports
detailed_route -output_drc $reports/fix_drc.rpt -verbose 1
set markers 0
set report [open $reports/fix_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "fix routing: $markers violations"
write_db $::env(FLOW_DIR)/$::env(FIX_ROUTE_OUTPUT).odb
