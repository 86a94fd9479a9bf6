source $::env(GBX_ROOT)/flow/open.tcl

read_lef $::env(TECH_LEF_FILE)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_verilog $::env(FLOW_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints $::env(GBX_ROOT)/constraints/func.sdc

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# OUTLINE
# The die is 6:1 exactly and the core is the die less its margin. The core
# height is a whole number of rows; macros and core corners sit on 2.16 um,
# which is a multiple of the rows (0.27 um), the sites (0.054 um) and the M4
# and M5 pitch (0.048 um), so that macro pins are on track.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set grid 2.16
set margin $::env(CORE_MARGIN)
set ratio $::env(DIE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_height [expr {(-2 * ($ratio - 1) * $margin
  + sqrt(4 * ($ratio - 1) ** 2 * $margin ** 2 + 4 * $ratio * $core_area)) / (2 * $ratio)}]
set core_height [snap $core_height 0.27]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$ratio * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_FILE)

# COLUMNS
# PC0 holds the west half and PC1 the east half, each as four byte-lane
# columns. The middle column between them carries the clock generator, the
# register file and the pins they share.
set core_x0 $margin
set core_x1 [expr {$margin + $core_width}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set half_middle [expr {$::env(MIDDLE_WIDTH) / 2.0}]
set pc_x0(0) $core_x0
set pc_x1(0) [expr {$middle - $half_middle}]
set pc_x0(1) [expr {$middle + $half_middle}]
set pc_x1(1) $core_x1
proc lane_x0 {pc lane} {
  return [expr {$::pc_x0($pc) + $lane * ($::pc_x1($pc) - $::pc_x0($pc)) / 4}]
}

# MACROS
# One replay buffer macro per byte lane, all in one row at mid-height. Their
# pins are on one short side, which faces the rest of the lane's column: PC0
# macros stand at the west side of their column and are mirrored, PC1 macros
# stand at the east side.
if {[llength $macros] != 8} {
  stop "expected eight replay buffer macros, found [llength $macros]"
}
set macro_grid 0.432
set macro_y [expr {$margin + [snap [expr {($core_height - 42.0) / 2}] $grid]}]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_pc([01])\.u_replay_buffer\.u_lane([0-3])\.u_ram$} $name -> pc lane]} {
    stop "macro $name is not a replay buffer lane"
  }
  set width [um [[$inst getMaster] getWidth]]
  if {$pc == 0} {
    set x [expr {ceil([lane_x0 0 $lane] / $macro_grid) * $macro_grid}]
    set orientation MY
  } else {
    set x [expr {floor(([lane_x0 1 [expr {$lane + 1}]] - $width) / $macro_grid) * $macro_grid}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation
  puts "macro $name at [format %.3f $x] [format %.3f $macro_y] $orientation"
}

# Macros must lie in the core, on the site grid and apart by two halos.
set halo $::env(MACRO_HALO)
set site [um [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  if {$x0 < $core_x0 - 1e-6 || [um [$box xMax]] > $core_x1 + 1e-6
      || $y0 < $margin - 1e-6 || [um [$box yMax]] > $margin + $core_height + 1e-6} {
    stop "macro [$inst getName] leaves the core"
  }
  if {abs(($x0 - $core_x0) / $site - round(($x0 - $core_x0) / $site)) > 1e-6
      || abs(($y0 - $margin) / 0.27 - round(($y0 - $margin) / 0.27)) > 1e-6} {
    stop "macro [$inst getName] is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[um [$box xMax]] + 2 * $halo > [um [$other_box xMin]] && [um [$other_box xMax]] + 2 * $halo > $x0
        && [um [$box yMax]] > [um [$other_box yMin]] && [um [$other_box yMax]] > $y0} {
      stop "macros [$inst getName] and [$other getName] overlap with their halos"
    }
  }
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins go on M5 and M7 on the two long edges only, in lane order. DQ lane d
# of each pseudo-channel has the same span on both edges, so its write and
# read data cross the block straight. Byte lane groups (ECC, parity and
# severity) and each pseudo-channel's controls are added at their anchor and
# push the following pins east. Tracks under the power straps are skipped.
proc strap_spans {setting} {
  lassign $setting width spacing pitch offset
  set spans {}
  for {set x [expr {$::core_x0 + $offset}]} {$x < $::core_x1} {set x [expr {$x + $pitch}]} {
    lappend spans [list [expr {$x - 0.05}] [expr {$x + 2 * $width + $spacing + 0.05}]]
  }
  return $spans
}
set blocked(M5) [strap_spans $::env(STRAP_M5)]
set blocked(M7) [strap_spans $::env(STRAP_M7)]
set track_offset(M5) 0.012
set track_pitch(M5) 0.048
set pin_width(M5) 0.024
set track_offset(M7) 0.016
set track_pitch(M7) 0.064
set pin_width(M7) 0.032

proc free_track {layer x} {
  set pitch $::track_pitch($layer)
  set track [expr {ceil(($x - $::track_offset($layer)) / $pitch - 1e-9) * $pitch + $::track_offset($layer)}]
  foreach span $::blocked($layer) {
    lassign $span low high
    if {$track >= $low && $track <= $high} {
      return [free_track $layer [expr {$high + 1e-6}]]
    }
  }
  return $track
}

proc bus {name bits} {
  set names {}
  foreach bit $bits {
    lappend names "$name\[$bit\]"
  }
  return $names
}
proc indices {count} {
  set values {}
  for {set i 0} {$i < $count} {incr i} {
    lappend values $i
  }
  return $values
}

set order(north) {}
set order(south) {}
proc spread {edge names x0 x1} {
  set step [expr {($x1 - $x0) / [llength $names]}]
  set x [expr {$x0 + $step / 2}]
  foreach name $names {
    lappend ::order($edge) [list $name $x]
    set x [expr {$x + $step}]
  }
}

# The controls of each pseudo-channel get a gap of their own at its centre,
# the same on both edges, so that the DQ lanes above and below it still line
# up.
set control_width 6.0
foreach pc {0 1} {
  set dq_width [expr {($pc_x1($pc) - $pc_x0($pc) - $control_width) / 32}]
  set control_x0 [expr {$pc_x0($pc) + 16 * $dq_width}]
  set control_x1 [expr {$control_x0 + $control_width}]
  for {set dq 0} {$dq < 32} {incr dq} {
    set x0 [expr {$pc_x0($pc) + $dq * $dq_width}]
    if {$dq >= 16} {
      set x0 [expr {$x0 + $control_width}]
    }
    set x1 [expr {$x0 + $dq_width}]
    set north {}
    set south {}
    foreach ui [indices 16] {
      lappend north "dfi${pc}_wrdata\[[expr {32 * $ui + $dq}]\]"
    }
    foreach ui [indices 16] {
      lappend north "dfi${pc}_rddata\[[expr {32 * $ui + $dq}]\]"
    }
    foreach ui [indices 4] {
      lappend south "phy${pc}_wr_dq\[[expr {32 * $ui + $dq}]\]"
    }
    foreach ui [indices 4] {
      lappend south "phy${pc}_rd_dq\[[expr {32 * $ui + $dq}]\]"
    }
    spread north $north $x0 $x1
    spread south $south $x0 $x1

    # ECC pin k and the severity lines of UI k sit mid byte lane k
    if {$dq % 8 == 3} {
      set lane [expr {$dq / 8}]
      set group {}
      foreach ui [indices 4] {
        lappend group "phy${pc}_wr_ecc\[[expr {4 * $ui + $lane}]\]" "phy${pc}_rd_ecc\[[expr {4 * $ui + $lane}]\]"
      }
      lappend group {*}[bus phy${pc}_rd_sev [list [expr {2 * $lane}] [expr {2 * $lane + 1}]]]
      spread south $group $x1 $x1
    }

    # parity pin j covers byte lanes 2j and 2j+1
    if {$dq == 7 || $dq == 23} {
      set parity [expr {$dq / 16}]
      set group {}
      foreach ui [indices 4] {
        lappend group "phy${pc}_wr_par\[[expr {2 * $ui + $parity}]\]" "phy${pc}_rd_par\[[expr {2 * $ui + $parity}]\]"
      }
      spread south $group $x1 $x1
    }

    # controls of the pseudo-channel at its centre
    if {$dq == 15} {
      set group [concat \
        [bus dfi${pc}_wrdata_en [indices 4]] [bus dfi${pc}_wrdata_replay [indices 2]] \
        [bus dfi${pc}_rddata_en [indices 4]] [bus dfi${pc}_rddata_valid [indices 4]] \
        [bus dfi${pc}_rddata_poison [indices 2]] [bus dfi${pc}_rpl_valid [indices 2]] \
        [bus dfi${pc}_rpl_index [indices 16]] dfi${pc}_rpl_ready]
      spread north $group $control_x0 $control_x1
      spread south [list phy${pc}_wr_valid phy${pc}_rd_valid phy${pc}_derr] $control_x0 $control_x1
    }
  }

  # pins of the middle column, between the two pseudo-channels
  if {$pc == 0} {
    set middle_pins [concat [bus scan_in [indices 16]] scan_clk test_mode scan_en \
      [bus axi_awaddr [indices 12]] axi_awvalid axi_awready \
      [bus axi_wdata [indices 32]] [bus axi_wstrb [indices 4]] axi_wvalid axi_wready \
      [bus axi_bresp [indices 2]] axi_bvalid axi_bready aclk axi_rst_n \
      dfi_rst_n dfi_clk dfi_init_complete \
      [bus axi_araddr [indices 12]] axi_arvalid axi_arready \
      [bus axi_rdata [indices 32]] [bus axi_rresp [indices 2]] axi_rvalid axi_rready axi_irq \
      [bus scan_out [indices 16]]]
    spread north $middle_pins $pc_x1(0) $pc_x0(1)
    spread south [list clk_phy rst_phy_n] [expr {$middle - 1.0}] [expr {$middle + 1.0}]
  }
}

# Each pin takes the nearer of its next free M5 and M7 tracks, keeping two
# gaps to the last pin on the same layer.
set placed 0
set pin_order [open $::env(FLOW_DIR)/reports/pin_order.txt w]
foreach edge {south north} {
  set y [expr {$edge eq "south" ? $::env(PIN_DEPTH) / 2 : $die_height - $::env(PIN_DEPTH) / 2}]
  set gap $::env(PIN_GAP)
  set last -1.0
  set last_on(M5) -1.0
  set last_on(M7) -1.0
  foreach item $order($edge) {
    lassign $item name target
    if {[$block findBTerm $name] eq "NULL"} {
      stop "pin $name is not a port of the design"
    }
    set x_min [expr {max($target, $last + $gap)}]
    set best ""
    foreach layer {M5 M7} {
      set x [free_track $layer [expr {max($x_min, $last_on($layer) + 2 * $gap)}]]
      if {$best eq "" || $x < $best_x - 1e-9} {
        set best $layer
        set best_x $x
      }
    }
    place_pin -pin_name $name -layer $best -location [list $best_x $y] \
      -pin_size [list $pin_width($best) $::env(PIN_DEPTH)]
    puts $pin_order [format "%-5s %-24s %-3s %9.3f" $edge $name $best $best_x]
    set last $best_x
    set last_on($best) $best_x
    incr placed
  }
  if {$last > $die_width - $::env(PIN_GAP)} {
    stop "the $edge edge is too short for its pins"
  }
}
close $pin_order
if {$placed != [llength [$block getBTerms]]} {
  stop "placed $placed pins of [llength [$block getBTerms]]"
}

puts "floorplan: [count_cells]"
write_db $::env(FLOW_DIR)/2_1_floorplan.odb
