source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/3_1_global_place.odb
source $::env(RC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK DOMAINS
# A flop's domain is the clock mux at the root of its clock net, found
# through clock gates and buffers.
array set domain_rank {u_mux_d4 0 u_mux_d2 1 u_mux_phy 2 u_mux_aclk 3}
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set name [[$driver getInst] getName]
    if {[regexp {^u_clock_gen\.(u_mux_[a-z0-9]+)\.u_cell$} $name -> mux]} {
      return $mux
    }
    set master [[[$driver getInst] getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set iterm [[$driver getInst] findITerm $input]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
  }
  stop "no clock mux found at the root of [$inst getName]/CLK"
}

# CHAINS BY LOCATION AND DOMAIN
# The strip is cut into as many slices as there are chains, each with the
# same number of flops. A chain snakes through its slice in 2.7 um bands,
# one clock domain after the other: clk_d4, clk_d2, clk_phy, aclk. The SI
# pin has a hold check in the functional mode too, and a hop into a domain
# whose tree ends later needed hold buffers on every such link (about 1,600
# in r11). In this order each chain hops at most three times, and from the
# later tree to the earlier one in the functional mode.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -real -index 1 $flops]
set count $::env(SCAN_CHAINS)
set total [llength $flops]
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
for {set chain 0} {$chain < $count} {incr chain} {
  set first [expr {$chain * $total / $count}]
  set last [expr {($chain + 1) * $total / $count - 1}]
  set slice {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend slice [list $inst $row [expr {$row % 2 ? -$x : $x}] $domain_rank([clock_domain $inst])]
  }
  set slice [lsort -integer -index 3 [lsort -integer -index 1 [lsort -real -index 2 $slice]]]
  lappend chains [lmap flop $slice {lindex $flop 0}]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out. The last flop that is no first stage moves to the end.
set synchronizer_patterns $::env(SYNC_FIRST_STAGE)
proc is_first_stage {inst} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
proc end_off_first_stage {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![is_first_stage [lindex $chain $i]]} {
      return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
  }
  return $chain
}
set chains [lmap chain $chains {end_off_first_stage $chain}]

# PORT BUFFERS
# Each scan port gets a buffer of its own next to its pin: the port buffering
# before placement found them unused or tied low.
proc port_buffer {name bterm} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set box [$bterm getBBox]
  set inside [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  $inst setLocation [$box xMin] [expr {[$box yMin] > 0 ? [$box yMin] - $inside : $inside}]
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # scan_in to the first flop
  set in_buffer [port_buffer scan_in_buffer_$index $scan_in]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$index"]
  }
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$in_buffer findITerm Y] connect $net

  # flop to flop
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # last flop to scan_out, in place of the tie cell that drove it
  $scan_out disconnect
  set out_buffer [port_buffer scan_out_buffer_$index $scan_out]
  [$out_buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  [$out_buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  puts $report [format "chain %2d: %5d flops, %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report

# Cells and nets left without a load go, the tie cells above among them.
set removed 1
while {$removed} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^(TIE|BUF)} [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      set removed 1
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect

# CHECKS
set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.02 * $shortest} {
  stop "scan chains are $shortest to $longest flops long, over 2% apart"
}
foreach chain $chains {
  if {[is_first_stage [lindex $chain end]]} {
    stop "a chain ends on [[lindex $chain end] getName]"
  }
}
read_constraints $::env(GBX_ROOT)/constraints/func.sdc
puts "stitch: $index chains of $shortest to $longest flops, [count_cells]"

write_db $::env(FLOW_DIR)/3_2_scan_chains.odb
