# Parasitics of a routed design for timing in this session.
# extract_parasitics fills the database's parasitic network but does not
# annotate the timer: a session that only extracts times every wire as
# ideal. On the r09 database that read +101.7 ps of setup at SS for +1.9 ps
# with the SPEF read back. So the extraction is written and read again.
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
