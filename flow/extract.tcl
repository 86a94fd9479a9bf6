source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/$::env(EXTRACT_INPUT).odb

# Extraction drops the router's patches from the wires in memory, so this
# session writes only the SPEF and never the database.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/$::env(EXTRACT_INPUT).spef
