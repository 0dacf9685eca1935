source [file join [file dirname [info script]] scan_chains.tcl]

proc top_scan_place { inst x y } {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a buffer beside a port: an input port's buffer drives a new net, an output port's is driven by net
proc top_scan_port_buffer { block port_name direction { net "" } } {
  set db [ord::get_db]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block $port_name]
    $bterm connect $port_net
  }
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "${name}_buffer"]
  lassign [$bterm getFirstPinLocation] found x y
  top_scan_place $buffer $x $y
  if { $direction eq "in" } {
    set net [odb::dbNet_create $block "${name}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  return $net
}

# The RTL wires each slice's scan inputs to the top's scan inputs and ties the scan outputs low. The slice
# pins are taken off those nets, and the ties, and the buffers that synthesis or placement put between a port or
# a tie and a slice pin, go with every net that then drives nothing.
proc top_scan_remove_ties { block slices } {
  set loose_nets [dict create]
  foreach slice $slices {
    foreach iterm [$slice getITerms] {
      if { [regexp {^scan_in\[[0-9]+\]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
        dict set loose_nets [[$iterm getNet] getName] 1
        $iterm disconnect
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if { ![string match {scan_out\[*\]} [$bterm getName]] || [$bterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match TIE* $master_name] } {
      $driver disconnect
    } elseif { [string match BUF* $master_name] } {
      set input [[$inst findITerm A] getNet]
      if { $input ne "NULL" && [$input getFirstOutput] ne "NULL" \
          && [string match TIE* [[[[$input getFirstOutput] getInst] getMaster] getName]] } {
        dict set loose_nets [$input getName] 1
        odb::dbInst_destroy $inst
      }
    }
  }
  # a net that only its driver touches goes with that driver, a tie or a repeater; a repeater's input net is
  # then looked at in turn, up to a port's net, which stays
  set removed 0
  set pending [dict keys $loose_nets]
  while { [llength $pending] > 0 } {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if { $net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0 } {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match TIE* $master_name] } {
      odb::dbInst_destroy $inst
    } elseif { [top_scan_is_repeater $master_name] } {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if { $input ne "NULL" } {
        lappend pending [$input getName]
      }
    } else {
      utl::error FLW 947 "net $name of a slice scan input is driven by [$inst getName] ($master_name)"
    }
    odb::dbNet_destroy $net
    incr removed
  }
  puts "scan ties and buffers removed: $removed"
}

# Stitches the top's chains after global placement. Group 0 has chains_per_group chains of the
# top's own flops. Chain k of slice u_sliceN (group N + 1) is scan_in[8N + 8 + k], a top flop, a
# lockup latch on the top's clock, the slice's own chain k, a second top flop and
# scan_out[8N + 8 + k], so every scan port is timed against the top's shift clock.
proc top_scan_stitch { chains_per_group report_path slice_chains_path } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set slice_table [slice_chain_table $slice_chains_path]

  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "qpc_slice" } {
      lappend slices [list [$inst getName] $inst]
    }
  }
  set slices [lmap entry [lsort -index 0 $slices] { lindex $entry 1 }]
  if { [llength $slices] != 4 } {
    utl::error FLW 943 "expected four slices, found [llength $slices]"
  }
  top_scan_remove_ties $block $slices

  # flops, a synchronizer's two stages as one unit
  # The first stage of a two-flop synchronizer is followed on its chain by its own second stage,
  # so no chain ends on it and its output reaches no other register.
  set units {}
  set paired [dict create]
  foreach inst [$block getInsts] {
    if { [$inst findITerm SI] eq "NULL" || [dict exists $paired [$inst getName]] } {
      continue
    }
    set members [list $inst]
    if { [string match "*first_stage*" [$inst getName]] } {
      set second [$block findInst [string map {first_stage data_out} [$inst getName]]]
      if { $second eq "NULL" || [$second findITerm SI] eq "NULL" } {
        utl::error FLW 944 "no scan second stage beside [$inst getName]"
      }
      lappend members $second
      dict set paired [$second getName] 1
    } elseif { [string match "*data_out*" [$inst getName]] \
        && [$block findInst [string map {data_out first_stage} [$inst getName]]] ne "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $members]
  }

  # slice chains
  # Each takes the free single flop nearest to its scan_in port as its head, with the lockup
  # latch beside it, and the one nearest to its scan_out port as its tail. In the functional
  # and capture modes the scan ports keep the payload bus's budgets, so the long wires to and
  # from the slice go behind the head's latch and ahead of the tail, where they have a period.
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  foreach slice $slices {
    regexp {([0-9]+)$} [$slice getName] -> number
    for { set bit 0 } { $bit < $chains_per_group } { incr bit } {
      set chain [expr { ($number + 1) * $chains_per_group + $bit }]
      set ends {}
      foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        lassign [[$block findBTerm $port] getFirstPinLocation] found x y
        set best -1
        set best_distance 0
        set index 0
        foreach unit $units {
          if { [llength [lindex $unit 2]] == 1 } {
            set distance [expr { abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y) }]
            if { $best < 0 || $distance < $best_distance } {
              set best $index
              set best_distance $distance
            }
          }
          incr index
        }
        lappend ends [lindex $units $best 2 0]
        set units [lreplace $units $best $best]
      }
      lassign $ends head tail

      set net [top_scan_port_buffer $block "scan_in\[$chain\]" in]
      [$head findITerm SI] disconnect
      [$head findITerm SI] connect $net

      set latch [odb::dbInst_create $block $latch_master "[$slice getName]_scan_${bit}_lockup"]
      lassign [$head getLocation] x y
      top_scan_place $latch $x $y
      [$latch findITerm D] connect [[$head findITerm QN] getNet]
      [$latch findITerm CLK] connect [[$head findITerm CLK] getNet]
      set net [odb::dbNet_create $block "[$slice getName]_scan_in_${bit}"]
      [$latch findITerm Q] connect $net
      [$slice findITerm "scan_in\[$bit\]"] connect $net

      set slice_output [$slice findITerm "scan_out\[$bit\]"]
      set net [$slice_output getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$slice getName]_scan_out_${bit}"]
        $slice_output connect $net
      }
      [$tail findITerm SI] disconnect
      [$tail findITerm SI] connect $net

      top_scan_port_buffer $block "scan_out\[$chain\]" out [[$tail findITerm QN] getNet]
    }
  }

  # top chains
  # The flops are cut into columns of equal count from west to east. Each column is walked in
  # strips from south to north, alternately eastward and westward, so that every chain runs
  # from the scan inputs on the south edge to the scan outputs on the north edge.
  set flop_count 0
  foreach unit $units {
    incr flop_count [llength [lindex $unit 2]]
  }
  set columns {}
  set column {}
  set filled 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend column $unit
    incr filled [llength [lindex $unit 2]]
    if { [llength $columns] < $chains_per_group - 1 \
        && $filled >= ([llength $columns] + 1) * $flop_count / $chains_per_group } {
      lappend columns $column
      set column {}
    }
  }
  lappend columns $column

  for { set chain 0 } { $chain < $chains_per_group } { incr chain } {
    set column [lsort -integer -index 1 [lindex $columns $chain]]
    set size [llength $column]
    set strips [expr { max(1, $size / 24) }]
    set net [top_scan_port_buffer $block "scan_in\[$chain\]" in]
    for { set strip 0 } { $strip < $strips } { incr strip } {
      set first [expr { $strip * $size / $strips }]
      set last [expr { ($strip + 1) * $size / $strips - 1 }]
      set direction [expr { $strip % 2 ? "-decreasing" : "-increasing" }]
      foreach unit [lsort -integer $direction -index 0 [lrange $column $first $last]] {
        foreach flop [lindex $unit 2] {
          [$flop findITerm SI] disconnect
          [$flop findITerm SI] connect $net
          set net [[$flop findITerm QN] getNet]
        }
      }
    }
    top_scan_port_buffer $block "scan_out\[$chain\]" out $net
  }
  global_connect

  set group_count [expr { [llength $slices] + 1 }]
  set problems [top_scan_check $block $group_count $chains_per_group $report_path $slice_table]
  if { [llength $problems] > 0 } {
    utl::error FLW 945 "scan chains: [join $problems {; }]"
  }
  puts "scan chains stitched: [expr { $group_count * $chains_per_group }] chains, see $report_path"
}
