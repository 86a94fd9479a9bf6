source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/4_cts.odb
source $::env(RC_FILE)

# GLOBAL ROUTING
# Clock nets that reach no register, the trunks among them, are kept on M5
# to M7; the leaves route as signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set reports $::env(FLOW_DIR)/reports
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

# ANTENNAS
# The technology LEF has no antenna rules, so this only confirms that
# nothing needs a diode.
set antenna_nets [check_antennas -report_file $reports/grt_antennas.txt]
if {$antenna_nets > 0} {
  stop "$antenna_nets nets break antenna rules after global routing"
}

write_db $::env(FLOW_DIR)/5_1_1_grt.odb
