source $::env(SCRIPTS_DIR)/synth_preamble.tcl

set top $::env(DESIGN_NAME)
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# The top's own instances stay modules until mapping is done, so that the
# area of each can be reported.
foreach module [tee -q -s result.string select -list-mod $top/c:u_* %M] {
  setattr -mod -set keep_hierarchy 1 $module
}

# COARSE
synth -top $top -flatten -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:check

chformal -remove
delete t:\$print
opt -purge

# ADDERS AND LATCHES
extract_fa
techmap -map $::env(ADDER_MAP_FILE)
techmap
opt -fast -purge
techmap -map $::env(LATCH_MAP_FILE)

# CLOCK GATES
# A gate is made only for a wide register. The test enable is left open here
# and joined to the scan_en port once the design is flat.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOP NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*FF*

# FLOPS
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_CELLS)] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $period

# AREA PER TOP INSTANCE
tee -o $::env(REPORTS_DIR)/synth_instances.txt stat {*}$lib_args

# FLATTEN
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

# CLOCK GATE TEST ENABLE
yosys cd $top
foreach gate [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]] "\n"] {
  connect -port [string range $gate [string length $top/] end] SE scan_en
}
yosys cd ..

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
