# Four slow buffers ahead of everything on clk_phy tap 7, so that the tap
# arrives far later than the other seven.
set block [ord::get_db_block]
set tap_net ""
foreach net [$block getNets] {
  if {[regexp {^clk_phy_tap_7_([0-9]+)_out$} [$net getName] -> stage]
      && ($tap_net eq "" || $stage > $tap_stage)} {
    set tap_net $net
    set tap_stage $stage
  }
}
if {$tap_net eq ""} {
  error "clock_skew_bad: no clk_phy tap 7 in the database"
}
set loads [lmap iterm [$tap_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set location [[lindex $loads 0] getInst]
set net $tap_net
for {set i 0} {$i < 4} {incr i} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clock_skew_bad_$i]
  $buffer setLocation {*}[$location getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_skew_bad_$i]
  [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}
puts "clock_skew_bad: four buffers ahead of [$tap_net getName]"
