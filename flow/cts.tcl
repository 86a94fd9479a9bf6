source $::env(GBX_ROOT)/flow/open.tcl
read_db $::env(FLOW_DIR)/3_place.odb
source $::env(RC_FILE)
read_constraints $::env(GBX_ROOT)/constraints/func.sdc
set_dont_use $::env(DONT_USE_PATTERNS)

set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
proc dbu {value} {
  return [expr {round($value * $::units)}]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

# New and moved cells go on the nearest site; detailed placement settles
# overlaps with the cells already there.
proc place_cell {inst x y} {
  set row [expr {round(($y - $::core_y0) / $::row_height)}]
  set y [dbu [expr {$::core_y0 + $row * $::row_height}]]
  set x [dbu [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]]
  $inst setOrient $::row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A buffer at x y whose input joins net_in; returns its output net, which
# cannot share the buffer's name in a Verilog netlist.
proc add_buffer {master name net_in x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  place_cell $inst $x $y
  [$inst findITerm A] connect $net_in
  set net_out [odb::dbNet_create $::block ${name}_out]
  $net_out setSigType CLOCK
  [$inst findITerm Y] connect $net_out
  lappend ::clock_cells $inst
  return $net_out
}

set clock_cells {}
set macros {}
set macro_y0 $core_y1
set macro_y1 $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_y0 [expr {min($macro_y0, [um [[$inst getBBox] yMin]])}]
    set macro_y1 [expr {max($macro_y1, [um [[$inst getBBox] yMax]])}]
  }
}

# ROOTS
# Each root is a clock mux output in the clock generator. The clk_phy root
# also clocks the dividers, which therefore stay on it ahead of the trunk.
unset_dont_touch [get_cells u_clock_gen.u_*]
proc cell_output {name} {
  return [[[$::block findInst $name] findITerm Y] getNet]
}
set root_net(clk_phy) [cell_output u_clock_gen.u_mux_phy.u_cell]
set root_net(clk_d2) [cell_output u_clock_gen.u_mux_d2.u_cell]
set root_net(clk_d4) [cell_output u_clock_gen.u_mux_d4.u_cell]
set aclk_root [cell_output u_clock_gen.u_mux_aclk.u_cell]
set dfi_clk_buffer [$block findInst u_clock_gen.u_buf_dfi_clk.u_cell]
set dividers [lmap name {div2_q_reg div4_q_reg div4_before_q_reg} {
  $block findInst u_clock_gen.$name
}]

# CLOCK GENERATOR
# Global placement pulls the generator towards the test pins on the north
# edge. It goes back beside the clk_phy pin with the port buffer and the
# dividers. The aclk mux stays north with the aclk pin and its registers.
set clk_phy_port [$block findBTerm clk_phy]
set pin_x [um [expr {([[$clk_phy_port getBBox] xMin] + [[$clk_phy_port getBBox] xMax]) / 2}]]
set port_buffer [[driver_of [[[$block findInst u_clock_gen.u_mux_phy.u_cell] findITerm A1] getNet]] getInst]
set generator [list $port_buffer]
foreach name {u_mux_phy.u_inv u_mux_phy.u_cell u_mux_d2.u_inv u_mux_d2.u_cell
              u_mux_d4.u_inv u_mux_d4.u_cell u_buf_d2.u_cell u_buf_d4.u_cell} {
  lappend generator [$block findInst u_clock_gen.$name]
}

