# Six slow buffers ahead of the registers of one aclk leaf buffer, so that
# those registers arrive far later than the rest of the aclk tree.
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# aclk leaf buffers
set leaves {}
set nets [list [output_net [$block findInst u_clock_gen.u_mux_aclk.u_cell]]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [output_net $inst]
      if {$next eq "NULL"} {
        continue
      }
      lappend nets $next
      foreach load [$next getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
          lappend leaves [list [$inst getName] $next]
          break
        }
      }
    }
  }
}
if {[llength $leaves] == 0} {
  error "clock_skew_aclk_bad: no aclk leaf buffer in the database"
}
lassign [lindex [lsort -index 0 $leaves] 0] leaf leaf_net

set loads [lmap iterm [$leaf_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set location [[lindex $loads 0] getInst]
set net $leaf_net
for {set i 0} {$i < 6} {incr i} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clock_skew_aclk_bad_$i]
  $buffer setLocation {*}[$location getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_skew_aclk_bad_$i]
  [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}
puts "clock_skew_aclk_bad: six buffers ahead of the [llength $loads] loads of $leaf"
