set step $::env(HOLD_CLASSES_STEP)
set results $::env(HOLD_CLASSES_RESULTS)

proc fail {message} {
  puts "HOLD_CLASSES ERROR $message"
  exit 1
}

# INSTANCE LIST
# A stage database is read without libraries: only the names and masters of
# its instances are written.
if {$step eq "names"} {
  if {![file exists $::env(HOLD_CLASSES_DB)]} {
    fail "no database $::env(HOLD_CLASSES_DB)"
  }
  read_db $::env(HOLD_CLASSES_DB)
  set output [open $results w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $output "[$inst getName] [[$inst getMaster] getName]"
  }
  close $output
  puts "HOLD_CLASSES DONE names [llength [[ord::get_db_block] getInsts]]"
  exit 0
}

# LIBRARIES AND DESIGN
set loaded [clock seconds]
# One corner per session, so that no generated clock mixes the corners.
set mode $::env(HOLD_CLASSES_MODE)
set corner $::env(HOLD_CLASSES_CORNER)
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
  set libraries $::env(FAST_LIB_FILES)
} else {
  fail "unknown corner $corner"
}
foreach name {HOLD_CLASSES_DB HOLD_CLASSES_SPEF HOLD_CLASSES_CELLS} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HOLD_CLASSES_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(RC_FILE)
sta::redirect_string_begin
read_spef $::env(HOLD_CLASSES_SPEF)
set messages [sta::redirect_string_end]
if {[regexp {(not found|ERROR|Error)} $messages]} {
  puts $messages
  fail "the SPEF does not fit the database"
}
# the flow's view of the mode (flow/mode_constraints.tcl)
source $::env(GBX_ROOT)/flow/mode_constraints.tcl
read_mode_constraints $mode
# A SPEF of another stage reads without error but leaves the nets that
# changed since then without parasitics. Drivers without a load (unused
# inputs, spare outputs, the tree builder's clkload cells) have none in
# any SPEF and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set messages [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $messages]} {
  puts $messages
  fail "no annotation report"
}
set unannotated {}
foreach line [lrange [split $messages \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL"} {
    set loads [lmap iterm [[$port getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded drivers unannotated by $::env(HOLD_CLASSES_SPEF), first [lindex $unannotated 0]"
}

# CLOCK TREES
# Every register is found below its functional root through the tap cell
# (clock gate or branch buffer) and the leaf buffer that clock it. The
# trees are the same in shift, where scan_clk enters at the same muxes.
array set root_cell {
  clk_phy u_clock_gen.u_mux_phy.u_cell
  clk_d2 u_clock_gen.u_mux_d2.u_cell
  clk_d4 u_clock_gen.u_mux_d4.u_cell
  aclk u_clock_gen.u_mux_aclk.u_cell
}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_width [expr {[$core xMax] - $core_x0}]

proc column {inst} {
  set x [lindex [$inst getLocation] 0]
  return [expr {max(0, min(7, int(8.0 * ($x - $::core_x0) / $::core_width)))}]
}

# Names as the timer prints them, without the escapes of odb
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc collect {net domain tap column leaf} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set ::sink([plain $name]) [list $domain $tap $column $leaf macro $pin]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      collect [[$inst findITerm GCLK] getNet] $domain $name [column $inst] -
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[string match ${domain}_branch_* $name]} {
        collect $output $domain $name [column $inst] -
      } elseif {[string match clock_leaf_* $name] || $domain eq "aclk"} {
        collect $output $domain $tap $column $name
      } else {
        collect $output $domain $tap $column $leaf
      }
    } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
      set ::sink([plain $name]) [list $domain $tap $column $leaf register CLK]
    }
  }
}

foreach domain [array names root_cell] {
  set inst [$block findInst $root_cell($domain)]
  if {$inst eq "NULL"} {
    fail "no root cell $root_cell($domain)"
  }
  collect [[$inst findITerm Y] getNet] $domain - - -
}
if {[array size sink] < 10000} {
  fail "only [array size sink] clock sinks found below the roots"
}

# ARRIVALS
# A clock pin's arrival is the rising edge midway between the early and
# the late analysis, as in the skew table.
proc arrival {name} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return -
  }
  return [format %.1f [expr {($early + $late) / 2}]]
}

# Every sink is read before the paths, since an arrival query after a
# path search starts the full search again.
foreach name [array names sink] {
  set arrival_of($name) [arrival $name/[lindex $sink($name) 5]]
}

# The instance of a path's start or end, or the port
proc owner {pin} {
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin]]
  }
  set name [get_full_name $pin]
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  return [list $cell [string range $name [expr {[string last / $name] + 1}] end]]
}

proc sink_of {cell} {
  if {[info exists ::sink($cell)]} {
    return $::sink($cell)
  }
  return [list - - - - - -]
}

# WORST HOLD PATH THROUGH EACH HOLD CELL
set cells [split [string trim [read [open $::env(HOLD_CLASSES_CELLS)]]] \n]
if {[llength $cells] == 0} {
  fail "no hold cells listed in $::env(HOLD_CLASSES_CELLS)"
}
if {[info exists ::env(HOLD_CLASSES_LIMIT)]} {
  set cells [lrange $cells 0 [expr {$::env(HOLD_CLASSES_LIMIT) - 1}]]
}
puts "HOLD_CLASSES loaded in [expr {[clock seconds] - $::loaded}] s"
set output [open $results w]
set done 0
set started [clock seconds]
foreach cell $cells {
  set paths [find_timing_paths -through [get_pins $cell/A] -path_delay min -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $output [list $cell none]
    continue
  }
  set path [lindex $paths 0]
  lassign [owner [get_property $path startpoint]] start start_pin
  lassign [owner [get_property $path endpoint]] end end_pin
  set launch_clock [get_property [get_property $path startpoint_clock] full_name]
  set capture_clock [get_property [get_property $path endpoint_clock] full_name]
  set slack [format %.1f [get_property $path slack]]
  set holds {}
  set first {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$first eq ""} {
      set first [get_property $point arrival]
    }
    lassign [owner $pin] inst pin_name
    if {[string match hold* $inst] && $inst ni $holds} {
      lappend holds $inst
    }
    if {$inst eq $cell} {
      set at($pin_name) [get_property $point arrival]
    }
  }
  set delay -
  if {[info exists at(A)] && [info exists at(Y)]} {
    set delay [format %.1f [expr {$at(Y) - $at(A)}]]
  }
  array unset at

  set launch [sink_of $start]
  set capture [sink_of $end]
  # Every input delay is 0 for hold, so an input's data leaves the port
  # at its launch clock's arrival.
  set skew -
  set early -
  set late -
  if {$start eq "port"} {
    set early $first
  } elseif {[lindex $launch 0] ne "-"} {
    set early $arrival_of($start)
  }
  if {$end ne "port" && [lindex $capture 0] ne "-"} {
    set late $arrival_of($end)
  }
  if {$early ne "-" && $late ne "-"} {
    set skew [format %.1f [expr {$late - $early}]]
  }

  puts $output [list $cell $start $start_pin $end $end_pin $launch_clock $capture_clock $slack $skew \
    [llength $holds] $delay {*}[lrange $launch 0 4] {*}[lrange $capture 0 4]]
  incr done
  if {$done % 500 == 0} {
    puts "HOLD_CLASSES $done cells in [expr {[clock seconds] - $started}] s"
  }
}
close $output
puts "HOLD_CLASSES DONE paths $mode $corner $done of [llength $cells]"
