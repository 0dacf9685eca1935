proc top_clock_is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# the net above a clock net through buffers and inverters, where a port, a mux or a gate drives it
proc top_clock_root { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![top_clock_is_repeater [$driver getInst]] } {
      return $net
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if { $above eq "NULL" } {
      return $net
    }
    set net $above
  }
  return $net
}

# register and latch clock pins by the name of their root net
proc top_clock_sinks { } {
  set sinks [dict create]
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock] \
        || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set net [$clock_pin getNet]
    if { ![dict exists $roots [$net getName]] } {
      dict set roots [$net getName] [[top_clock_root $net] getName]
    }
    dict lappend sinks [dict get $roots [$net getName]] $clock_pin
  }
  return $sinks
}

# The tree builder puts the register files on a macro tree of their own, which arrives far from
# the registers' and costs hold buffers on every input. Their clock pins are taken off before the
# tree is built, and each gets a buffer of its own afterwards, fed from the net above the leaf
# buffer nearest to it, so that it sits at the depth of the registers. The slices keep their pins:
# their clocks are aligned after the tree.
proc detach_buffer_clocks { } {
  global buffer_clock_roots
  set buffer_clock_roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match fakeregfile_* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
        continue
      }
      lappend buffer_clock_roots [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "register file clock pins taken off their clocks: [llength $buffer_clock_roots]"
}

proc attach_buffer_clocks { } {
  global buffer_clock_roots
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set sinks [top_clock_sinks]

  set buffers [dict create]
  foreach entry $buffer_clock_roots {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y

    set key "$inst_name $root_name"
    if { ![dict exists $buffers $key] } {
      set best {}
      set best_distance {}
      foreach clock_pin [dict get $sinks $root_name] {
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $clock_pin
          set best_distance $distance
        }
      }
      set leaf [[[$best getNet] getFirstOutput] getInst]
      set parent [[$leaf findITerm A] getNet]
      if { ![top_clock_is_repeater $leaf] || $parent eq "NULL" } {
        set parent [$best getNet]
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] "${inst_name}_${pin_name}_buffer"]
      $buffer setLocation [expr { $x + $dbu }] $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $parent
      set net [odb::dbNet_create $block "${inst_name}_${pin_name}_clock"]
      [$buffer findITerm Y] connect $net
      $net setSigType CLOCK
      dict set buffers $key $net
      puts [format "%s/%s clocked beside %s" $inst_name $pin_name [$best getName]]
    }
    $iterm connect [dict get $buffers $key]
  }
}

# Mean insertion delay of the slice from its Liberty: the mean of the min and max clock tree
# paths of the clk pin, rising, at the given input slew.
proc slice_clock_insertion { lib_path slew } {
  set channel [open $lib_path]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if { $start < 0 } {
    set start [string first {pin (clk)} $text]
  }
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set pattern "lu_table_template\\($template\\)"
    append pattern {\s*\{[^\}]*index_1\("([^"]*)"\)}
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for { set i 0 } { $i < [llength $index] - 1 } { incr i } {
      set low [lindex $index $i]
      set high [lindex $index [expr { $i + 1 }]]
      if { $slew <= $high } {
        set fraction [expr { ($slew - $low) / double($high - $low) }]
        set value [expr { [lindex $values $i] + $fraction * ([lindex $values [expr { $i + 1 }]] - [lindex $values $i]) }]
        break
      }
    }
    set total [expr { $total + $value }]
  }
  return [expr { $total / 2.0 }]
}

proc top_pin_name { iterm } {
  return [string map {\\ \\\\ [ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc top_mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [get_property [get_pins [top_pin_name $iterm]] arrival_max_rise] }]
  }
  return [expr { $total / [llength $iterms] }]
}

# the root net with the most registers, which the core clock mux of the top drives
proc top_core_clock_root { sinks } {
  set best ""
  dict for {root pins} $sinks {
    if { $best eq "" || [llength $pins] > [llength [dict get $sinks $best]] } {
      set best $root
    }
  }
  return $best
}

