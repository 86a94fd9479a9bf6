set out_dir [lindex $argv 0]
set skew_limit 80
set misses {}
set figures {}

proc miss {text} {
  lappend ::misses $text
}

foreach mode {func shift} {
  foreach corner {slow fast} {
    set file [open $out_dir/${mode}_$corner.txt]
    while {[gets $file line] >= 0} {
      lappend records($mode,$corner) $line
    }
    close $file
  }
}

# DOMAINS
puts "Clock insertion delay and skew at the registers, ps (arrival midway between early and late;"
puts "insertion is the latest late arrival)"
puts ""
puts [format "%-6s %-5s %-8s %9s %9s %6s %8s %8s %6s %10s %10s" mode corner domain registers insertion limit mean skew limit \
  tap_spread pin_slew]
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach record $records($mode,$corner) {
      switch [lindex $record 0] {
        domain {
          set fields [lrange $record 2 end]
          set domain [lindex $record 1]
          set insertion [dict get $fields insertion]
          set limit [dict get $fields limit]
          set skew [expr {[dict get $fields late] - [dict get $fields early]}]
          set domain_line($domain) [list [dict get $fields registers] $insertion $limit [dict get $fields mean] $skew \
            [dict get $fields slew]]
          if {$insertion > $limit} {
            miss [format "%s %s %s insertion %.1f ps over %d" $mode $corner $domain $insertion $limit]
          }
          if {$skew > $skew_limit} {
            miss [format "%s %s %s skew %.1f ps over %d" $mode $corner $domain $skew $skew_limit]
          }
          lappend figures "FIGURE clock_insertion_${mode}_${corner}_${domain}_ps [format %.1f $insertion]"
          lappend figures "FIGURE clock_skew_${mode}_${corner}_${domain}_ps [format %.1f $skew]"
        }
        taps {
          set domain [lindex $record 1]
          set times [dict values [lrange $record 2 end]]
          set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
          lassign $domain_line($domain) registers insertion limit mean skew slew
          puts [format "%-6s %-5s %-8s %9d %9.1f %6d %8.1f %8.1f %6d %10.1f %10.1f" $mode $corner $domain \
            $registers $insertion $limit $mean $skew $skew_limit $spread $slew]
          lappend figures "FIGURE clock_pin_slew_${mode}_${corner}_${domain}_ps [format %.1f $slew]"
          lappend figures "FIGURE clock_tap_spread_${mode}_${corner}_${domain}_ps [format %.1f $spread]"
        }
        port {
          puts [format "%-6s %-5s %-8s %9s %9s %6s %8.1f   (arrival at the pin's driver)" $mode $corner \
            [lindex $record 1] - - - [lindex $record 2]]
        }
      }
    }
  }
}

# CROSSINGS
puts ""
puts "Skew at the registers of each crossing: capture arrival minus launch arrival, ps"
puts ""
puts [format "%-6s %-5s %-18s %7s %8s %8s %6s" mode corner crossing pairs lowest highest limit]
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach record $records($mode,$corner) {
      if {[lindex $record 0] ne "crossing"} {
        continue
      }
      lassign $record - from to - pairs - low - high
      puts [format "%-6s %-5s %-18s %7d %8.1f %8.1f %6d" $mode $corner $from->$to $pairs $low $high $skew_limit]
      lappend figures "FIGURE crossing_skew_${mode}_${corner}_${from}_${to}_low_ps [format %.1f $low]"
      lappend figures "FIGURE crossing_skew_${mode}_${corner}_${from}_${to}_high_ps [format %.1f $high]"
      if {max(-$low, $high) > $skew_limit} {
        miss [format "%s %s crossing %s->%s skew %.1f to %.1f ps, beyond %d" $mode $corner $from $to $low $high $skew_limit]
      }
    }
  }
}

puts ""
puts [join $figures \n]
puts ""
if {[llength $misses]} {
  foreach text $misses {
    puts "MISS $text"
  }
  puts "CHECK clock-skew FAIL [lindex $misses 0]"
  exit 1
}
puts "CHECK clock-skew PASS insertion, skew and crossing skew within limits in both modes at SS and FF"
