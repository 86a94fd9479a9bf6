set placed_file $::env(CHECK_PLACED)
set floorplan_file $::env(CHECK_FLOORPLAN)
set misses 0
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $text"
  } else {
    puts "MISS  $text"
    incr ::misses
  }
}

if {[file extension $placed_file] eq ".def"} {
  read_lef $::env(TECH_LEF_FILE)
  foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  read_def $placed_file
} else {
  read_db $placed_file
}
set block [ord::get_db_block]
if {$floorplan_file eq $placed_file} {
  set start_block $block
} else {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan_file
  set start_block [[$start_db getChip] getBlock]
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}

# FLOW SETTINGS
check {$::env(CORE_UTILIZATION) == 52} "flow starts at $::env(CORE_UTILIZATION)% utilization (52%)"
check {$::env(DIE_ASPECT_RATIO) == 6} "flow outline is $::env(DIE_ASPECT_RATIO):1 (6:1)"
check {$::env(SCAN_CHAINS) == 16} "flow stitches $::env(SCAN_CHAINS) scan chains (16)"
check {$::env(MAX_ROUTING_LAYER) eq "M7"} "flow routes up to $::env(MAX_ROUTING_LAYER) (M7)"

# OUTLINE AND UTILIZATION
# Utilization counts standard cells (taps left out) and macros over the core,
# on the floorplan before scan flops and repair grow it.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check {abs($die_width / $die_height - 6) < 0.06} [format "outline %.2f x %.2f um is 6:1" $die_width $die_height]

set core [$start_block getCoreArea]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
check {abs($utilization - 52) <= 1} [format "starting utilization %.1f%% is 52%% within 1 point" $utilization]

# MACROS
# Eight replay buffer macros, one per byte-lane column, in one row at
# mid-height. PC0's columns fill the west half and PC1's the east half, with
# the middle column between them. The pin edge (left edge of the LEF) faces
# the rest of the lane's column.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set middle [expr {($core_x0 + $core_x1) / 2}]
set half_middle [expr {$::env(MIDDLE_WIDTH) / 2.0}]
set pc_x0(0) $core_x0
set pc_x1(0) [expr {$middle - $half_middle}]
set pc_x0(1) [expr {$middle + $half_middle}]
set pc_x1(1) $core_x1
set halo $::env(MACRO_HALO)

set macros [lsearch -all -inline -exact -index 0 \
  [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] fakeram_256x64]
set macros [lmap item $macros {lindex $item 1}]
check {[llength $macros] == 8} "[llength $macros] replay buffer macros (8)"
set rows_y {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  lappend rows_y $y0
  check {[$inst isFixed]} "$name is fixed"
  check {$x0 >= $core_x0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y0 >= [um [$core yMin]] - 1e-6 && $y1 <= [um [$core yMax]] + 1e-6} \
    "$name lies in the core"
  check {abs(($y0 + $y1) / 2 - ([um [$core yMin]] + [um [$core yMax]]) / 2) <= 2.2} "$name is at mid-height"

  if {![regexp {u_pc([01])\.u_replay_buffer\.u_lane([0-3])\.u_ram$} $name -> pc lane]} {
    check 0 "$name belongs to a byte lane"
    continue
  }
  set lane_x0 [expr {$pc_x0($pc) + $lane * ($pc_x1($pc) - $pc_x0($pc)) / 4}]
  set lane_x1 [expr {$lane_x0 + ($pc_x1($pc) - $pc_x0($pc)) / 4}]
  set centre [expr {($x0 + $x1) / 2}]
  check {$centre > $lane_x0 && $centre < $lane_x1} "$name stands in the column of PC$pc byte lane $lane"
  set orientation [$inst getOrient]
  switch $orientation {
    R0 - MX {set pin_x $x0; set far_x $x1}
    MY - R180 {set pin_x $x1; set far_x $x0}
    default {set pin_x ""}
  }
  set lane_centre [expr {($lane_x0 + $lane_x1) / 2}]
  check {$pin_x ne "" && abs($pin_x - $lane_centre) < abs($far_x - $lane_centre)} \
    "$name ($orientation) has its pins towards its lane's logic"

  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[um [$other_box xMin]] < $x1 + 2 * $halo && [um [$other_box xMax]] > $x0 - 2 * $halo
        && [um [$other_box yMin]] < $y1 + 2 * $halo && [um [$other_box yMax]] > $y0 - 2 * $halo} {
      check 0 "$name keeps its halo from [$other getName]"
    }
  }
}
check {[llength $rows_y] && [tcl::mathfunc::max {*}$rows_y] - [tcl::mathfunc::min {*}$rows_y] < 1e-6} \
  "macros stand in one row"

# No standard cell and no row within a macro's halo.
set intruders 0
set rows_in_halo 0
foreach inst $macros {
  set box [$inst getBBox]
  set keep_x0 [expr {[um [$box xMin]] - $halo + 1e-3}]
  set keep_x1 [expr {[um [$box xMax]] + $halo - 1e-3}]
  set keep_y0 [expr {[um [$box yMin]] - $halo + 1e-3}]
  set keep_y1 [expr {[um [$box yMax]] + $halo - 1e-3}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[um [$row_box xMin]] < $keep_x1 && [um [$row_box xMax]] > $keep_x0
        && [um [$row_box yMin]] < $keep_y1 && [um [$row_box yMax]] > $keep_y0} {
      incr rows_in_halo
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[um [$cell_box xMin]] < $keep_x1 && [um [$cell_box xMax]] > $keep_x0
        && [um [$cell_box yMin]] < $keep_y1 && [um [$cell_box yMax]] > $keep_y0} {
      incr intruders
    }
  }
}
check {$rows_in_halo == 0} "$rows_in_halo rows inside macro halos"
check {$intruders == 0} "$intruders cells inside macro halos"

