# PORT CHARACTERIZATION FOR THE LIBERTY VIEW
# Sourced by flow/handoff.tcl in a session with one corner and one mode,
# the final netlist, its SPEF and the mode's constraints without driving
# cells, whose port budgets count from the clock at its port
# (model_func.sdc, model_shift.sdc).
#
# write_timing_model gives one delay per arc (the late one, so that hold at
# the outputs reads up to 130 ps optimistic), and no arcs at all for ports
# timed against dfi_clk, a clock that leaves the block on an output port.
# This session therefore measures each port's own part of its paths: every
# budget at zero against the clock of its interface, no uncertainty, and each
# slack then is that part, with the derates, the clock tree and its
# reconvergence credit inside the block. flow/handoff_liberty.py turns the
# table into the late and early Liberty views.
#
#   input   setup constraint = period - setup slack, hold constraint = -hold slack
#   output  late delay = period - setup slack, early delay = hold slack
#   dfi_clk late and early arrival of its rise and fall, from clk_phy
#
# Each is measured at three output loads and three input transitions, the
# same transition at every input, clocks included.
#
# rst_phy_n has no clock: it keeps its 2 ns bound, and its setup constraint
# is 2 ns - slack against clk_phy; it has no hold relation.
#
# The scan ports get no functional arcs. In functional mode the
# specification gives them no budget, and two chains end on aclk registers,
# whose path to scan_out is a bounded asynchronous crossing that no arc can
# state. The shift session measures scan_in and scan_out against scan_clk
# instead, with every flop on scan_clk, and no other port. Its table is
# ports_shift_<corner>.tsv.

set model_mode $::env(HANDOFF_MODE)
set model_table $::env(HANDOFF_DIR)/ports_[expr {$model_mode eq "func" ? "" : "shift_"}]$::env(HANDOFF_CORNER).tsv
set model_loads {2 10 40}
set model_slews {5 20 80}

proc model_stop {message} {
  puts "ERROR: handoff model: $message"
  exit 1
}

# The interface clock of each port, as constraints/func.sdc groups them,
# and in shift scan_clk for the scan data ports alone.
proc model_clock {name} {
  if {$::model_mode eq "shift"} {
    return [expr {[regexp {^scan_(in|out)\[} $name] ? "scan_clk" : ""}]
  }
  switch -regexp -- $name {
    {^(clk_phy|aclk|scan_clk|test_mode|scan_en|VDD|VSS)$} { return "" }
    {^dfi_clk$} { return clock }
    {^rst_phy_n$} { return reset }
    {^axi_} { return aclk }
    {^(dfi[01]_|dfi_rst_n$|dfi_init_complete$)} { return dfi_clk }
    {^(scan_in|scan_out)} { return "" }
    {^phy[01]_} { return clk_phy }
  }
  model_stop "port $name belongs to no interface"
}

# Worst slack through the port, in ps, or none. A port that reaches no
# endpoint reads minus its arrival in its slack property and a constant one
# 0, so those are looked up path by path.
proc model_slack {port side} {
  set slack [get_property $port slack_$side]
  if {$slack <= 0} {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $option $port -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set slack [expr {$path eq "" ? 1e30 : [get_property $path slack]}]
  }
  return [expr {abs($slack) > 1e6 ? "none" : [format %.3f $slack]}]
}

set model_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set clock [model_clock $name]
  if {$clock in {"" clock}} {
    continue
  }
  set direction [get_property $port direction]
  if {$clock eq "reset"} {
    if {$direction ne "input"} {
      model_stop "rst_phy_n is not an input"
    }
  } elseif {$direction eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $port
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $port
  }
  lappend model_ports [list $port $name $direction $clock]
}
set_clock_uncertainty 0 [all_clocks]