# The divided clocks leave each divider register through the inverter that
# makes its Q. Both nets on that way carry logic loads as well, which slowed
# the clock edge to 200 ps at SS, so the logic moves behind a buffer and
# the register and inverter become fast cells.
foreach divided {d2 d4} {
  set clock_buffer [$block findInst u_clock_gen.u_buf_$divided.u_cell]
  set q_net [[$clock_buffer findITerm A] getNet]
  set inverter [[driver_of $q_net] getInst]
  set qn_net [[$inverter findITerm A] getNet]
  set register [[driver_of $qn_net] getInst]
  foreach {net kept} [list $q_net $clock_buffer $qn_net $inverter] {
    set others [lmap iterm [loads_of $net] {
      if {[$iterm getInst] eq $kept} continue
      get_pins [$iterm getName]
    }]
    if {[llength $others] == 0} {
      continue
    }
    set name ${divided}_logic_[llength $generator]
    insert_buffer -buffer_cell $::env(CLOCK_LOGIC_BUFFER) -net [$net getName] -load_pins $others \
      -buffer_name $name -net_name $name
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $others 0]] -filter "direction == output"]
    lappend generator [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  }
  # The scan input gets a buffer of its own. The register becomes
  # untouchable below, and repair cannot buffer a chain net that reaches one
  # of its pins (RSZ-3006 once the chains were ordered by domain).
  set scan_in [get_pins [$register getName]/SI]
  insert_buffer -buffer_cell $::env(CLOCK_LOGIC_BUFFER) -load_pins $scan_in \
    -buffer_name ${divided}_scan_in -net_name ${divided}_scan_in
  set driver [get_pins -of_objects [get_nets -of_objects $scan_in] -filter "direction == output"]
  lappend generator [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  replace_cell [get_cells [$register getName]] $::env(CLOCK_DIVIDER_REGISTER)
  replace_cell [get_cells [$inverter getName]] $::env(CLOCK_DIVIDER_INVERTER)
  lappend generator $register $inverter

  # Timing repair sees this way as data and would delay the clock with
  # hold buffers.
  set_dont_touch [get_cells [list [$register getName] [$inverter getName]]]
  set_dont_touch [get_nets [list [$q_net getName] [$qn_net getName]]]
}
lappend generator [lindex $dividers 2]

# The reset controller's phase register drives a net of about a hundred
# loads in both pseudo-channels, and from the smallest scan flop it started
# r11's worst setup path (+20.5 ps). It takes the dividers' register.
set phase_registers [get_cells -quiet {u_reset_ctrl.phy_phase*_reg}]
if {[llength $phase_registers] != 2} {
  stop "found [llength $phase_registers] phase registers in the reset controller, not 2"
}
foreach inst $phase_registers {
  replace_cell $inst $::env(CLOCK_DIVIDER_REGISTER)
}
replace_cell [get_cells [$port_buffer getName]] $::env(CLOCK_PORT_BUFFER)

# The generator's own muxes and buffers keep their size and take the fast
# threshold of the rest of the clock network. The buffers behind the
# dividers are larger, since the divider register, its inverter and this
# buffer delay the divided clocks in the functional mode only.
foreach inst [get_cells {u_clock_gen.u_mux_*.u_cell u_clock_gen.u_buf_*.u_cell}] {
  set master [get_full_name [get_lib_cells -of_objects $inst]]
  replace_cell $inst [regsub {_ASAP7_75t_R$} [file tail $master] _ASAP7_75t_SL]
}
foreach divided {d2 d4} {
  replace_cell [get_cells u_clock_gen.u_buf_$divided.u_cell] $::env(CLOCK_GENERATOR_BUFFER)
}

# scan_clk crosses the strip to the generator from its pin on the north
# edge. Port buffering left two buffers in a row there; the second goes and
# the first takes the trunk's size.
set scan_net [[[$block findInst u_clock_gen.u_mux_phy.u_cell] findITerm B1] getNet]
set second [[driver_of $scan_net] getInst]
set first [[driver_of [[$second findITerm A] getNet]] getInst]
if {[regexp {^BUF} [[$first getMaster] getName]]} {
  remove_buffers [get_cells [$second getName]]
  set scan_net [[$first findITerm Y] getNet]
} else {
  set first $second
}
replace_cell [get_cells [$first getName]] $::env(CLOCK_PORT_BUFFER)

# In shift the dividers are bypassed, so scan_clk reaches the divided muxes
# through buffers that stand in for them. The divided trunks can then be
# built faster than the clk_phy trunk by the whole divider delay less the
# crossing offset, and the offset keeps its sign and size in both modes.
for {set stage 0} {$stage < $::env(SCAN_CLOCK_DIVIDED_STAGES)} {incr stage} {
  set loads [get_pins {u_clock_gen.u_mux_d2.u_cell/B1 u_clock_gen.u_mux_d4.u_cell/B1}]
  insert_buffer -buffer_cell $::env(SCAN_CLOCK_DIVIDED_BUFFER) -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
    -load_pins $loads -buffer_name scan_clk_divided_$stage -net_name scan_clk_divided_$stage
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  lappend generator [$block findInst [get_full_name [get_cells -of_objects $driver]]]
}

