set mode $::env(CLOCK_SKEW_MODE)
set corner $::env(CLOCK_SKEW_CORNER)
set results $::env(CLOCK_SKEW_RESULTS)

proc fail {message} {
  puts "CLOCK_SKEW ERROR $message"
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
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
if {![file exists $::env(CLOCK_SKEW_DB)]} {
  fail "no database $::env(CLOCK_SKEW_DB)"
}
read_db $::env(CLOCK_SKEW_DB)
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SKEW_EDIT)] && $::env(CLOCK_SKEW_EDIT) ne ""} {
  source $::env(CLOCK_SKEW_EDIT)
}

set ::clock_tree_built 1
read_sdc $::env(GBX_ROOT)/constraints/$mode.sdc
if {$mode eq "shift"} {
  # OpenSTA passes no edge through a clock gate whose SE is held at 1, so
  # the scan enable is left free here; it does not reach the clock network
  # in any other way.
  unset_case_analysis [get_ports scan_en]
}

# PARASITICS
# A routed design is extracted; a placed one is routed globally first, since
# the trunks run on M5 to M7 and no single wire estimate fits them and the
# leaves alike.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(RC_FILE)
if {$routed} {
  source $::env(GBX_ROOT)/flow/extract_wires.tcl
  extract_wires [file rootname $results].spef
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route
  estimate_parasitics -global_routing
}

# TREES
# Each functional root is a clock mux output. Its sinks are found through
# buffers and clock gates, so that the registers keep their domain in shift,
# where scan_clk drives every tree. The dividers are the sources of the
# divided clocks and no sinks. aclk has the stock tree, so it has no trunk
# taps and no insertion limit.
array set root_cell {
  clk_phy u_clock_gen.u_mux_phy.u_cell
  clk_d2 u_clock_gen.u_mux_d2.u_cell
  clk_d4 u_clock_gen.u_mux_d4.u_cell
  aclk u_clock_gen.u_mux_aclk.u_cell
}
set synchronous {clk_phy clk_d2 clk_d4}
set domains [concat $synchronous aclk]
array set limit {clk_phy 350 clk_d2 420 clk_d4 420 aclk -}
set skew_limit 80

proc collect {net domain} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend ::macro_pins($domain) [$inst getName]/$pin
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend ::tap_pins($domain) [$inst getName]/$pin
      collect [[$inst findITerm GCLK] getNet] $domain
    } elseif {[regexp {^(BUF|HB)} $master]} {
      if {[string match ${domain}_branch_* [$inst getName]]} {
        lappend ::tap_pins($domain) [$inst getName]/$pin
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        collect $output $domain
      }
    } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"
              && ![string match u_clock_gen.* [$inst getName]]} {
      lappend ::register_pins($domain) [$inst getName]/$pin
    }
  }
}

foreach domain $domains {
  set register_pins($domain) {}
  set tap_pins($domain) {}
  set macro_pins($domain) {}
  set inst [$block findInst $root_cell($domain)]
  if {$inst eq "NULL"} {
    fail "no root cell $root_cell($domain)"
  }
  collect [[$inst findITerm Y] getNet] $domain
  if {[llength $register_pins($domain)] == 0} {
    fail "no registers found on the $domain tree"
  }
}

# ARRIVALS
# A pin's arrival is the rising edge midway between the early and the late
# analysis; insertion delay is the late one.
proc arrival {name} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    fail "no clock arrives at $name in $::mode at the $::corner corner"
  }
  return [list [expr {($early + $late) / 2}] $late]
}

# Register names as the timer prints them, without the escapes of odb
proc plain {name} {
  return [string map {\\ {}} $name]
}

set output [open $results w]
proc record {args} {
  puts $::output $args
}