# TAPS
# Every point of a row lies within 25 um of a tap or end cap in the row, and
# no row is too short to hold its two end caps and a cell.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  }
}
set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap [dict get $taps_by_row [$box yMin]] {
      if {$tap >= $x0 && $tap <= $x1} {
        lappend taps $tap
      }
    }
  }
  set taps [lsort -real $taps]
  if {$x1 - $x0 < 1.0 || [llength $taps] == 0} {
    incr bad_rows
    continue
  }
  set reach [expr {max([lindex $taps 0] - $x0, $x1 - [lindex $taps end])}]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  if {$reach > 25} {
    incr bad_rows
  }
}
check {$bad_rows == 0 && [llength [$block getRows]] > 0} "$bad_rows of [llength [$block getRows]] rows break the tap rule"

# PINS
# Signal pins on M5 or M7 on the long edges only: PHY side south, DFI, AXI
# and test north. DQ lanes in order, each under the DFI pins of its lane.
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set x($name) [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set side [expr {$y < $die_height / 4 ? "south" : ($y > 3 * $die_height / 4 ? "north" : "short")}]
  if {$side eq "north" && [um [$box yMax]] < $die_height - 1e-3} {
    set side short
  }
  if {$side eq "south" && [um [$box yMin]] > 1e-3} {
    set side short
  }
  set wanted [expr {[regexp {^(phy[01]_|clk_phy$|rst_phy_n$)} $name] ? "south" : "north"}]
  if {$side ne $wanted} {
    lappend wrong_side $name
  }
  if {$layer ni {M5 M7}} {
    lappend wrong_layer $name
  }
}
check {[llength $wrong_side] == 0} "[llength $wrong_side] signal pins off their long edge [lrange $wrong_side 0 4]"
check {[llength $wrong_layer] == 0} "[llength $wrong_layer] signal pins off M5 and M7 [lrange $wrong_layer 0 4]"

set mid_die [expr {$die_width / 2}]
check {[info exists x(clk_phy)] && abs($x(clk_phy) - $mid_die) < 0.05 * $die_width} "clk_phy near the middle of the south edge"
set far {}
foreach name [array names x] {
  if {[regexp {^(axi_|aclk$|scan_|test_mode$|dfi_clk$|dfi_rst_n$|dfi_init_complete$)} $name]
      && abs($x($name) - $mid_die) > 0.1 * $die_width} {
    lappend far $name
  }
}
check {[llength $far] == 0} "AXI, test and common DFI pins in the middle of the north edge [lrange $far 0 4]"

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach pc {0 1} {
  set order_ok 1
  set under_ok 1
  set last_north -1
  set last_south -1
  for {set dq 0} {$dq < 32} {incr dq} {
    set north {}
    set south {}
    for {set ui 0} {$ui < 16} {incr ui} {
      foreach bus {wrdata rddata} {
        set name "dfi${pc}_$bus\[[expr {32 * $ui + $dq}]\]"
        if {[info exists x($name)]} {
          lappend north $x($name)
        }
      }
    }
    for {set ui 0} {$ui < 4} {incr ui} {
      foreach bus {wr_dq rd_dq} {
        set name "phy${pc}_$bus\[[expr {32 * $ui + $dq}]\]"
        if {[info exists x($name)]} {
          lappend south $x($name)
        }
      }
    }
    if {[llength $north] != 32 || [llength $south] != 8} {
      set order_ok 0
      break
    }
    set north_mean [mean $north]
    set south_mean [mean $south]
    if {$north_mean <= $last_north || $south_mean <= $last_south} {
      set order_ok 0
    }
    set span [expr {[tcl::mathfunc::max {*}$north] - [tcl::mathfunc::min {*}$north]}]
    if {abs($south_mean - $north_mean) > $span} {
      set under_ok 0
    }
    set last_north $north_mean
    set last_south $south_mean
  }
  check $order_ok "PC$pc DQ lanes in order on both edges"
  check $under_ok "PC$pc DQ lane pins on the south edge under the lane's DFI pins"
}

# SCAN CHAINS
# Each chain is traced from scan_in[i] to scan_out[i]. From each net the
# search goes through buffers (the port buffers, those of repair and the
# hold buffers) to the SI pin of the next flop, or to the chain's scan_out.
proc successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set ends_on_first_stage {}
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set last ""
  set ended 0
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [successors $net]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set ended [expr {$item eq "scan_out\[$chain\]"}]
      break
    }
    set last $item
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {!$ended} {
    lappend broken $chain
    continue
  }
  lappend lengths $length
  foreach pattern $::env(SYNC_FIRST_STAGE) {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      lappend ends_on_first_stage $chain
    }
  }
}
check {[llength $broken] == 0} "16 chains run from scan_in to scan_out (broken: $broken)"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check {$longest <= 1.02 * $shortest && $shortest > 0} "chains of $shortest to $longest flops are balanced within 2%"
  check {[tcl::mathop::+ {*}$lengths] == $scan_flops} "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}
check {[llength $ends_on_first_stage] == 0} "no chain ends on a synchronizer's first stage ($ends_on_first_stage)"

# LAYERS
set top_layer 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set top_layer [expr {max($top_layer, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
check {$top_layer <= 7} "supply wiring reaches M$top_layer (M7 at most)"
check {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] <= 7} \
  "signal routing limited to M[$block getMaxRoutingLayer] (M7 at most)"

puts "$misses misses"
exit [expr {$misses > 0}]