# aclk's registers would run ahead of the other trees in shift by their
# whole trunk, and they meet those trees on scan links and in the shift
# port budgets. scan_clk therefore reaches the aclk mux through buffers
# that stand in for the clk_phy trunk. The functional aclk is untouched.
set aclk_mux [$block findInst u_clock_gen.u_mux_aclk.u_cell]
set aclk_scan_pin [get_pins u_clock_gen.u_mux_aclk.u_cell/B1]
set aclk_stand_ins {}
for {set stage 0} {$stage < $::env(SCAN_CLOCK_ACLK_STAGES)} {incr stage} {
  insert_buffer -buffer_cell $::env(SCAN_CLOCK_DIVIDED_BUFFER) -net [get_full_name [get_nets -of_objects $aclk_scan_pin]] \
    -load_pins $aclk_scan_pin -buffer_name scan_clk_aclk_$stage -net_name scan_clk_aclk_$stage
  set driver [get_pins -of_objects [get_nets -of_objects $aclk_scan_pin] -filter "direction == output"]
  lappend aclk_stand_ins [$block findInst [get_full_name [get_cells -of_objects $driver]]]
}
set mux_x [um [lindex [$aclk_mux getLocation] 0]]
set mux_y [um [lindex [$aclk_mux getLocation] 1]]
set slot 0
foreach inst $aclk_stand_ins {
  place_cell $inst [expr {$mux_x - 6.0 + 1.4 * ($slot % 4)}] [expr {$mux_y + $row_height * (1 - 2 * ($slot / 4))}]
  incr slot
}

set slot 0
foreach inst $generator {
  place_cell $inst [expr {$pin_x - 5.0 + 1.4 * ($slot % 8)}] [expr {$core_y0 + $row_height * (1 + 2 * ($slot / 8))}]
  incr slot
}

# TRUNKS
# The clk_phy trunk is a one-dimensional H-tree: a root buffer in the middle
# of the strip drives two halves, each half two quarters and each quarter
# two taps, so every tap is three equal branches from the root. The branch
# buffers sit in the band below the macro row, since the branch points fall
# on the macros; the taps sit at mid-height between the macros.
# The divided trunks run beside it, but their root drives the four quarters
# directly and the quarters drive the taps. They have fewer stages than the
# clk_phy trunk, whose taps have CLOCK_PHY_TAP_STAGES buffers in a row, to
# make up for the divider, which the divided clocks pass in the functional
# mode only. Their buffers are the same kind in a larger size, since each
# drives two branches' wire.
set middle [expr {($core_x0 + $core_x1) / 2}]
set pitch [expr {($core_x1 - $core_x0) / 8}]
set tap_y [expr {($core_y0 + $core_y1) / 2}]
set trunk_y [expr {$macro_y0 - $::env(MACRO_HALO) - 2 * $row_height}]
set trunk_buffer $::env(CLOCK_TRUNK_BUFFER)
set trunk_cell(clk_phy) $trunk_buffer
set trunk_cell(clk_d2) $::env(CLOCK_DIVIDED_TRUNK_BUFFER)
set trunk_cell(clk_d4) $::env(CLOCK_DIVIDED_TRUNK_BUFFER)
set domains {clk_phy clk_d2 clk_d4}
set lane(clk_phy) 0
set lane(clk_d2) 1
set lane(clk_d4) 2
for {set tap 0} {$tap < 8} {incr tap} {
  set tap_x($tap) [expr {$middle + ($tap - 3.5) * $pitch}]
}

foreach domain $domains {
  set y [expr {$trunk_y - 2 * $lane($domain) * $row_height}]
  set trunk_net [add_buffer $trunk_cell($domain) ${domain}_trunk $root_net($domain) $middle $y]
  set trunk_root($domain) $trunk_net
  set trunk_nets($domain) [list $trunk_net]
  for {set half 0} {$half < 2} {incr half} {
    set half_x [expr {$middle + (2 * $half - 1) * 2 * $pitch}]
    if {$domain eq "clk_phy"} {
      set half_net [add_buffer $trunk_buffer ${domain}_trunk_$half $trunk_net $half_x $y]
      lappend trunk_nets($domain) $half_net
    } else {
      set half_net $trunk_net
    }
    for {set quarter 0} {$quarter < 2} {incr quarter} {
      set quarter_x [expr {$half_x + (2 * $quarter - 1) * $pitch}]
      set quarter_net [add_buffer $trunk_cell($domain) ${domain}_trunk_$half$quarter $half_net $quarter_x $y]
      lappend trunk_nets($domain) $quarter_net
      for {set end 0} {$end < 2} {incr end} {
        set tap [expr {4 * $half + 2 * $quarter + $end}]
        if {$domain eq "clk_phy"} {
          set net $quarter_net
          for {set stage 0} {$stage < $::env(CLOCK_PHY_TAP_STAGES)} {incr stage} {
            set net [add_buffer $trunk_buffer ${domain}_tap_${tap}_$stage $net \
              [expr {$tap_x($tap) - 1.2 * $stage}] [expr {$tap_y - 2 * $row_height}]]
            lappend trunk_nets($domain) $net
          }
          set tap_net($domain,$tap) $net
        } else {
          set tap_net($domain,$tap) $quarter_net
        }
      }
    }
  }
}