# Each slice's own tree takes its insertion delay after its clk pin, so the top delivers clk to
# that pin early by as much. Buffers go in at the output of the slice's clock mux until the mean
# arrival at its registers, from the Liberty's clock tree paths, is within half a buffer of the
# top's own registers. After the tree, the slice's clk pin and the ring clock mux hang on leaf
# buffers of their own below the mux output, so the buffers delay clk alone; balance_ring_clocks
# then aligns the ring_clk pin in the test modes.
proc align_slice_clocks { lib_path } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_clk]
  set sinks [top_clock_sinks]
  set core_pins [dict get $sinks [top_core_clock_root $sinks]]

  set slices {}
  foreach slice [$block getInsts] {
    if { [[$slice getMaster] getName] eq "qpc_slice" } {
      lappend slices [$slice getName]
    }
  }
  foreach inst [lsort $slices] {
    set slice [$block findInst $inst]
    set clock_pin [$slice findITerm clk]
    set step 0.0
    set last 0.0
    for { set count 0 } { $count < 16 } { incr count } {
      estimate_parasitics -placement
      set top [top_mean_arrival $core_pins]
      set pin [get_pins [top_pin_name $clock_pin]]
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      set slice_mean [expr { $arrival + [slice_clock_insertion $lib_path $slew] }]
      puts [format "%s: top registers %.1f, slice clk pin %.1f, slice registers %.1f" $inst $top $arrival $slice_mean]
      if { $count > 0 } {
        set step [expr { $slice_mean - $last }]
      }
      set last $slice_mean
      if { $top - $slice_mean < $step / 2 || ($count > 0 && $step <= 0) } {
        break
      }

      set net [$clock_pin getNet]
      set driver [$net getFirstOutput]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "${inst}_clock_delay_$count"]
      lassign [[$driver getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block "${inst}_clock_delayed_$count"]
      $delayed setSigType CLOCK
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          $iterm disconnect
          $iterm connect $delayed
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
    }
    puts "$inst clock delayed by $count buffers"
  }
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_clk]
}

# the net above through repeaters and the inversions on the way
proc top_clock_depth { net } {
  set inversions 0
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![top_clock_is_repeater [$driver getInst]] } {
      break
    }
    if { [regexp {INV} [[[$driver getInst] getMaster] getName]] } {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [$net getName] $inversions]
}

# The tree builder balances the registers behind a clock gate, or behind the ring clock mux,
# against the free ones only coarsely. A gate whose registers' mean arrival lies more than 20 ps
# from the free registers' moves its clock input to a nearby net of the core tree whose arrival
# makes up the difference. Capture mode is timed, where the ring clock mux passes the core clock.
proc clock_net_arrival { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  return [get_property [get_pins [top_pin_name $driver]] arrival_max_rise]
}

proc balance_clock_gates { } {
  set block [ord::get_db_block]
  foreach port {test_mode scan_en ring_clk scan_clk} value {1 0 0 0} {
    set_case_analysis $value [get_ports $port]
  }
  estimate_parasitics -placement
  set sinks [top_clock_sinks]
  set core_root [top_core_clock_root $sinks]
  set core [top_mean_arrival [dict get $sinks $core_root]]

  # nets of the core tree with their arrival and inversions
  set taps {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" && [$net getName] ne $core_root } {
      continue
    }
    lassign [top_clock_depth $net] root inversions
    set arrival [clock_net_arrival $net]
    if { $root eq $core_root && $arrival ne "" } {
      lappend taps [list $net $arrival [expr { $inversions % 2 }]]
    }
  }

  set moved 0
  set used [dict create]
  dict for {root pins} $sinks {
    set driver [[$block findNet $root] getFirstOutput]
    if { $root eq $core_root || $driver eq "NULL" } {
      continue
    }
    set gate [$driver getInst]
    set tap ""
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
          && [lindex [top_clock_depth [$iterm getNet]] 0] eq $core_root } {
        set tap $iterm
      }
    }
    if { $tap eq "" } {
      continue
    }
    set mean [top_mean_arrival $pins]
    if { abs($mean - $core) < 20.0 } {
      continue
    }
    set tap_arrival [get_property [get_pins [top_pin_name $tap]] arrival_max_rise]
    set parity [expr { [lindex [top_clock_depth [$tap getNet]] 1] % 2 }]
    set target [expr { $tap_arrival - ($mean - $core) }]
    lassign [$gate getLocation] gate_x gate_y

    # a net nearby is preferred, at 1 ps for 2 um of wire, and each net takes one gate
    set best [$tap getNet]
    set best_cost [expr { abs($tap_arrival - $target) }]
    foreach entry $taps {
      lassign $entry net arrival inversions
      if { $inversions != $parity || [dict exists $used [$net getName]] } {
        continue
      }
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set distance [expr { (abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron]) }]
      set cost [expr { abs($arrival - $target) + $distance / 2.0 }]
      if { $cost < $best_cost } {
        set best $net
        set best_cost $cost
      }
    }
    if { [$best getName] ne [[$tap getNet] getName] } {
      $tap disconnect
      $tap connect $best
      dict set used [$best getName] 1
      incr moved
      puts [format "%s: %d registers at %.1f against %.1f, clock moved from %.1f to %s" [$gate getName] \
        [llength $pins] $mean $core $tap_arrival [$best getName]]
    }
  }
  estimate_parasitics -placement
  puts "clock gates moved: $moved"
  foreach port {test_mode scan_en ring_clk scan_clk} {
    unset_case_analysis [get_ports $port]
  }
}

