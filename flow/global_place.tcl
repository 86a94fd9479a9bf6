source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/2_3_scan.odb
source $::env(RC_FILE)

# The flow times the functional mode only. Shift runs at 10 ns and has its
# own constraints, which are reported at the end of placement.
read_constraints $::env(GBX_ROOT)/constraints/func.sdc
set_dont_use $::env(DONT_USE_PATTERNS)

# NETLIST CLEAN-UP
# The clock generator's muxes and buffers carry the generated clocks and stay
# as they are, here and in every later repair.
set clock_cells [get_cells u_clock_gen.u_*]
set_dont_touch $clock_cells
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# PORT BUFFERS
# buffer_ports leaves out clocks and inputs held by case analysis, so those
# get theirs by hand. A clock's buffer sits ahead of its mux, so it delays
# clk_phy and the divided clocks alike.
unset_dont_touch $clock_cells
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {clk_phy aclk scan_clk test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set_dont_touch $clock_cells

# PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven
estimate_parasitics -placement
report_worst_slack -max
report_tns

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    stop "macro [$inst getName] was moved"
  }
}
puts "global placement: [count_cells]"

write_db $::env(FLOW_DIR)/3_1_global_place.odb
