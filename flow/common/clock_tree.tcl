proc clock_is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# the root net of a clock net, through buffers and inverters only; NULL behind any other cell
proc clock_root_net { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![clock_is_repeater [$driver getInst]] } {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return NULL
    }
  }
  return $net
}

# register clock pins by the name of their root net
proc clock_register_pins { } {
  set pins [dict create]
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock_pin getNet] eq "NULL" } {
      continue
    }
    set net [$clock_pin getNet]
    if { ![dict exists $roots [$net getName]] } {
      set root [clock_root_net $net]
      dict set roots [$net getName] [expr { $root eq "NULL" ? "" : [$root getName] }]
    }
    set root_name [dict get $roots [$net getName]]
    if { $root_name ne "" } {
      dict lappend pins $root_name $clock_pin
    }
  }
  return $pins
}

proc clock_place_near { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The tree builder gives macros a tree of their own, which arrives far from the registers' and
# costs hold buffers on every macro input. Their clock pins are therefore taken off the clock
# before the tree is built. After it, each macro gets a buffer of its own beside its pins, at the
# depth of the leaf buffer nearest to it: the buffer is fed beside the net that feeds that leaf
# (split_macro_branches), so that the macro sits at the depth of the registers. A leaf net alone
# can't take them, since each clock pin loads 25 fF.
proc macro_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc detach_macro_clocks { } {
  global macro_clock_roots
  set macro_clock_roots {}
  foreach iterm [macro_clock_pins] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    lappend macro_clock_roots [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "macro clock pins taken off their clocks: [llength $macro_clock_roots]"
}

proc attach_macro_clocks { } {
  global macro_clock_roots
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set registers [clock_register_pins]

  set buffers [dict create]
  set branches [dict create]
  foreach entry $macro_clock_roots {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y

    if { ![dict exists $buffers $inst_name] } {
      set best {}
      set best_distance {}
      foreach clock_pin [dict get $registers $root_name] {
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $clock_pin
          set best_distance $distance
        }
      }
      set leaf [[[$best getNet] getFirstOutput] getInst]
      set parent [[$leaf findITerm A] getNet]
      regexp {_ASAP7_75t_([A-Z]+)$} [[$leaf getMaster] getName] -> flavor
      set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_$flavor] "${inst_name}_clock_buffer"]
      clock_place_near $buffer [expr { $x + $dbu }] $y
      [$buffer findITerm A] connect $parent
      set net [odb::dbNet_create $block "${inst_name}_clock"]
      [$buffer findITerm Y] connect $net
      $net setSigType CLOCK
      dict set buffers $inst_name $net
      dict lappend branches [$parent getName] $buffer
      puts [format "%s clocked beside %s, at the depth of %s" $inst_name [$leaf getName] [$best getName]]
    }
    $iterm connect [dict get $buffers $inst_name]
  }
  split_macro_branches $branches
}

# slew of a clock pin, the larger of rise and fall, over the corners of the session
proc clock_pin_slew { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\]} $name]]
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

proc clock_net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr { max($worst, [clock_pin_slew $iterm]) }]
  }
  return $worst
}

# Several macros may take their buffers from one net above a leaf, which the tree builder sized for its
# own loads alone. The macro buffers of each such net therefore go onto a net of their own, driven by a copy
# of that net's driver beside it and fed from the same net as that driver: they stay at the registers'
# depth, and the tree's nets keep the loads that it sized them for. Each copy is sized up, in the order of
# drive, until its net's slew is within the tree's own target (CTS_ARGS -max_slew) at the slow corner with
# placement parasitics, which keeps the routed slew under the constraints' clock-path limit.
proc split_macro_branches { branches } {
  set drivers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set block [ord::get_db_block]
  set db [ord::get_db]
  if { ![regexp -- {-max_slew\s+([0-9.]+)} $::env(CTS_ARGS) -> target] } {
    utl::error FLW 949 "macro branch: CTS_ARGS gives the tree no -max_slew"
  }
  set copies {}
  dict for {parent_name macro_buffers} $branches {
    set parent [$block findNet $parent_name]
    set output [$parent getFirstOutput]
    if { $output eq "NULL" || ![clock_is_repeater [$output getInst]] } {
      puts "macro branch: $parent_name has no repeater driver and keeps its [llength $macro_buffers] macro buffers"
      continue
    }
    set driver [$output getInst]
    set feed [[$driver findITerm A] getNet]
    if { $feed eq "NULL" } {
      puts "macro branch: the driver of $parent_name has no input net, and the net keeps its [llength $macro_buffers] macro buffers"
      continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "${parent_name}_macro_driver"]
    lassign [$driver getLocation] driver_x driver_y
    clock_place_near $copy [expr { $driver_x + [[$driver getMaster] getWidth] }] $driver_y
    set net [odb::dbNet_create $block "${parent_name}_macro"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $net
    foreach buffer $macro_buffers {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $net
    }
    lappend copies [list $copy $net $parent $feed]
  }
  if { ![llength $copies] } {
    return
  }

  estimate_parasitics -placement
  foreach entry $copies {
    lassign $entry copy net parent feed
    regexp {^(BUF[a-z0-9]+)_ASAP7_75t_([A-Z]+)$} [[$copy getMaster] getName] -> kind flavor
    set index [lsearch -exact $drivers $kind]
    set slew [clock_net_slew $net]
    while { $slew > $target && $index >= 0 && $index < [llength $drivers] - 1 } {
      incr index
      $copy swapMaster [$db findMaster "[lindex $drivers $index]_ASAP7_75t_$flavor"]
      estimate_parasitics -placement
      set slew [clock_net_slew $net]
    }
    set loads [expr { [llength [$net getITerms]] - 1 }]
    puts [format "macro branch %s: %s driving %d macro buffers, slew %.1f; its tree net %s %.1f, feed %s %.1f" \
      [$net getName] [[$copy getMaster] getName] $loads $slew [$parent getName] [clock_net_slew $parent] \
      [$feed getName] [clock_net_slew $feed]]
    if { $slew > $target } {
      utl::warn FLW 948 [format "macro branch %s reaches %.1f ps of slew with its largest driver" [$net getName] $slew]
    }
  }
}

# mean latency of the registers under a root at the slow corner, in the time unit of the session
proc clock_mean_latency { pins } {
  set total 0.0
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set total [expr { $total + [get_property [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\]} $name]] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Registers of two clock ports that one clock drives in the test modes must leave the tree
# together, or every path between them needs hold buffers. Buffers go in at the early port until
# its mean latency is within half a buffer of the other's.
proc balance_clock_root { early_port late_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set registers [clock_register_pins]
  set early_pins [dict get $registers $early_port]
  set late_pins [dict get $registers $late_port]
  set port [$block findBTerm $early_port]
  lassign [$port getFirstPinLocation] found x y
  set core [$block getCoreArea]

  set step 0.0
  for { set count 0 } { $count < 24 } { incr count } {
    estimate_parasitics -placement
    set early [clock_mean_latency $early_pins]
    set late [clock_mean_latency $late_pins]
    puts [format "%s registers %.1f, %s registers %.1f" $early_port $early $late_port $late]
    if { $count > 0 } {
      set step [expr { ($early - $last) }]
    }
    set last $early
    if { $late - $early < $step / 2 || ($count > 0 && $step <= 0) } {
      break
    }

    set root [$port getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "${early_port}_delay_$count"]
    clock_place_near $buffer [expr { [$core xMax] - 4 * [[$buffer getMaster] getWidth] }] $y
    set net [odb::dbNet_create $block "${early_port}_delayed_$count"]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
  }
  puts "$early_port delayed by $count buffers"
}
