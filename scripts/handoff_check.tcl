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
proc port_slacks {file} {
  set output [open $file w]
  foreach port [get_ports *] {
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

if {$session eq "top"} {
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
  read_constraints $::env(GBX_ROOT)/tests/cases/handoff_top.sdc
  port_slacks $out/top_$corner.tsv
  puts "CHECK abstract $corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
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
read_spef $views/${design}_$corner.spef
puts "CHECK flat $mode $corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
if {$session eq "shift"} {
  exit
}

# Early and late arrival at each clock's reference register, for the
# wrapper's outside clocks
source /opt/signoff/sdc.tcl
set sdc [open $views/${design}_func.sdc]
set lines [split [read $sdc] \n]
close $sdc
set arrivals [open $out/arrivals_$corner.txt w]
foreach clock {clk_phy aclk} {
  set reference ""
  foreach line $lines {
    if {[string first "-clock \[get_clocks {$clock}\]" $line] >= 0
        && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
      break
    }
  }
  if {$reference eq ""} {
    stop "no reference register for $clock in ${design}_func.sdc"
  }
  set vertex [lindex [[get_pins $reference] vertices] 0]
  set early [dict get [::clock_arrival::edges $vertex rise min] [list $clock default rise]]
  set late [dict get [::clock_arrival::edges $vertex rise max] [list $clock default rise]]
  puts $arrivals [format "%s %s %.2f %.2f" $clock $reference [expr {$early * 1e12}] [expr {$late * 1e12}]]
}
close $arrivals
foreach line [split [string trim [exec cat $out/arrivals_$corner.txt]] \n] {
  puts "CHECK flat $corner: reference register and its early and late arrival (ps): $line"
}
port_slacks $out/flat_$corner.tsv
