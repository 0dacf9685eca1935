# Port buffers
# The flow buffers every port ahead of global placement, but the timing-driven placer may take an input
# buffer out again and leave the port on a gate (the top's res_ready on an AND3 and a hold buffer), and the
# repair after the tree took out the buffer put back here. Any port whose net meets a cell other than one
# buffer gets a buffer of its own again, placed at the port, and every port buffer is then kept as it is.
# With a reach (um), a port whose one buffer stands farther from its pin than that gets a buffer at the pin as
# well: at the top, the timing-driven placer leaves its rebuffers 50 to 80 um from the event and result pins,
# on the way to the spine, and the port then drives that wire itself. A timing view lumps the wire at the
# pin, and at evt_data[121] (55 um) its hold arc read 5.8 ps optimistic against flat timing at SS.

proc port_buffer_master { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# distance (um) from a pin's centre to the centre of a cell, along x and y
proc port_buffer_distance { inst location dbu } {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  return [expr { abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) }]
}

proc buffer_bare_ports { buffer_cell skipped {reach ""} } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set far 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $skipped $name] >= 0 } {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
    set io [$bterm getIoType]
    set box [$bterm getBBox]
    set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    set reason "met [llength $cells] cells with no buffer of its own"
    if { $io eq "INPUT" } {
      if { [llength $cells] == 0 } {
        continue
      }
      if { [llength $cells] == 1 && [port_buffer_master [lindex $cells 0]] } {
        set distance [port_buffer_distance [lindex $cells 0] $location $dbu]
        if { $reach eq "" || $distance <= $reach } {
          continue
        }
        set reason [format "its buffer [[lindex $cells 0] getName] stands %.1f um from the pin" $distance]
        incr far
      }
    } elseif { $io eq "OUTPUT" } {
      set driver [$net getFirstOutput]
      if { [llength $cells] == 1 && $driver ne "NULL" && [port_buffer_master [$driver getInst]] } {
        set distance [port_buffer_distance [$driver getInst] $location $dbu]
        if { $reach eq "" || $distance <= $reach } {
          continue
        }
        set reason [format "its buffer [[$driver getInst] getName] stands %.1f um from the pin" $distance]
        incr far
      }
    } else {
      continue
    }
    if { $io eq "INPUT" } {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer_$count -net_name port_buffer_net_$count
    } else {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] -location $location \
        -buffer_name port_buffer_$count -net_name port_buffer_net_$count
    }
    puts "port buffer: $name ($io) $reason"
    incr count
  }
  puts "port buffers added: $count, [expr {$count - $far}] at bare ports and $far beside buffers beyond [expr {$reach eq "" ? "no reach" : "$reach um"}]"

  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $skipped [$bterm getName]] >= 0 } {
      continue
    }
    set buffer ""
    if { [$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1 } {
      set buffer [[lindex [$net getITerms] 0] getInst]
    } elseif { [$bterm getIoType] eq "OUTPUT" && [$net getFirstOutput] ne "NULL" } {
      set buffer [[$net getFirstOutput] getInst]
    }
    if { $buffer ne "" && [port_buffer_master $buffer] } {
      $buffer setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers kept as they are: $kept"
}
