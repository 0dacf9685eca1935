source [file join [file dirname [info script]] scan_trace.tcl]

# the clock port behind a flop's clock pin, through clock gates and repeaters, before the tree is built
proc scan_clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 8 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$driver_inst findITerm A]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# A chain's scan input is timed on clk. A chain that started on a ring_clk flop would put that port on a
# crossing into ring_clk, whose delay bound in functional mode must also carry the hold padding that shift
# mode needs ahead of the later ring tree (3 to 19 ps left at SS on the five chains that did). So the
# clk flop nearest the front among a chain's first units moves to the front.
proc scan_clk_first { order_units lookahead } {
  set limit [expr { min($lookahead, [llength $order_units]) }]
  for { set index 0 } { $index < $limit } { incr index } {
    set members [lindex $order_units $index 2]
    if { [llength $members] == 1 && [scan_clock_root [lindex $members 0]] eq "clk" } {
      if { $index == 0 } {
        return $order_units
      }
      set unit [lindex $order_units $index]
      return [linsert [lreplace $order_units $index $index] 0 $unit]
    }
  }
  utl::error FLW 933 "no clk flop among the first $limit units of a chain"
}

# stitches the scan flops of a globally placed block into chain_count chains, from scan_in[k]
# to scan_out[k], each through one band of the core
proc scan_stitch { chain_count report_path } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # flops, a synchronizer's two stages as one unit
  # The first stage of a two-flop synchronizer is followed on its chain by its own second stage,
  # so no chain ends on it and its output reaches no other register.
  set units {}
  set paired [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    if { [$inst findITerm SI] eq "NULL" || [dict exists $paired [$inst getName]] } {
      continue
    }
    set members [list $inst]
    if { [string match "*first_stage*" [$inst getName]] } {
      set second [$block findInst [string map {first_stage data_out} [$inst getName]]]
      if { $second eq "NULL" || [$second findITerm SI] eq "NULL" } {
        utl::error FLW 931 "no scan second stage beside [$inst getName]"
      }
      lappend members $second
      dict set paired [$second getName] 1
    } elseif { [string match "*data_out*" [$inst getName]] \
        && [$block findInst [string map {data_out first_stage} [$inst getName]]] ne "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $members]
    incr flop_count [llength $members]
  }

  # bands of equal flop count from south to north, chain 0 in the south one
  set units [lsort -integer -index 1 $units]
  set bands {}
  set band {}
  set filled 0
  set chain 0
  foreach unit $units {
    lappend band $unit
    incr filled [llength [lindex $unit 2]]
    if { $chain < $chain_count - 1 && $filled >= ($chain + 1) * $flop_count / $chain_count } {
      lappend bands $band
      set band {}
      incr chain
    }
  }
  lappend bands $band

  # each band is walked in an even number of strips, alternately westward and eastward, so
  # every chain starts and ends on the east side, where the scan ports are
  set strips_per_band 6
  set orders {}
  foreach band $bands {
    set ordered_units {}
    set size [llength $band]
    for { set strip 0 } { $strip < $strips_per_band } { incr strip } {
      set first [expr { $strip * $size / $strips_per_band }]
      set last [expr { ($strip + 1) * $size / $strips_per_band - 1 }]
      set direction [expr { $strip % 2 ? "-increasing" : "-decreasing" }]
      lappend ordered_units {*}[lsort -integer $direction -index 0 [lrange $band $first $last]]
    }
    set order {}
    foreach unit [scan_clk_first $ordered_units 64] {
      lappend order {*}[lindex $unit 2]
    }
    lappend orders $order
  }

  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set core [$block getCoreArea]
  set x_port [expr { [$core xMax] - [$buffer_master getWidth] }]

  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # port buffer of scan_in
    set input_net [$scan_in getNet]
    lassign [$scan_in getFirstPinLocation] found x y
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_buffer"]
    $buffer setLocation $x_port $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $net

    foreach flop [lindex $orders $chain] {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # the tie cell that held scan_out low goes, and a port buffer drives it
    set output_net [$scan_out getNet]
    foreach iterm [$output_net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    lassign [$scan_out getFirstPinLocation] found x y
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
    $buffer setLocation $x_port $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
  }
  global_connect

  set problems [scan_check_chains $block $chain_count $report_path]
  if { [llength $problems] > 0 } {
    utl::error FLW 932 "scan chains: [join $problems {; }]"
  }
  puts "scan chains stitched: $flop_count flops in $chain_count chains, see $report_path"
}
