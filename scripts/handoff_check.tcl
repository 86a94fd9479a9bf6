set session $::env(CHECK_SESSION)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_DIR)
set design $::env(DESIGN_NAME)
set_thread_count 1
suppress_message STA 1212

proc stop {message} {
  puts "MISS $message"
  exit 1
}

# An SDC line whose object is missing only warns in OpenSTA, so such a
# warning stops the session.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    stop "$sdc: $error"
  }
  if {[regexp {not found} $messages]} {
    stop "$sdc names objects that are not in the design"
  }
}

# Worst setup and hold slack at each port, in ps: the slack of its pin is
# that of the worst path through it. Clock ports are left out.
proc port_slacks {file {pattern *}} {
  set output [open $file w]
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$name in {clk_phy aclk scan_clk dfi_clk}} {
      continue
    }
    set row [list $name [get_property $port direction]]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      # A port that reaches no endpoint reads minus its arrival here, and a
      # constant one 0, so those are looked up path by path.
      if {$slack <= 0} {
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set path [lindex [find_timing_paths $option $port -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        set slack [expr {$path eq "" ? 1e30 : [get_property $path slack]}]
      }
      lappend row [expr {abs($slack) > 1e6 ? "none" : [format %.2f $slack]}]
    }
    puts $output [join $row \t]
  }
  close $output
}

# LIBRARIES
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}

if {$session in {top top_shift}} {
  # ABSTRACT IN A WRAPPER
  read_lef $::env(TECH_LEF_FILE)
  read_lef $views/$design.lef
  read_liberty -max $views/${design}_${corner}_max.lib
  read_liberty -min $views/${design}_${corner}_min.lib
  read_verilog $out/handoff_top.v
  link_design handoff_top
  set master [[[ord::get_db_block] findInst u_gbx] getMaster]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "CHECK abstract %s: %s from the LEF, %.3f x %.3f um, %d pins; Liberty cells %s" $corner [$master getName] \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
    [llength [$master getMTerms]] [join [lmap cell [get_lib_cells */$design] {get_full_name $cell}] ", "]]
  read_constraints $::env(GBX_ROOT)/tests/cases/handoff_$session.sdc
  port_slacks $out/${session}_$corner.tsv [expr {$session eq "top" ? "*" : "scan_in* scan_out*"}]
  puts "CHECK abstract [expr {$session eq "top" ? "" : "shift "}]$corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  exit
}

# FLAT ON THE SPEF
set mode [expr {$session eq "shift" ? "shift" : "func"}]
foreach lef [concat $::env(TECH_LEF_FILE) $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_verilog $views/6_final.v
link_design $design
read_constraints $views/${design}_$mode.sdc
if {$mode eq "shift"} {
  # As in the sessions that measured the scan arcs: OpenSTA passes no clock
  # edge through a clock gate whose SE is held at 1, so scan_en is left free
  # and its own paths are not timed.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
read_spef $views/${design}_$corner.spef
puts "CHECK flat $mode $corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Early and late arrival at each clock's reference register, for the
# wrapper's outside clocks
source /opt/signoff/sdc.tcl
set sdc [open $views/${design}_$mode.sdc]
set lines [split [read $sdc] \n]
close $sdc
set suffix [expr {$mode eq "func" ? "" : "shift_"}]
set arrivals [open $out/arrivals_$suffix$corner.txt w]
foreach clock [expr {$mode eq "func" ? {clk_phy aclk} : {scan_clk}}] {
  set reference ""
  foreach line $lines {
    if {[string first "-clock \[get_clocks {$clock}\]" $line] >= 0
        && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
      break
    }
  }
  if {$reference eq ""} {
    stop "no reference register for $clock in ${design}_$mode.sdc"
  }
  set vertex [lindex [[get_pins $reference] vertices] 0]
  set early [dict get [::clock_arrival::edges $vertex rise min] [list $clock default rise]]
  set late [dict get [::clock_arrival::edges $vertex rise max] [list $clock default rise]]
  puts $arrivals [format "%s %s %.2f %.2f" $clock $reference [expr {$early * 1e12}] [expr {$late * 1e12}]]
}
close $arrivals
foreach line [split [string trim [exec cat $out/arrivals_$suffix$corner.txt]] \n] {
  puts "CHECK flat $mode $corner: reference register and its early and late arrival (ps): $line"
}
# In shift only the scan data ports have arcs. The path-by-path lookup
# over every port took more than ten minutes a corner there, so the other
# ports are left out.
port_slacks $out/flat_$suffix$corner.tsv [expr {$mode eq "func" ? "*" : "scan_in* scan_out*"}]
