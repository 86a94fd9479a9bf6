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
    set measured {}
    foreach record $records($mode,$corner) {
      switch [lindex $record 0] {
        domain {
          set fields [lrange $record 2 end]
          set domain [lindex $record 1]
          lappend measured $domain
          set insertion [dict get $fields insertion]
          set limit [dict get $fields limit]
          set skew [expr {[dict get $fields late] - [dict get $fields early]}]
          set slew [dict get $fields slew]
          set domain_line($domain) [list [dict get $fields registers] $insertion $limit [dict get $fields mean] $skew $slew]
          if {$limit ne "-" && $insertion > $limit} {
            miss [format "%s %s %s insertion %.1f ps over %d" $mode $corner $domain $insertion $limit]
          }
          if {$skew > $skew_limit} {
            miss [format "%s %s %s skew %.1f ps over %d" $mode $corner $domain $skew $skew_limit]
          }
          lappend figures "FIGURE clock_insertion_${mode}_${corner}_${domain}_ps [format %.1f $insertion]"
          lappend figures "FIGURE clock_skew_${mode}_${corner}_${domain}_ps [format %.1f $skew]"

          # aclk has no trunk, so its line has no tap spread
          if {$domain eq "aclk"} {
            puts [format "%-6s %-5s %-8s %9d %9.1f %6s %8.1f %8.1f %6d %10s %10.1f" $mode $corner $domain \
              [dict get $fields registers] $insertion $limit [dict get $fields mean] $skew $skew_limit - $slew]
            lappend figures "FIGURE clock_pin_slew_${mode}_${corner}_${domain}_ps [format %.1f $slew]"
          }
        }
        taps {
          set domain [lindex $record 1]
          set times [dict values [lrange $record 2 end]]
          set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
          lassign $domain_line($domain) registers insertion limit mean skew slew
          puts [format "%-6s %-5s %-8s %9d %9.1f %6s %8.1f %8.1f %6d %10.1f %10.1f" $mode $corner $domain \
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
    if {$measured ne {clk_phy clk_d2 clk_d4 aclk}} {
      puts "CHECK clock-skew FAIL $mode $corner: domain rows found for {$measured}, not for all four trees"
      exit 1
    }
  }
}

# TAPS
# A tap's offset is taken from the mean over the domain's eight taps, each
# tap counted once however many cells it drives.
puts ""
puts "Mean clock arrival at the clock gates and branch buffers of each trunk tap, and its"
puts "offset from the mean over the domain's taps, ps (tap 0 at the west end of the core)"
puts ""
puts [format "%-6s %-5s %-8s %4s %6s %8s %7s" mode corner domain tap cells arrival offset]
foreach mode {func shift} {
  foreach corner {slow fast} {
    array unset arrival_of
    set tapped {}
    foreach record $records($mode,$corner) {
      switch [lindex $record 0] {
        taps {
          set arrival_of([lindex $record 1]) [lrange $record 2 end]
        }
        tap_cells {
          set domain [lindex $record 1]
          lappend tapped $domain
          set cells [lrange $record 2 end]
          set times [dict values $arrival_of($domain)]
          set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
          dict for {tap time} $arrival_of($domain) {
            puts [format "%-6s %-5s %-8s %4d %6d %8.1f %7.1f" $mode $corner $domain $tap [dict get $cells $tap] \
              $time [expr {$time - $mean}]]
          }
        }
      }
    }
    if {[lsort $tapped] ne {clk_d2 clk_d4 clk_phy}} {
      puts "CHECK clock-skew FAIL $mode $corner: tap cell counts found for {$tapped}, not for all three domains"
      exit 1
    }
  }
}

# CROSSINGS
# The margin is the limit less the larger of the two extremes in magnitude.
# In shift aclk runs on scan_clk with the other trees, and its pairs are
# judged as the crossings are.
puts ""
puts "Skew at the registers of each crossing: capture arrival minus launch arrival, ps"
puts ""
puts [format "%-6s %-5s %-18s %7s %8s %8s %8s %6s %7s" mode corner crossing pairs lowest highest mean limit margin]
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach record $records($mode,$corner) {
      if {[lindex $record 0] eq "asynchronous"} {
        set others "[join [lrange $record 2 end-1] ", "] and [lindex $record end]"
        puts [format "%-6s %-5s %-18s   asynchronous to %s, crossings through synchronizers, no skew" $mode $corner \
          [lindex $record 1] $others]
        continue
      }
      if {[lindex $record 0] ne "crossing"} {
        continue
      }
      lassign $record - from to
      set fields [lrange $record 3 end]
      set pairs [dict get $fields pairs]
      if {$pairs == 0} {
        puts [format "%-6s %-5s %-18s %7d   no path joins the two trees" $mode $corner $from->$to $pairs]
        continue
      }
      set low [dict get $fields low]
      set high [dict get $fields high]
      set mean [dict get $fields mean]
      set margin [expr {$skew_limit - max(-$low, $high)}]
      puts [format "%-6s %-5s %-18s %7d %8.1f %8.1f %8.1f %6d %7.1f" $mode $corner $from->$to $pairs $low $high $mean \
        $skew_limit $margin]
      lappend figures "FIGURE crossing_skew_${mode}_${corner}_${from}_${to}_low_ps [format %.1f $low]"
      lappend figures "FIGURE crossing_skew_${mode}_${corner}_${from}_${to}_high_ps [format %.1f $high]"
      lappend figures "FIGURE crossing_skew_${mode}_${corner}_${from}_${to}_mean_ps [format %.1f $mean]"
      lappend figures "FIGURE crossing_skew_${mode}_${corner}_${from}_${to}_margin_ps [format %.1f $margin]"
      if {max(-$low, $high) > $skew_limit} {
        miss [format "%s %s crossing %s->%s skew %.1f to %.1f ps, beyond %d" $mode $corner $from $to $low $high $skew_limit]
      }
    }
  }
}

