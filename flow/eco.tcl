set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set_thread_count $::env(NUM_CORES)

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# LIBRARIES AND DESIGN
# One corner per session, as in the repair after the clock tree.
suppress_message STA 1212
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(FLOW_DIR)/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_PATTERNS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
source $::env(GBX_ROOT)/flow/mode_constraints.tcl
source $::env(RC_FILE)
source $::env(GBX_ROOT)/flow/estimated_wires.tcl
global_route -start_incremental
# After the ECO stage's full reroute some guides miss pins of their nets
# (RSZ-0074 on net5951), so later sessions estimate from the placement.
if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) eq "placement"} {
  estimate_parasitics -placement
  read_spef $::env(FLOW_DIR)/$::env(ECO_INPUT).spef
  puts "wires: unrouted nets estimated from the placement"
} else {
  read_wires $::env(FLOW_DIR)/$::env(ECO_INPUT).spef
}
read_mode_constraints $mode

# Each net's pins and their places, to find the nets that the edits touch.
proc pin_places {} {
  set places [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}
set before [pin_places]
set worst_before [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# EDITS
# Cells that are already placed stay where they are; only the new and the
# resized ones are legalized.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
  }
}
foreach step $::env(ECO_STEPS) {
  switch $step {
    slew {
      # The test inputs are free, since the resizer leaves nets under case
      # analysis alone.
      unset_case_analysis [get_ports {test_mode scan_en}]
      repair_design -slew_margin $::env(SLEW_MARGIN)
      set_case_analysis 0 [get_ports {test_mode scan_en}]
    }
    setup {
      repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
    }
    hold {
      unset_dont_use [get_lib_cells */HB*]
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
      set_dont_use [get_lib_cells */HB*]
    }
  }
}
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
  stop "$violations placement violations after the ECO"
}
global_connect

# ROUTING OF THE TOUCHED NETS
# The touched nets lose their wires and are routed globally; later sessions
# estimate them from these routes.
set after [pin_places]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
# The detailed wires, read back as guides, fill a few tiles beside the
# macros' pin edges past the global router's capacity. The detailed route
# of the next stage decides.
global_route -end_incremental -allow_congestion
puts "eco $mode $corner: $touched nets to route again, timed on estimated wires until then"
write_db $::env(FLOW_DIR)/$::env(ECO_OUTPUT).odb
puts [format "eco %s %s %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $mode $corner $::env(ECO_STEPS) \
  [lindex $worst_before 0] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [lindex $worst_before 1] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
