# Constraints of a mode, read once the session's parasitics are in, since
# the port budgets count from the register nearest the mean clock arrival
# and sign-off picks it on the extracted wires. Shift sessions read the
# copy of shift.sdc without its scan_en case analysis: OpenSTA passes no
# clock edge through a clock gate whose SE is held at 1, and the mean would
# then be taken over the ungated registers only. scan_en's own paths stay
# untimed, since it is static during shift.
proc read_mode_constraints {mode} {
  if {$mode eq "shift"} {
    if {![file exists $::env(SHIFT_SESSION_SDC)]} {
      puts "ERROR: no $::env(SHIFT_SESSION_SDC)"
      exit 1
    }
    read_sdc $::env(SHIFT_SESSION_SDC)
    set_false_path -from [get_ports scan_en]
  } else {
    read_sdc $::env(GBX_ROOT)/constraints/$mode.sdc
  }
}
