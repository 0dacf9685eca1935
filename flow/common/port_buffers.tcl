# Port buffers
# The flow buffers every port ahead of global placement, but the timing-driven placer may take an input
# buffer out again and leave the port on a gate (the top's res_ready on an AND3 and a hold buffer), and the
# repair after the tree took out the buffer put back here. Any port whose net meets a cell other than one
# buffer gets a buffer of its own again, placed at the port, and every port buffer is then kept as it is.

proc port_buffer_master { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_bare_ports { buffer_cell skipped } {
  set block [ord::get_db_block]
  set count 0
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
    if { $io eq "INPUT" } {
      if { [llength $cells] == 0 || ([llength $cells] == 1 && [port_buffer_master [lindex $cells 0]]) } {
        continue
      }
    } elseif { $io eq "OUTPUT" } {
      set driver [$net getFirstOutput]
      if { [llength $cells] == 1 && $driver ne "NULL" && [port_buffer_master [$driver getInst]] } {
        continue
      }
    } else {
      continue
    }
    set box [$bterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    if { $io eq "INPUT" } {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer_$count -net_name port_buffer_net_$count
    } else {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] -location $location \
        -buffer_name port_buffer_$count -net_name port_buffer_net_$count
    }
    puts "port buffer: $name ($io) met [llength $cells] cells with no buffer of its own"
    incr count
  }
  puts "port buffers added: $count"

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