# SINKS TO TAPS
# Every register moves to the tap nearest along the strip, behind a branch
# buffer that matches the delay of a clock gate, one for each group of up
# to CLOCK_BRANCH_SINKS registers. A clock gate whose registers spread over
# several taps is copied once for each tap, with the same enables, so that
# each copy drives a local tree. Gates and branch buffers stand fixed at
# their tap, the three domains in neighbouring columns.
proc nearest_tap {iterm} {
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  return [expr {max(0, min(7, int(floor(($x - $::core_x0) / $::pitch))))}]
}
proc tap_slot {domain tap} {
  set slot [incr ::tap_slots($domain,$tap)]
  set x [expr {$::tap_x($tap) + 3.0 * ($::lane($domain) - 1) + 1.5 * ($slot % 2)}]
  set y [expr {$::tap_y + $::row_height * (($slot / 2) % 2 ? 1 : -1) * (2 + 2 * ($slot / 4))}]
  return [list $x $y]
}

set tap_cells {}
set local_nets {}
set gate_copies 0
foreach domain $domains {
  set free [dict create]
  foreach iterm [loads_of $root_net($domain)] {
    set inst [$iterm getInst]
    if {$inst in $dividers || $inst eq $dfi_clk_buffer || [$inst getName] eq "${domain}_trunk"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      $iterm disconnect
      continue
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict lappend free [nearest_tap $iterm] $iterm
      continue
    }

    # clock gate: registers grouped by tap, the largest group kept
    set gated [[$inst findITerm GCLK] getNet]
    set groups [dict create]
    foreach sink [loads_of $gated] {
      dict lappend groups [nearest_tap $sink] $sink
    }
    set kept ""
    dict for {tap sinks} $groups {
      if {$kept eq "" || [llength $sinks] > [llength [dict get $groups $kept]]} {
        set kept $tap
      }
    }
    move_load $iterm $tap_net($domain,$kept)
    place_cell $inst {*}[tap_slot $domain $kept]
    lappend tap_cells $inst
    lappend local_nets $gated
    dict for {tap sinks} $groups {
      if {$tap == $kept} {
        continue
      }
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_tap$tap"]
      place_cell $copy {*}[tap_slot $domain $tap]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect $tap_net($domain,$tap)
      set copy_net [odb::dbNet_create $block "[$gated getName]_tap$tap"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $sinks {
        move_load $sink $copy_net
      }
      lappend tap_cells $copy
      lappend local_nets $copy_net
      incr gate_copies
    }
  }

  # ungated registers of each tap, in groups from south to north
  dict for {tap sinks} $free {
    set sinks [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
    }}} $sinks]
    set groups [expr {int(ceil(double([llength $sinks]) / $::env(CLOCK_BRANCH_SINKS)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set branch [add_buffer $::env(CLOCK_BRANCH_BUFFER) ${domain}_branch_${tap}_$group \
        $tap_net($domain,$tap) {*}[tap_slot $domain $tap]]
      lappend tap_cells [lindex $clock_cells end]
      lappend local_nets $branch
      set first [expr {$group * [llength $sinks] / $groups}]
      set last [expr {($group + 1) * [llength $sinks] / $groups - 1}]
      foreach sink [lrange $sinks $first $last] {
        move_load $sink $branch
      }
    }
  }
}
foreach inst $tap_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    replace_cell [get_cells [$inst getName]] $::env(CLOCK_GATE)
  }
}
puts "clock gates copied for their taps: $gate_copies"

