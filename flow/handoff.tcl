set view $::env(HANDOFF_VIEW)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

if {$view eq "model"} {
  # PARASITICS AND TIMING MODEL
  # One corner per session: with several loaded, the fast view takes the
  # slow corner's clock-to-output. The model is written from the functional
  # SDC without its driving cells, so that the integrator's own drivers
  # apply at the boundary, and with the port budgets counted from each
  # clock at its port. Only its pins and their capacitances go into the
  # views: flow/handoff_model.tcl measures the arcs and
  # flow/handoff_liberty.py writes the late and early Liberty. The shift
  # sessions measure the scan arcs on the SPEF of the functional ones.
  set corner $::env(HANDOFF_CORNER)
  foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
    read_liberty $library
  }
  read_db $::env(FLOW_DIR)/6_final.odb
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    source $::env(GBX_ROOT)/flow/extract_wires.tcl
    extract_wires $handoff/${design}_$corner.spef
  } else {
    read_spef $handoff/${design}_$corner.spef
  }
  read_sdc $handoff/model_$mode.sdc
  if {$mode eq "shift"} {
    # OpenSTA passes no clock edge through a clock gate whose SE is held at
    # 1, so scan_en is left free, as in the flow's shift views, to time the
    # chains that begin or end behind a gate. Its own paths are not timed.
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
  }
  # The source SDC propagates its clocks where it measures the mean
  # arrival, which this copy does not.
  set_propagated_clock [all_clocks]
  if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/timing_model_$corner.lib
    puts "handoff: model $corner written"
  }
  source $::env(GBX_ROOT)/flow/handoff_model.tcl
  exit
}

# CONSTRAINTS AS RESOLVED ON THE EXTRACTED WIRES
# The port delays refer to the register nearest the mean clock arrival,
# which needs the built tree and the wires that sign-off times. Both corners
# are loaded with the SPEF handed over, so that one register is chosen that
# is nearest the mean at SS and at FF together.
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
puts "handoff: $mode reference registers: [lsort [array names ::clock_arrival::chosen]]"
write_sdc -no_timestamp $handoff/${design}_$mode.sdc
puts "handoff: $mode constraints written"
if {$mode ne "func"} {
  exit
}

# ABSTRACT AND NETLIST WITH SUPPLIES
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $handoff/${design}_pg.v

# PIN ORDER
# Read from the final database, so that the list is the layout's and not
# the floorplan's intent.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height [[$block getDieArea] yMax]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set edge [expr {[$box yMin] == 0 ? "south" : ([$box yMax] == $die_height ? "north" : "")}]
  if {$edge eq ""} {
    puts "ERROR: pin [$bterm getName] is on neither long edge"
    exit 1
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list $edge [$bterm getName] $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]]
}
set output [open $handoff/pin_order.txt w]
foreach edge {south north} {
  foreach pin [lsort -real -index 3 [lsearch -all -inline -index 0 $pins $edge]] {
    puts $output [format "%-5s %-24s %-3s %9.3f" {*}$pin]
  }
}
close $output
puts "handoff: abstract, netlist with supplies and pin order written"