# A path from an input straight to an output would need an arc between two
# data ports, which the views do not carry.
foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max -group_path_count 10] {
  if {[get_property [get_property $path startpoint] direction] eq "input"} {
    model_stop "combinational path from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}

source /opt/signoff/sdc.tcl
# A point: the data outputs at one load and dfi_clk at its own. OpenSTA
# keeps a generated clock's source latency from the first timing update
# (seen on a two-cell test: 300 ps at a load where the arc gives 310), so
# every delay is computed again at each point.
#
# OpenSTA also keeps each net's reduced wire model from the first delay
# calculation after read_spef, whatever the load set later. At scan_out[5],
# whose buffer sees a 225 ps edge, that gave 9374.9 ps of shift slack at
# 2 fF against 9393.0 ps with the SPEF read again (SS). The shift session
# therefore reads the SPEF again at each point. The functional session does
# not, so its arcs at 10 and 40 fF can keep an earlier load's wire model.
proc model_point {slew load dfi_clk_load} {
  set_load $load [all_outputs]
  set_load $dfi_clk_load [get_ports dfi_clk]
  if {$::model_mode eq "shift"} {
    read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_CORNER).spef
  }
  sta::delays_invalid
  puts "handoff: model point $slew ps, $load fF, dfi_clk $dfi_clk_load fF at [clock format [clock seconds] -format %T]"
}

# dfi_clk as it leaves the block, counted from the clk_phy edge at its port
proc model_clock_row {table slew load} {
  set vertex [lindex [[sta::get_port_pin [get_ports dfi_clk]] vertices] 0]
  set row [list clock dfi_clk output clk_phy $slew $load [get_property [get_clocks clk_phy] period]]
  sta::worst_slack_cmd max
  foreach side {max min} {
    foreach edge {rise fall} {
      set found [::clock_arrival::edges $vertex $edge $side]
      set key [list dfi_clk default $edge]
      if {![dict exists $found $key]} {
        model_stop "no $side $edge arrival of dfi_clk at its port"
      }
      lappend row [format %.3f [expr {[dict get $found $key] * 1e12}]]
    }
  }
  puts $table [join $row \t]
}

# The DFI ports count from dfi_clk, whose arrival at its port follows its
# own load while the registers inside do not. A Liberty constraint cannot
# follow another pin's load, so the ports are measured with dfi_clk at the
# 10 fF of constraints/func.sdc, and dfi_clk's arc alone over its load.
set model_dfi_clk_load 10
if {$model_dfi_clk_load ni $model_loads} {
  model_stop "the dfi_clk load $model_dfi_clk_load fF is not one of the loads $model_loads"
}
set table [open $model_table w]
puts $table "# kind\tport\tdirection\tclock\tslew_ps\tload_fF\tperiod_ps\tsetup_slack\thold_slack\tslew_max\tslew_min"
foreach slew $model_slews {
  # every input, clocks too, at one transition
  set_input_transition $slew [all_inputs]
  foreach load $model_loads {
    model_point $slew $load $model_dfi_clk_load
    foreach entry $model_ports {
      lassign $entry port name direction clock
      set period [expr {$clock eq "reset" ? 2000 : [get_property [get_clocks $clock] period]}]
      set row [list port $name $direction $clock $slew $load $period [model_slack $port max] \
        [expr {$clock eq "reset" ? "none" : [model_slack $port min]}]]
      if {$direction eq "output"} {
        lappend row [format %.3f [get_property $port slew_max]] [format %.3f [get_property $port slew_min]]
      } else {
        lappend row - -
      }
      puts $table [join $row \t]
    }
  }
  if {$model_mode ne "func"} {
    continue
  }
  model_clock_row $table $slew $model_dfi_clk_load
  foreach load $model_loads {
    if {$load != $model_dfi_clk_load} {
      model_point $slew $load $load
      model_clock_row $table $slew $load
    }
  }
}
close $table
puts "handoff: $model_mode ports of [llength $model_ports] characterized at input transitions $model_slews ps and loads $model_loads fF into $model_table"
