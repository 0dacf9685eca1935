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
# before the tree is built. After it, each macro gets a buffer of its own beside its pins,
# driven from the net that feeds the leaf buffer nearest to it, so that it sits at the depth
# of the registers. A leaf net alone can't take them, since each clock pin loads 25 fF.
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
      puts [format "%s clocked beside %s, at the depth of %s" $inst_name [$leaf getName] [$best getName]]
    }
    $iterm connect [dict get $buffers $inst_name]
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
