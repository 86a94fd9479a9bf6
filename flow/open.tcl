set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Standard cells come first, so that the session works in ps and fF.
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# An SDC line whose object is missing only warns in OpenSTA, so the
# messages are caught and any such warning stops the stage.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    stop "$sdc names objects that are not in the design"
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {unconstrained endpoint} $messages]} {
    stop "$sdc leaves endpoints unconstrained"
  }
}

proc count_cells {} {
  set cells 0
  set flops 0
  set gates 0
  set area 0.0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
    if {[string match ICG* [$master getName]]} {
      incr gates
    }
  }
  return [list cells $cells flops $flops clock_gates $gates area_um2 [format %.1f $area]]
}
