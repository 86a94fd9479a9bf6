set mode $::env(WORST_PATHS_MODE)
set corner $::env(WORST_PATHS_CORNER)
set results $::env(WORST_PATHS_RESULTS)
set count 10

proc fail {message} {
  puts "WORST_PATHS ERROR $message"
  exit 1
}

# LIBRARIES AND DESIGN
# One corner per session, so that no generated clock mixes the corners.
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
  set libraries $::env(FAST_LIB_FILES)
} else {
  fail "unknown corner $corner"
}
foreach name {WORST_PATHS_DB WORST_PATHS_SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(WORST_PATHS_DB)

set ::clock_tree_built 1
source $::env(RC_FILE)
sta::redirect_string_begin
read_spef $::env(WORST_PATHS_SPEF)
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
  fail "[llength $unannotated] loaded drivers unannotated by $::env(WORST_PATHS_SPEF), first [lindex $unannotated 0]"
}

# ARRIVALS
# A clock pin's arrival is the rising edge midway between the early and
# the late analysis, as in the skew table.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return -
  }
  return [expr {($early + $late) / 2}]
}

proc clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach name {CLK clk} {
    set found [get_pins -quiet [get_full_name $cell]/$name]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# WORST ENDPOINTS
# One path per endpoint and the worst of every path group, sorted
# together. Path objects are freed by the next search, so each is read out
# before any arrival is asked for.
set output [open $results w]
set checks [expr {$mode eq "func" && $corner eq "slow" ? {max min} : {min}}]
foreach check $checks {
  set rows {}
  foreach path [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack] {
    lappend rows [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint] \
      [get_property [get_property $path startpoint_clock] full_name] \
      [get_property [get_property $path endpoint_clock] full_name]]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
  if {[llength $rows] == 0} {
    fail "no $check path in $mode at the $corner corner"
  }
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  foreach row $rows {
    lassign $row slack start end launch capture
    set skew -
    set launch_pin [clock_pin $start]
    set capture_pin [clock_pin $end]
    if {$launch_pin ne "" && $capture_pin ne ""} {
      set early [arrival $launch_pin]
      set late [arrival $capture_pin]
      if {$early ne "-" && $late ne "-"} {
        set skew [format %.1f [expr {$late - $early}]]
      }
    }
    puts $output [list $label $mode $corner [format %.1f $slack] $skew $launch $capture \
      [get_full_name $start] [get_full_name $end]]
  }

  # the worst path in full, with its clock paths
  sta::redirect_file_begin [file rootname $results]_$label.rpt
  report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1
  sta::redirect_file_end
}
close $output
puts "WORST_PATHS DONE $mode $corner"