# PATH SEARCH
# func searches the crossings among the three synchronous clocks, shift
# those between aclk and the other trees.
puts ""
puts "Setup paths searched for the register pairs, endpoints whose search stopped"
puts "at the path cap, and pairs added from the fan-in of those endpoints"
puts ""
puts [format "%-6s %-5s %-18s %8s %9s %7s %4s %7s" mode corner crossing paths endpoints capped cap added]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set searched 0
    foreach record $records($mode,$corner) {
      if {[lindex $record 0] ne "search"} {
        continue
      }
      lassign $record - from to
      set fields [lrange $record 3 end]
      puts [format "%-6s %-5s %-18s %8d %9d %7d %4d %7d" $mode $corner $from->$to [dict get $fields paths] \
        [dict get $fields endpoints] [dict get $fields capped] [dict get $fields cap] [dict get $fields added]]
      incr searched
    }
    if {$searched != 6} {
      puts "CHECK clock-skew FAIL $mode $corner: $searched of 6 crossings have a path search record"
      exit 1
    }
  }
}

# FAN-IN BOUND
# Reported beside the crossing skew and not judged, since the fan-in is
# structural.
puts ""
puts "Skew over the pairs found and the pairs added from the fan-in, an outer bound, ps"
puts ""
puts [format "%-6s %-5s %-18s %8s %8s %6s %7s" mode corner crossing lowest highest limit margin]
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach record $records($mode,$corner) {
      if {[lindex $record 0] ne "crossing" || [dict get [lrange $record 3 end] pairs] == 0} {
        continue
      }
      lassign $record - from to
      set fields [lrange $record 3 end]
      set low [dict get $fields bound_low]
      set high [dict get $fields bound_high]
      set margin [expr {$skew_limit - max(-$low, $high)}]
      puts [format "%-6s %-5s %-18s %8.1f %8.1f %6d %7.1f" $mode $corner $from->$to $low $high $skew_limit $margin]
      lappend figures "FIGURE crossing_skew_${mode}_${corner}_${from}_${to}_bound_margin_ps [format %.1f $margin]"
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