# DFI CLOCK
# dfi_clk branches off the clk_d4 trunk root in the middle and runs north
# through DFI_CLOCK_STAGES buffers, so that it leaves with the clock of the
# clk_d4 registers. The first stands beside the root, to keep the root's
# load small.
set north_y [expr {$macro_y1 + $::env(MACRO_HALO) + 2 * $row_height}]
set net $trunk_root(clk_d4)
for {set stage 0} {$stage < $::env(DFI_CLOCK_STAGES)} {incr stage} {
  set y [expr {$trunk_y + ($north_y - $trunk_y) * $stage / max(1, $::env(DFI_CLOCK_STAGES) - 1)}]
  set net [add_buffer $trunk_buffer clk_d4_dfi_$stage $net [expr {$middle + 2.0}] $y]
  lappend trunk_nets(clk_d4) $net
}
move_load [$dfi_clk_buffer findITerm A] $net
set dfi_clk_port [$block findBTerm dfi_clk]
place_cell $dfi_clk_buffer [um [[$dfi_clk_port getBBox] xMin]] [expr {$core_y1 - 2 * $row_height}]
set_dont_touch [get_cells u_clock_gen.u_*]

foreach domain $domains {
  set expected [expr {$domain eq "clk_phy" ? 4 : 1}]
  if {[llength [loads_of $root_net($domain)]] != $expected} {
    stop "$domain root still drives [llength [loads_of $root_net($domain)]] pins"
  }
}

# LOCAL TREES
# Below each gate and branch buffer the registers are split into clusters
# of at most CLOCK_LEAF_SINKS, halving each group across its longer side,
# and each cluster gets a leaf buffer at its centre. Every register is then
# two cells below its tap. The tree builder's own trees under the gates
# differed by up to 33 ps from one gate to the next.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc clusters {iterms count} {
  if {$count <= 1} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {concat $iterm [pin_centre $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set low [expr {$count / 2}]
  set split [expr {[llength $sorted] * $low / $count}]
  return [concat [clusters [lrange $sorted 0 [expr {$split - 1}]] $low] \
    [clusters [lrange $sorted $split end] [expr {$count - $low}]]]
}

set leaves 0
foreach net $local_nets {
  set sinks [loads_of $net]
  set count [expr {int(ceil(double([llength $sinks]) / $::env(CLOCK_LEAF_SINKS)))}]
  foreach cluster [clusters $sinks $count] {
    set x 0.0
    set y 0.0
    foreach sink $cluster {
      lassign [pin_centre $sink] sink_x sink_y
      set x [expr {$x + $sink_x / [llength $cluster]}]
      set y [expr {$y + $sink_y / [llength $cluster]}]
    }
    set leaf_net [add_buffer $::env(CLOCK_LEAF_BUFFER) clock_leaf_$leaves $net $x $y]
    foreach sink $cluster {
      move_load $sink $leaf_net
    }
    incr leaves
  }
}
puts "leaf buffers: $leaves"

# MACRO CLOCKS
# Each replay buffer macro hangs on the clk_phy tap of its column, ahead of
# the registers' local trees, since its 50 ps hold time would otherwise need
# a chain of buffers on every input.
# The macro gets a buffer of its own at its pin, so that the tap net
# reaches no clock pin and is routed with the trunk.
foreach macro $macros {
  set clock [$macro findITerm clk]
  lassign [pin_centre $clock] x y
  set macro_net [add_buffer $::env(CLOCK_MACRO_BUFFER) [$macro getName]_clock \
    $tap_net(clk_phy,[nearest_tap $clock]) $x $y]
  $clock connect $macro_net
}

# LEGALIZATION
detailed_placement
foreach inst [concat $clock_cells $tap_cells] {
  $inst setPlacementStatus FIRM
}
# New cells take their supplies before they become untouchable, since
# global_connect skips such cells.
global_connect
set_dont_touch [get_cells [lmap inst $clock_cells {$inst getName}]]

# ACLK TREE
# aclk has its registers around its pin and gets the stock tree.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [$aclk_root getName] -buf_list $::env(CLOCK_TREE_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets

# TRUNK WIRES
# Double spacing on the layers that the trunks use. The width stays, since
# the width tables of M5 to M7 allow no double width.
set rule {}
foreach layer {M5 M6 M7} {
  set spacing [um [[[ord::get_db_tech] findLayer $layer] getSpacing]]
  lappend rule $layer [expr {2 * $spacing}]
}
create_ndr -name clock_trunk -spacing $rule
foreach domain $domains {
  foreach net $trunk_nets($domain) {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  stop "$violations placement violations after the clock tree"
}
puts "clock tree: [count_cells]"
write_db $::env(FLOW_DIR)/4_1_tree.odb
