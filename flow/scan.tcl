source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/2_2_pdn.odb

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold. Flops with an
# asynchronous reset (DFFASRHQN, in the synchronizers) have no scan twin and
# stay out of the chains. odb can't swap masters whose pins differ, so each
# flop is made anew under its own name. Until the chains are stitched after
# placement, SI takes the flop's own output, so that no input is left open.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [count_cells]"

write_db $::env(FLOW_DIR)/2_3_scan.odb
