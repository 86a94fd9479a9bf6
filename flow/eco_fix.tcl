set_thread_count $::env(NUM_CORES)

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# LIBRARIES AND DESIGN
# One corner a session: slew at SS, hold at FF.
set corner $::env(FIX_CORNER)
suppress_message STA 1212
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(FLOW_DIR)/$::env(FIX_INPUT).odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_PATTERNS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
source $::env(GBX_ROOT)/flow/mode_constraints.tcl
source $::env(RC_FILE)
global_route -start_incremental

# WIRES
# Nets with wires take the SPEF that a session of its own extracted; the
# others, and the nets that this session changes, are estimated from the
# placement. After the ECO's full reroute the guides of some nets no longer
# reach every pin, and the resizer stopped on them when it estimated from
# global routes (RSZ-0074 on net5951 in r13).
set extracted 0
set estimated 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr extracted
  } else {
    incr estimated
  }
}
set spef $::env(FLOW_DIR)/$::env(FIX_INPUT).spef
if {![file exists $spef]} {
  stop "no SPEF $spef"
}
estimate_parasitics -placement
read_spef $spef
read_mode_constraints func
puts "wires: $extracted nets extracted ([file tail $spef]), $estimated nets estimated from the placement"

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
set fixed [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set inst
}]

# SLEW OR HOLD
# The test inputs are free while slew is repaired, since the resizer leaves
# nets under case analysis alone, and scan_en feeds every clock gate's SE.
if {$corner eq "slow"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # Setup in the functional mode, on the same wires
  repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -skip_buffer_removal
} else {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set_dont_use [get_lib_cells */HB*]
}

# Only the new and the resized cells are legalized.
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
  stop "$violations placement violations after the fix"
}
global_connect

# ROUTING OF THE TOUCHED NETS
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
global_route -end_incremental -allow_congestion
puts "fix $corner: $touched nets to route again, timed on estimated wires until then"
# Each session writes its placed and globally routed result;
# incremental_route.tcl routes it in detail.
write_db $::env(FLOW_DIR)/$::env(FIX_OUTPUT).odb
