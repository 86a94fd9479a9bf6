set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

if {$view eq "model"} {
  # PARASITICS AND TIMING MODEL
  # One corner per session: with several loaded, the fast view takes the
  # slow corner's clock-to-output. The model is written from the functional
  # SDC without its driving cells, so that the integrator's own drivers
  # apply at the boundary.
  set corner $::env(HANDOFF_CORNER)
  foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
    read_liberty $library
  }
  read_db $::env(FLOW_DIR)/6_final.odb
  set ::clock_tree_built 1
  source $::env(GBX_ROOT)/flow/extract_wires.tcl
  extract_wires $handoff/${design}_$corner.spef
  read_sdc $handoff/model_func.sdc
  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
  puts "handoff: model $corner written"
  exit
}

# CONSTRAINTS AS RESOLVED ON THE EXTRACTED WIRES
# The port delays refer to the register nearest the mean clock arrival,
# which needs the built tree and the wires that sign-off times. Both corners
# are loaded with the SPEF handed over, so that one register is chosen that
# is nearest the mean at SS and at FF together.
set mode $::env(HANDOFF_MODE)
define_corners slow fast
foreach corner {slow fast} {
  foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(FLOW_DIR)/6_final.odb
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/${design}_$corner.spef
}
read_sdc $::env(GBX_ROOT)/constraints/$mode.sdc
write_sdc -no_timestamp $handoff/${design}_$mode.sdc
puts "handoff: $mode constraints written"
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
