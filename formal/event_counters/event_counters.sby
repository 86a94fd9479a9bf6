[tasks]
safety
liveness
cover
tight

[options]
safety: mode prove
liveness: mode prove
tight: mode prove
cover: mode cover
cover: depth 116
multiclock on

[engines]
safety: abc pdr
liveness: abc pdr
tight: abc pdr
cover: smtbmc yices

[script]
safety: read -formal -DSAFETY gbx_pkg.sv
liveness: read -formal -DLIVENESS gbx_pkg.sv
tight: read -formal -DLIVENESS gbx_pkg.sv
cover: read -formal -DCOVER gbx_pkg.sv
read -formal gbx_event_counters.sv
read -formal formal_sync.sv gbx_sync.sv
safety: read -formal -DSAFETY event_counters_properties.sv event_counters_harness.sv
liveness: read -formal -DLIVENESS event_counters_properties.sv event_counters_harness.sv
tight: read -formal -DLIVENESS event_counters_properties.sv event_counters_harness.sv
cover: read -formal -DCOVER event_counters_properties.sv event_counters_harness.sv
tight: chparam -set RESPONSE_EDGES 2 event_counters_properties
hierarchy -top event_counters_harness
proc
flatten
connect -set probe_request_q u_event_counters.request_q
connect -set probe_acknowledge_q u_event_counters.acknowledge_q
prep -top event_counters_harness

[files]
gbx_pkg.sv rtl/gbx_pkg.sv
gbx_event_counters.sv rtl/gbx_event_counters.sv
formal_sync.sv formal/event_counters/formal_sync.sv
gbx_sync.sv formal/event_counters/gbx_sync.sv
event_counters_properties.sv formal/event_counters/event_counters_properties.sv
event_counters_harness.sv formal/event_counters/event_counters_harness.sv
