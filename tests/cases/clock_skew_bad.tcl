# Four slow buffers ahead of everything on clk_phy tap 7, so that the tap
# arrives far later than the other seven.
set tap_net ""
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_phy_tap_7_([0-9]+)_out$} [$net getName] -> stage]
      && ($tap_net eq "" || $stage > $tap_stage)} {
    set tap_net $net
    set tap_stage $stage
  }
}
if {$tap_net eq ""} {
  error "clock_skew_bad: no clk_phy tap 7 in the database"
}
set load ""
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal]} {
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    break
  }
}
for {set i 0} {$i < 4} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $load]] \
    -buffer_name clock_skew_bad_$i -net_name clock_skew_bad_$i
}
puts "clock_skew_bad: four buffers ahead of [$tap_net getName]"
