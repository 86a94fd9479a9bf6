set step $::env(PATCH_STEP)
set_thread_count $::env(NUM_CORES)

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# A few endpoints stay under the target after a repair on estimated wires,
# because the placement estimate of a repaired net runs a few ps slower
# than its route. Each gets one hold cell at its own pin, which the routed
# wires cannot undo, provided its setup slack at SS leaves room for it.

# LIBRARIES AND DESIGN
# One mode and corner a session for the list, SS for the insertion
if {$step eq "list"} {
  set mode $::env(PATCH_MODE)
  set corner $::env(PATCH_CORNER)
} else {
  set mode func
  set corner slow
}
suppress_message STA 1212
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(FLOW_DIR)/$::env(PATCH_INPUT).odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_PATTERNS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
source $::env(GBX_ROOT)/flow/mode_constraints.tcl
source $::env(RC_FILE)
read_spef $::env(FLOW_DIR)/$::env(PATCH_INPUT).spef
read_mode_constraints $mode

# ENDPOINTS UNDER THE TARGET
if {$step eq "list"} {
  set output [open $::env(PATCH_LIST) w]
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max $::env(TRIM_HOLD_TARGET) \
      -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    puts $output "[get_full_name $pin] [format %.2f [get_property $path slack]]"
    incr count
  }
  close $output
  puts "patch $mode $corner: $count endpoints under $::env(TRIM_HOLD_TARGET) ps"
  exit
}

# ONE HOLD CELL AT EACH
set endpoints {}
foreach list $::env(PATCH_LISTS) {
  foreach line [split [string trim [read [open $list]]] \n] {
    if {$line ne "" && [lindex $line 0] ni $endpoints} {
      lappend endpoints [lindex $line 0]
    }
  }
}
global_route -start_incremental
set fixed [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set inst
}]
set inserted 0
set skipped 0
set index 0
foreach name $endpoints {
  # An output port takes the cell between its net's driver and the port,
  # so its net must have no other load.
  set port [get_ports -quiet $name]
  set pin [expr {$port ne "" ? $port : [get_pins $name]}]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < $::env(PATCH_SETUP_ROOM)} {
    puts "patch: $name left, setup slack $setup ps at SS"
    incr skipped
    continue
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {$port ne "" && [llength [$db_net getITerms]] > 1} {
    puts "patch: $name left, its net has other loads"
    incr skipped
    continue
  }
  if {[$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
  while {[$block findInst hold_patch_$index] ne "NULL"} {
    incr index
  }
  if {$port ne ""} {
    insert_buffer -buffer_cell $::env(PATCH_CELL) -net $net -buffer_name hold_patch_$index \
      -net_name hold_patch_net_$index
  } else {
    insert_buffer -buffer_cell $::env(PATCH_CELL) -load_pins $pin -buffer_name hold_patch_$index \
      -net_name hold_patch_net_$index
  }
  incr inserted
}
puts "patch: $inserted hold cells inserted, $skipped endpoints left"

foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set violations [check_placement -verbose]
if {$violations > 0} {
  stop "$violations placement violations after the patch"
}
global_connect
global_route -end_incremental -allow_congestion
write_db $::env(FLOW_DIR)/$::env(PATCH_OUTPUT).odb
