source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/3_place.odb
source $::env(RC_FILE)

# Shift is reported, not repaired. OpenSTA passes no edge through a clock
# gate whose SE is held at 1, so the registers behind the gates show up as
# unconstrained here although they shift.
read_sdc $::env(GBX_ROOT)/constraints/shift.sdc
estimate_parasitics -placement

set reports $::env(FLOW_DIR)/reports
check_setup -verbose -unconstrained_endpoints > $reports/shift_check.txt
report_checks -path_delay max -corner slow -group_path_count 3 > $reports/shift_setup.txt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/shift_hold.txt
report_worst_slack -max
report_worst_slack -min
