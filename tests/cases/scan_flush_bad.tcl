# The first flop of chain 5 takes chain 6's scan input, so chain 5 never
# passes its own pattern.
read_db $::env(SCAN_BAD_DB)
set block [ord::get_db_block]

proc first_flop {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master]} {
        return $iterm
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
    if {$next eq ""} {
      error "scan_flush_bad: no scan flop or buffer after [$net getName] from $port"
    }
    set net $next
  }
}

set victim [first_flop {scan_in[5]}]
set other [first_flop {scan_in[6]}]
set net [$other getNet]
$victim disconnect
$victim connect $net
puts "scan_flush_bad: [[$victim getInst] getName]/SI now on [$net getName]"
write_verilog $::env(SCAN_BAD_NETLIST)