# In the test modes the ring clock mux passes the slice's core clock, so both of the slice's clock
# pins take one clock, and the scan hops and capture paths between the slice's clk and ring_clk
# trees have the hold margin that the slice's own layout left them with its two pins driven alike.
# align_slice_clocks delays the clk pin alone, which left the clk pin up to 24 ps (FF) after the
# ring_clk pin and broke hold from the ring_clk tree to the clk tree in the flat timing check, by
# 6.7 ps. The hops the other way, from the clk tree to the ring_clk tree, are the tighter ones
# inside the slice (7.9 ps against 12.6 ps on a slice whose clk pin came 7 ps after its ring_clk
# pin at FF), so the ring_clk pin must not come after the clk pin. Buffers go in ahead of the ring
# clock mux's test input, which only the test modes use, as long as the ring_clk pin's early
# arrival, which is the fast corner's, stays at or before the clk pin's in capture mode.
proc top_clock_mux_of { net } {
  set driver [$net getFirstOutput]
  while { $driver ne "NULL" && [top_clock_is_repeater [$driver getInst]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return $driver
}

# gap of the clk pin after the ring_clk pin, early and late
proc slice_pin_gaps { inst } {
  estimate_parasitics -placement
  set clock [get_pins $inst/clk]
  set ring [get_pins $inst/ring_clk]
  return [list \
    [expr { [get_property $clock arrival_min_rise] - [get_property $ring arrival_min_rise] }] \
    [expr { [get_property $clock arrival_max_rise] - [get_property $ring arrival_max_rise] }]]
}

proc balance_ring_clocks { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach port {test_mode scan_en ring_clk scan_clk} value {1 0 0 0} {
    set_case_analysis $value [get_ports $port]
  }
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "qpc_slice" } {
      lappend slices [$inst getName]
    }
  }
  foreach inst [lsort $slices] {
    set slice [$block findInst $inst]
    set core_root [[top_clock_root [[$slice findITerm clk] getNet]] getName]
    set mux [top_clock_mux_of [[$slice findITerm ring_clk] getNet]]
    if { $mux eq "NULL" } {
      error "$inst: no ring clock mux drives its ring_clk pin"
    }
    set test_input ""
    foreach iterm [[$mux getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
          && [[top_clock_root [$iterm getNet]] getName] eq $core_root } {
        set test_input $iterm
      }
    }
    if { $test_input eq "" } {
      error "$inst: the ring clock mux [[$mux getInst] getName] takes no input from the core clock"
    }
    lassign [[$mux getInst] getLocation] x y
    set gaps [slice_pin_gaps $inst]
    puts [format "%s: clk pin after ring_clk by %.1f ps early and %.1f ps late" $inst {*}$gaps]
    set count 0
    while { [lindex $gaps 0] > 0 && $count < 4 } {
      set net [$test_input getNet]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "${inst}_ring_clock_delay_$count"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block "${inst}_ring_clock_delayed_$count"]
      $delayed setSigType CLOCK
      $test_input disconnect
      $test_input connect $delayed
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      set next [slice_pin_gaps $inst]
      if { [lindex $next 0] < 0 } {
        $test_input disconnect
        $test_input connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        puts [format "%s: one more buffer would leave %.1f ps early and %.1f ps late" $inst {*}$next]
        break
      }
      set gaps $next
      incr count
      puts [format "%s: %d buffers leave %.1f ps early and %.1f ps late" $inst $count {*}$gaps]
    }
    puts "$inst ring clock test input delayed by $count buffers"
  }
  estimate_parasitics -placement
  foreach port {test_mode scan_en ring_clk scan_clk} {
    unset_case_analysis [get_ports $port]
  }
}
