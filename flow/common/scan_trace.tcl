proc scan_is_repeater { master_name } {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc scan_is_inverter { master_name } {
  return [regexp {^(INV|CKINV)} $master_name]
}

# nets reachable from net through repeaters, each with the inversions on the way
proc scan_fanout { net } {
  set reached [dict create $net 0]
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set parity [dict get $reached $current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] ne "A" || ![scan_is_repeater $master_name] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output eq "NULL" || [dict exists $reached $output] } {
        continue
      }
      dict set reached $output [expr { $parity + [scan_is_inverter $master_name] }]
      lappend pending $output
    }
  }
  return $reached
}

# one chain from a scan_in port: {scan_out flops inverters}, scan_out empty when it breaks
proc scan_trace_chain { block port_name } {
  set net [[$block findBTerm $port_name] getNet]
  set flops {}
  set inverters 0
  set seen [dict create]
  while { $net ne "NULL" } {
    set reached [scan_fanout $net]
    set next {}
    set outputs {}
    dict for {reached_net parity} $reached {
      foreach bterm [$reached_net getBTerms] {
        if { [string match {scan_out\[*\]} [$bterm getName]] } {
          lappend outputs [list [$bterm getName] $parity]
        }
      }
      foreach iterm [$reached_net getITerms] {
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend next [list [$iterm getInst] $parity]
        }
      }
    }
    if { [llength $outputs] == 1 && [llength $next] == 0 } {
      lassign [lindex $outputs 0] output parity
      return [list $output $flops [expr { $inverters + $parity }]]
    }
    if { [llength $outputs] != 0 || [llength $next] != 1 } {
      break
    }
    lassign [lindex $next 0] flop parity
    if { [dict exists $seen [$flop getName]] } {
      break
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    incr inverters $parity
    set net [[$flop findITerm QN] getNet]
  }
  return [list {} $flops $inverters]
}

# Chains are traced from each scan_in port through buffers and inverters, so the report still
# holds after repair has buffered the chain nets. The scan flop has only QN, so every flop and
# every inverter of a chain inverts once. A bit shifted in at scan_in leaves at scan_out
# inverted once per flop and inverter of the chain, and the flop at position k (1 at scan_in)
# holds it inverted once per element ahead of it. Patterns are loaded and unloaded through
# that parity.
proc scan_check_chains { block chain_count report_path } {
  set problems {}
  set lengths {}
  set lines [list [format "%-12s %-13s %6s %10s %11s %6s  %s" \
    chain scan_out flops inverters inversions parity "last flop"]]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set port_name "scan_in\[$chain\]"
    lassign [scan_trace_chain $block $port_name] output flops inverters
    set count [llength $flops]
    lappend lengths $count
    set last [expr { $count > 0 ? [[lindex $flops end] getName] : "-" }]
    set inversions [expr { $count + $inverters }]
    lappend lines [format "%-12s %-13s %6d %10d %11d %6s  %s" $port_name \
      [expr { $output eq "" ? "broken" : $output }] $count $inverters $inversions \
      [expr { $inversions % 2 ? "odd" : "even" }] $last]
    if { $output ne "scan_out\[$chain\]" } {
      lappend problems "$port_name reaches [expr { $output eq "" ? "no scan_out" : $output }] after $count flops"
    }
    if { [string match "*first_stage*" $last] } {
      lappend problems "$port_name ends on the synchronizer stage $last"
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr { $longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0 }]
  if { $spread > 5.0 } {
    lappend problems [format "chains differ by %.1f%% (%d to %d flops)" $spread $shortest $longest]
  }
  lappend lines "" [format "%d chains, %d to %d flops, spread %.2f%%" $chain_count $shortest $longest $spread]

  set channel [open $report_path w]
  puts $channel [join $lines "\n"]
  close $channel
  return $problems
}
