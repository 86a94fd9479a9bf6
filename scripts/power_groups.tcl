proc fail {message} {
  puts "POWER_GROUPS ERROR $message"
  exit 1
}

foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# LIBRARIES AND DESIGN
suppress_message STA 1212
foreach library $::env(POWER_LIB_FILES) {
  if {![file exists $library]} {
    fail "no Liberty $library"
  }
  read_liberty $library
}
read_db $::env(POWER_DB)

sta::redirect_string_begin
read_spef $::env(POWER_SPEF)
set messages [sta::redirect_string_end]
if {[regexp {(not found|ERROR|Error)} $messages]} {
  puts $messages
  fail "the SPEF does not fit the database"
}
# Drivers without a load (unused inputs, spare outputs, the tree builder's
# clkload cells) have no parasitics in any SPEF and are not counted.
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
  fail "[llength $unannotated] loaded drivers unannotated by $::env(POWER_SPEF), first [lindex $unannotated 0]"
}

# DRIVERS, LOADS AND ACTIVITY
# Sign-off's power session holds the functional SDC's drivers and loads and
# no clock, so only those lines are taken here. With a clock defined, the
# timer gives the pins of its network the clock's activity in place of the
# workload's, and the case analysis changes the slews through the muxes.
set constraints $::env(GBX_ROOT)/constraints/func.sdc
set file [open $constraints]
set taken 0
foreach line [split [read $file] \n] {
  if {[regexp {^set_(driving_cell|load) } $line]} {
    eval $line
    incr taken
  }
}
close $file
if {$taken == 0} {
  fail "no set_driving_cell or set_load in $constraints"
}

# The file sets an array in the namespace so, then gives each pin and input
# port its toggle rate and duty.
namespace eval ::so {}
if {[catch {source $::env(POWER_ACTIVITY)} message]} {
  fail "activity file $::env(POWER_ACTIVITY) unread: $message"
}
if {![array exists ::so::activity]} {
  fail "activity file $::env(POWER_ACTIVITY) sets no activity"
}

# INSTANCE POWER
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}
set pins 0
set pins_left 0
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set power([plain $inst]) [sta::instance_power $inst $scene]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr pins_left
      if {$pins_left == 1} {
        set first_left [plain $pin]
      }
    }
  }
}
if {$pins_left > 0} {
  fail "$pins_left of $pins pins have no activity from $::env(POWER_ACTIVITY), first $first_left"
}

# GROUPS
# Registers and the clock network are found in functional mode, after the
# power is taken. The macro Liberty of sign-off's power session times clk to
# rd_out as a combinational arc, which would carry the clocks into the read
# data, so the macro outputs are disabled first.
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_outputs {}
foreach inst [sta::network_leaf_instances] {
  if {[get_property $inst ref_name] in $macro_masters} {
    lappend macro_outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
  }
}
set_disable_timing $macro_outputs
set ::clock_tree_built 1
read_sdc $constraints
foreach inst [all_registers -cells] {
  set register([plain $inst]) 1
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]] > 0} {
    set clock_network([plain [$pin instance]]) 1
  }
}

foreach group {macro clock register hold other} {
  set count($group) 0
  foreach part {internal switching leakage total} {
    set sum($group,$part) 0.0
  }
}
set overlap_clock_register 0
set hold_named 0
set hold_master 0
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  if {[info exists clock_network($name)] && [info exists register($name)]} {
    incr overlap_clock_register
  }
  set is_hold_name [string match hold* $name]
  set is_hold_master [string match HB* $cell]
  incr hold_named $is_hold_name
  incr hold_master $is_hold_master
  if {$cell in $macro_masters} {
    set group macro
    incr macro_count($cell)
  } elseif {[info exists clock_network($name)]} {
    set group clock
  } elseif {[info exists register($name)]} {
    set group register
  } elseif {$is_hold_name || $is_hold_master} {
    set group hold
  } else {
    set group other
  }
  incr count($group)
  foreach part {internal switching leakage total} value $power($name) {
    set sum($group,$part) [expr {$sum($group,$part) + $value}]
  }
}

# RESULTS
set output [open $::env(POWER_RESULTS) w]
foreach group {macro clock register hold other} {
  puts $output [list group $group $count($group) $sum($group,internal) $sum($group,switching) \
    $sum($group,leakage) $sum($group,total)]
}
foreach cell [lsort [array names macro_count]] {
  puts $output [list macro $cell $macro_count($cell)]
}
puts $output [list pins $pins $pins_left]
puts $output [list overlap clock_register $overlap_clock_register]
puts $output [list hold named $hold_named master $hold_master]
close $output
puts "POWER_GROUPS DONE"
