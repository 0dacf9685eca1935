proc top_scan_is_repeater { master_name } {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc top_scan_is_inverter { master_name } {
  return [regexp {^(INV|CKINV)} $master_name]
}

# the slice's chains from its own chain list: chain number -> {flops inversions}
proc slice_chain_table { path } {
  set table [dict create]
  set channel [open $path]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^scan_in\[([0-9]+)\]\s+scan_out\[([0-9]+)\]\s+([0-9]+)\s+[0-9]+\s+([0-9]+)} \
        $line -> chain_in chain_out flops inversions] } {
      if { $chain_in != $chain_out } {
        utl::error FLW 941 "slice chain scan_in\[$chain_in\] ends at scan_out\[$chain_out\]"
      }
      dict set table $chain_in [list $flops $inversions]
    }
  }
  close $channel
  if { [dict size $table] == 0 } {
    utl::error FLW 942 "no chains in $path"
  }
  return $table
}

# nets reachable from net through repeaters, each with its inversions
proc top_scan_fanout { net } {
  set reached [dict create $net 0]
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set parity [dict get $reached $current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A" } {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if { ![top_scan_is_repeater $master_name] } {
        continue
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if { $output eq "NULL" || [dict exists $reached $output] } {
        continue
      }
      dict set reached $output [expr { $parity + [top_scan_is_inverter $master_name] }]
      lappend pending $output
    }
  }
  return $reached
}

# The next element of a chain on a net: a scan flop's SI, a lockup latch's D, a slice's
# scan_in pin or a scan_out port.
proc top_scan_next { net } {
  set found {}
  dict for {reached parity} [top_scan_fanout $net] {
    foreach bterm [$reached getBTerms] {
      if { [string match {scan_out\[*\]} [$bterm getName]] } {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$reached getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        lappend found [list flop $inst $parity]
      } elseif { $pin eq "D" && [string match *_lockup [$inst getName]] } {
        lappend found [list latch $inst $parity]
      } elseif { [[$inst getMaster] getName] eq "qpc_slice" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit] } {
        lappend found [list slice $inst $parity $bit]
      }
    }
  }
  return $found
}

# one chain from a scan_in port:
# {scan_out top_flops latches slice_flops inversions last_top_flop}, scan_out empty where it breaks
proc top_scan_trace { block port_name slice_table } {
  set net [[$block findBTerm $port_name] getNet]
  set flops 0
  set latches 0
  set slice_flops 0
  set inversions 0
  set last "-"
  set seen [dict create]
  while { $net ne "NULL" } {
    set found [top_scan_next $net]
    if { [llength $found] != 1 } {
      break
    }
    lassign [lindex $found 0] kind element parity bit
    incr inversions $parity
    if { $kind eq "port" } {
      return [list $element $flops $latches $slice_flops $inversions $last]
    }
    set key [expr { $kind eq "slice" ? "[$element getName]/$bit" : [$element getName] }]
    if { [dict exists $seen $key] } {
      break
    }
    dict set seen $key 1
    switch $kind {
      flop {
        incr flops
        incr inversions
        set last [$element getName]
        set net [[$element findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$element findITerm Q] getNet]
      }
      slice {
        lassign [dict get $slice_table $bit] count slice_inversions
        incr slice_flops $count
        incr inversions $slice_inversions
        set last "[$element getName]/scan_out\[$bit\]"
        set net [[$element findITerm "scan_out\[$bit\]"] getNet]
      }
    }
  }
  return [list {} $flops $latches $slice_flops $inversions $last]
}

# Every chain is traced from its scan_in port. A bit leaves at scan_out inverted once for every
# scan flop (which has only QN) and every inverter on its way, the slice's flops included, and
# passes the lockup latches and buffers unchanged. The list gives that count and its parity.
proc top_scan_check { block group_count chains_per_group report_path slice_table } {
  set problems {}
  set lines [list [format "%-13s %5s %-14s %9s %7s %11s %6s %10s %6s  %s" \
    chain group scan_out top_flops latches slice_flops flops inversions parity "last flop"]]
  for { set group 0 } { $group < $group_count } { incr group } {
    set lengths {}
    for { set index 0 } { $index < $chains_per_group } { incr index } {
      set chain [expr { $group * $chains_per_group + $index }]
      set port_name "scan_in\[$chain\]"
      lassign [top_scan_trace $block $port_name $slice_table] output flops latches slice_flops inversions last
      set length [expr { $flops + $slice_flops }]
      lappend lengths $length
      lappend lines [format "%-13s %5d %-14s %9d %7d %11d %6d %10d %6s  %s" $port_name $group \
        [expr { $output eq "" ? "broken" : $output }] $flops $latches $slice_flops $length $inversions \
        [expr { $inversions % 2 ? "odd" : "even" }] $last]
      if { $output ne "scan_out\[$chain\]" } {
        lappend problems "$port_name reaches [expr { $output eq "" ? "no scan_out" : $output }]"
      }
      if { [string match "*first_stage*" $last] } {
        lappend problems "$port_name ends on the synchronizer stage $last"
      }
      if { $group > 0 && $latches != 1 } {
        lappend problems "$port_name passes $latches lockup latches"
      }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr { $longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0 }]
    if { $spread > 5.0 } {
      lappend problems [format "group %d chains differ by %.1f%% (%d to %d flops)" $group $spread $shortest $longest]
    }
    lappend summary [format "group %d: %d chains, %d to %d flops, spread %.2f%%" \
      $group $chains_per_group $shortest $longest $spread]
  }
  lappend lines "" {*}$summary

  set channel [open $report_path w]
  puts $channel [join $lines "\n"]
  close $channel
  return $problems
}
