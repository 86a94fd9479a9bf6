set_thread_count $::env(NUM_CORES)

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# LIBRARIES AND DESIGN
# One mode and corner a session
set mode $::env(SPARE_MODE)
set corner $::env(SPARE_CORNER)
suppress_message STA 1212
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(FLOW_DIR)/$::env(SPARE_INPUT).odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(GBX_ROOT)/flow/mode_constraints.tcl
source $::env(RC_FILE)
set spef $::env(FLOW_DIR)/$::env(SPARE_INPUT).spef
if {![file exists $spef]} {
  stop "no SPEF $spef"
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    stop "net [$net getName] has no wire; the input must be routed"
  }
}
read_spef $spef
read_mode_constraints $mode

set hold_cells [lmap inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
  set inst
}]
if {[llength $hold_cells] == 0} {
  stop "no hold cells in $::env(SPARE_INPUT)"
}

# SLACK THROUGH EACH HOLD CELL
# For each cell: the worst hold slack through its output, its own delay
# (the larger of the rising and the falling one) and the timing endpoints
# that it reaches, tab-separated.
proc plain {name} {
  return [string map {\\ {}} $name]
}
set table [open $::env(SPARE_TABLE) w]
puts $table "# cell slack_ps delay_ps endpoints ($mode $corner, $::env(SPARE_INPUT))"
set timed 0
foreach inst $hold_cells {
  set name [plain [$inst getName]]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set slack [get_property $output slack_min]
  if {$slack eq "" || abs($slack) > 1e6} {
    puts $table [join [list $name none - -] \t]
    continue
  }
  set delays {}
  foreach edge {rise fall} {
    set at_input [get_property $input arrival_min_$edge]
    set at_output [get_property $output arrival_min_$edge]
    if {$at_input ne "" && $at_output ne "" && abs($at_input) < 1e6 && abs($at_output) < 1e6} {
      lappend delays [expr {$at_output - $at_input}]
    }
  }
  if {[llength $delays] == 0} {
    stop "no arrival at $name"
  }
  set endpoints [lmap pin [get_fanout -from $output -endpoints_only -flat] {get_full_name $pin}]
  puts $table [join [list $name [format %.2f $slack] \
    [format %.2f [tcl::mathfunc::max {*}$delays]] [join $endpoints " "]] \t]
  incr timed
}
close $table
puts "spare $mode $corner: $timed of [llength $hold_cells] hold cells timed"

