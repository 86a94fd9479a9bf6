set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

# One corner per session: with several loaded, the fast view takes the slow
# corner's clock-to-output.
suppress_message STA 1212
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(FLOW_DIR)/6_final.odb
set ::clock_tree_built 1

if {$view eq "model"} {
  # PARASITICS AND TIMING MODEL
  # The model is written from the functional SDC without its driving cells,
  # so that the integrator's own drivers apply at the boundary.
  source $::env(GBX_ROOT)/flow/extract_wires.tcl
  extract_wires $handoff/${design}_$corner.spef
  read_sdc $handoff/model_func.sdc
  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
} else {
  # CONSTRAINTS AS RESOLVED ON THE LAYOUT AND ABSTRACT
  # The port delays refer to the register nearest the mean clock arrival,
  # which needs the built tree.
  set mode $::env(HANDOFF_MODE)
  source $::env(RC_FILE)
  estimate_parasitics -placement
  read_sdc $::env(GBX_ROOT)/constraints/$mode.sdc
  write_sdc -no_timestamp $handoff/${design}_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  }
}
puts "handoff: $view $corner views written"