foreach domain $domains {
  set middle {}
  set latest 0
  set slew 0
  foreach name $register_pins($domain) {
    lassign [arrival $name] time late
    set time_of([plain $name]) $time
    set domain_of([plain $name]) $domain
    lappend middle $time
    set latest [expr {max($latest, $late)}]
    set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  record domain $domain registers [llength $middle] insertion $latest limit $limit($domain) \
    mean $mean early [tcl::mathfunc::min {*}$middle] late [tcl::mathfunc::max {*}$middle] slew $slew
  if {$domain ni $synchronous} {
    continue
  }

  # taps: the clock gates and branch buffers below the trunk, binned along
  # the strip
  set core [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  array unset bin
  foreach name $tap_pins($domain) {
    set x [lindex [[$block findInst [lindex [split $name /] 0]] getLocation] 0]
    set tap [expr {max(0, min(7, int(8.0 * ($x - [$core xMin]) / $width)))}]
    lappend bin($tap) [lindex [arrival $name] 0]
  }
  set taps {}
  set cells {}
  foreach tap [lsort -integer [array names bin]] {
    lappend taps $tap [expr {[tcl::mathop::+ {*}$bin($tap)] / [llength $bin($tap)]}]
    lappend cells $tap [llength $bin($tap)]
  }
  record taps $domain {*}$taps
  record tap_cells $domain {*}$cells
  foreach name $macro_pins($domain) {
    record macro $domain $name [lindex [arrival $name] 0]
  }
}

# dfi_clk, at the buffer that drives its pin
if {$mode eq "func"} {
  foreach iterm [[[$block findBTerm dfi_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      record port dfi_clk [lindex [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]
    }
  }
}

# CROSSINGS
# The register pairs of each crossing come from the functional paths and
# are measured again with the shift clocks. Several paths can join the same
# two registers, so each pair is kept once. An endpoint whose search stops
# at the path cap may have launch registers that no path reached. Those are
# taken from its fan-in, which is structural and can hold pairs that case
# analysis disables, so the range over them is reported as an outer bound
# and is not judged.
set path_cap 64
proc take_pairs {from to paths pairs fanin} {
  set count 0
  array set paths_to {}
  array set capture_at {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    incr paths_to([get_full_name $end])
    if {[get_property $end is_port]} {
      continue
    }
    set capture [plain [get_full_name [get_cells -of_objects $end]]]/CLK
    if {![info exists ::domain_of($capture)] || $::domain_of($capture) ne $to} {
      continue
    }
    set capture_at([get_full_name $end]) $capture
    if {[get_property $start is_port]} {
      continue
    }
    set launch [plain [get_full_name [get_cells -of_objects $start]]]/CLK
    if {![info exists ::domain_of($launch)] || $::domain_of($launch) ne $from
        || [info exists seen($launch,$capture)]} {
      continue
    }
    set seen($launch,$capture) 1
    puts $pairs [list $from $to $launch $capture]
    incr count
  }

  set capped 0
  set added 0
  foreach name [array names paths_to] {
    if {$paths_to($name) < $::path_cap} {
      continue
    }
    incr capped
    if {![info exists capture_at($name)]} {
      continue
    }
    set capture $capture_at($name)
    foreach start [get_fanin -to [get_pins $name] -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        continue
      }
      set launch [plain [get_full_name [get_cells -of_objects $start]]]/CLK
      if {![info exists ::domain_of($launch)] || $::domain_of($launch) ne $from
          || [info exists seen($launch,$capture)]} {
        continue
      }
      set seen($launch,$capture) 1
      puts $fanin [list $from $to $launch $capture]
      incr added
    }
  }
  record search $from $to paths [llength $paths] endpoints [array size paths_to] capped $capped cap $::path_cap \
    added $added
  return $count
}

set pairs_file $::env(CLOCK_SKEW_PAIRS)
set fanin_file $::env(CLOCK_SKEW_FANIN)
set pair_files [list $pairs_file]
set fanin_files [list $fanin_file]
if {$mode eq "func"} {
  set pairs [open $pairs_file w]
  set fanin [open $fanin_file w]
  foreach from $synchronous {
    foreach to $synchronous {
      if {$from eq $to} {
        continue
      }
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count $path_cap -unique_paths_to_endpoint]
      if {[take_pairs $from $to $paths $pairs $fanin] == 0} {
        fail "no register pair found from $from to $to"
      }
    }
  }
  close $pairs
  close $fanin
  record asynchronous aclk {*}$synchronous
} elseif {![file exists $pairs_file] || ![file exists $fanin_file]} {
  fail "no crossing pairs in $pairs_file or $fanin_file; run the functional mode first"
} else {
  # ACLK IN SHIFT
  # scan_clk drives aclk as well, so its registers meet the other trees on
  # scan links and on the functional paths, which shift times as
  # synchronous. One clock serves every tree here, so the paths are searched
  # from and to the aclk registers and split by the other register's tree.
  # A search between clk_phy's 10,000 registers and aclk's did not end
  # within 40 minutes, so each search names the aclk side only.
  set aclk_pairs_file $::env(CLOCK_SKEW_ACLK_PAIRS)
  set aclk_fanin_file $::env(CLOCK_SKEW_ACLK_FANIN)
  lappend pair_files $aclk_pairs_file
  lappend fanin_files $aclk_fanin_file
  set pairs [open $aclk_pairs_file w]
  set fanin [open $aclk_fanin_file w]
  set aclk_registers [get_cells -quiet [lmap name $register_pins(aclk) {plain [lindex [split $name /] 0]}]]
  if {[llength $aclk_registers] != [llength $register_pins(aclk)]} {
    fail "the timer finds [llength $aclk_registers] of [llength $register_pins(aclk)] aclk registers"
  }
  # A new search frees the paths of the one before, so each is split at once.
  set aclk_count 0
  foreach side {-from -to} {
    set paths [find_timing_paths $side $aclk_registers -path_delay max \
      -group_path_count 1000000 -endpoint_path_count $path_cap -unique_paths_to_endpoint]
    foreach other $synchronous {
      lassign [expr {$side eq "-from" ? [list aclk $other] : [list $other aclk]}] from to
      set count [take_pairs $from $to $paths $pairs $fanin]
      if {$count == 0} {
        record crossing $from $to pairs 0
      }
      incr aclk_count $count
    }
  }
  close $pairs
  close $fanin
  if {$aclk_count == 0} {
    fail "no register pair found between aclk and the other trees in shift"
  }
}

foreach name $pair_files {
  set pairs [open $name]
  while {[gets $pairs line] >= 0} {
    lassign $line from to launch capture
    set skew [expr {$time_of($capture) - $time_of($launch)}]
    set key $from,$to
    if {![info exists crossing_low($key)]} {
      set crossing_low($key) $skew
      set crossing_high($key) $skew
      set crossing_count($key) 0
      set crossing_sum($key) 0.0
    }
    set crossing_low($key) [expr {min($crossing_low($key), $skew)}]
    set crossing_high($key) [expr {max($crossing_high($key), $skew)}]
    set crossing_sum($key) [expr {$crossing_sum($key) + $skew}]
    incr crossing_count($key)
  }
  close $pairs
}

foreach key [array names crossing_low] {
  set bound_low($key) $crossing_low($key)
  set bound_high($key) $crossing_high($key)
}
foreach name $fanin_files {
  set fanin [open $name]
  while {[gets $fanin line] >= 0} {
    lassign $line from to launch capture
    set skew [expr {$time_of($capture) - $time_of($launch)}]
    set key $from,$to
    set bound_low($key) [expr {min($bound_low($key), $skew)}]
    set bound_high($key) [expr {max($bound_high($key), $skew)}]
  }
  close $fanin
}

foreach key [lsort [array names crossing_low]] {
  lassign [split $key ,] from to
  record crossing $from $to pairs $crossing_count($key) low $crossing_low($key) high $crossing_high($key) \
    mean [expr {$crossing_sum($key) / $crossing_count($key)}] bound_low $bound_low($key) bound_high $bound_high($key)
}
close $output
puts "CLOCK_SKEW DONE $mode $corner"
