set mode $::env(REPAIR_MODE)
set corner $::env(REPAIR_CORNER)
set_thread_count $::env(NUM_CORES)

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# LIBRARIES AND DESIGN
# Each repair session loads one corner. With both loaded, a generated
# clock takes the slow corner's latency up to its divider at the fast one
# too, and hold repair then fixes misses that do not exist.
suppress_message STA 1212
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(FLOW_DIR)/$::env(REPAIR_INPUT).odb
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_PATTERNS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port budgets count from the registers' mean clock arrival. The estimates
# need the clocks, so the constraints come first here.
set ::clock_tree_built 1
source $::env(GBX_ROOT)/flow/mode_constraints.tcl
read_mode_constraints $mode

# After global routing the wires come from the routes, and the nets that
# repair changes are routed again incrementally. Before it, clock wires are
# estimated on M6: the trunks and the wires from the gates to the leaves
# run on M5 to M7, and M6 gave arrivals within 5 ps of global routing, on
# which repair was too slow to run.
set global_routes [expr {$::env(REPAIR_PARASITICS) eq "global_route"}]
if {$global_routes} {
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}

# REPAIR
foreach step $::env(REPAIR_STEPS) {
  switch $step {
    design {
      # The resizer leaves nets under case analysis alone, so the test
      # inputs are free while slew, load and fanout are repaired. The slew
      # margin is the routed fix stage's, so that long enable and scan
      # enable nets are buffered before any wire is drawn.
      unset_case_analysis [get_ports {test_mode scan_en}]
      repair_design -slew_margin $::env(SLEW_MARGIN)
      if {$mode eq "func"} {
        set_case_analysis 0 [get_ports {test_mode scan_en}]
      } else {
        set_case_analysis 1 [get_ports test_mode]
      }
    }
    setup {
      repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
    }
    setup_kept {
      # Buffers that hold repair added stay.
      repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
    }
    hold {
      # The platform bars the hold buffers (HB*xp67) with its other weak
      # cells; they give a chain of delay in one cell.
      unset_dont_use [get_lib_cells */HB*]
      repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
      set_dont_use [get_lib_cells */HB*]
    }
  }
}
global_connect

detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  stop "$violations placement violations after repair"
}
if {$global_routes} {
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts [format "repair %s %s %s: setup %.1f ps, hold %.1f ps, %d instances" $mode $corner $::env(REPAIR_STEPS) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [llength [[ord::get_db_block] getInsts]]]
write_db $::env(FLOW_DIR)/$::env(REPAIR_OUTPUT).odb
