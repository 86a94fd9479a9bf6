set corner $::env(SDF_CORNER)

# LIBRARIES AND DESIGN
# One corner per session, as in the timing reports.
suppress_message STA 1212
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(SDF_DB)
set_thread_count 1

# Propagated clocks, so that the tree cells see their real input slews and
# not an ideal clock transition.
read_sdc $::env(GBX_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)

# SDF
write_sdf -divider / -include_typ -digits 4 $::env(SDF_FILE)
puts "divider_phase_sdf: $corner written to $::env(SDF_FILE)"
