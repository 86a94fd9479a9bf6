# Parasitics of a repair session on a routed database. Nets with wires take
# the SPEF that a session of its own extracted from the same database:
# extraction in a session that writes the database drops the router's
# patches from the wires. Nets that an earlier session changed have global
# routes only, and they and the nets that this session changes are
# estimated from them. Needs global_route -start_incremental first.
proc read_wires {spef} {
  set extracted 0
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr extracted
    } else {
      incr estimated
    }
  }
  if {![file exists $spef]} {
    stop "no SPEF $spef"
  }
  # EST-0026 names the pins of routed nets that their guides miss; the SPEF
  # replaces those nets' estimates.
  suppress_message EST 26
  estimate_parasitics -global_routing
  read_spef $spef
  puts "wires: $extracted nets extracted ([file tail $spef]), $estimated nets estimated from global routes"
}
