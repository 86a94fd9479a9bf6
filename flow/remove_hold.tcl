source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/$::env(SPARE_INPUT).odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REMOVAL
# Each listed cell goes, and its loads join its input net again, as before
# the cell was added. A cell between two ports' nets is kept. The joined
# nets lose their wires and are routed globally; the repair sessions that
# follow estimate them from these routes.
global_route -start_incremental
set names [split [string trim [read [open $::env(SPARE_LIST)]]] \n]
set removed 0
set kept 0
foreach name $names {
  if {$name eq "" || [string match #* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "no hold cell $name"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0 && [llength [$input getBTerms]] > 0} {
    incr kept
    continue
  }
  foreach net [list $input $output] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  odb::dbInst_destroy $inst
  # An output port keeps its net, so the driver's side moves onto it.
  if {[llength [$output getBTerms]] > 0} {
    set survivor $output
    set gone $input
  } else {
    set survivor $input
    set gone $output
  }
  foreach iterm [$gone getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$load findITerm $pin] connect $survivor
  }
  odb::dbNet_destroy $gone
  incr removed
}
global_route -end_incremental -allow_congestion
puts "spare: $removed hold cells removed, $kept kept between two ports"
write_db $::env(FLOW_DIR)/$::env(SPARE_OUTPUT).odb
