set level $::env(LEVEL)
set work $::env(WORK)
file mkdir $work
set failures 0

proc verdict {ok text} {
  global failures level
  if {$ok} {
    puts "PASS $level: $text"
  } else {
    puts "FAIL $level: $text"
    incr failures
  }
}

foreach path [concat $::env(LEFS) [list $::env(DEF)]] {
  if {![file exists $path]} {
    puts "FAIL $level: $path is missing"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
  global dbu
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}
}

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cells by kind, without fill, decap and tap cells
set physical {^(FILLER|DECAP|TAPCELL)}
set cell_count 0
set slvt_count 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp $physical [$master getName]]} continue
  incr cell_count
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [master_area $master]}]
  }
}
if {$cell_count == 0} {
  verdict 0 "no standard cell in $::env(DEF)"
  exit 1
}

# threshold voltage and hold repair
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
verdict [expr {$slvt_share <= 32.0}] [format "SLVT %.1f%% of %d cells, at most 32%%" $slvt_share $cell_count]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$hold_count > 0 ? $hold_share < 10.0 : 1}] \
  [format "hold buffers %.1f%% of %.0f um2 of cells (%d buffers), under 10%%" $hold_share $cell_area $hold_count]
if {$level eq "qpc_slice"} {
  set summary [open $work/qpc_slice.cells w]
  puts $summary "$cell_count $slvt_count $cell_area $hold_area"
  close $summary
} elseif {[file exists $work/qpc_slice.cells]} {
  set summary [open $work/qpc_slice.cells]
  lassign [read $summary] slice_cells slice_slvt slice_area slice_hold
  close $summary
  set total [expr {$cell_count + 4 * $slice_cells}]
  set share [expr {100.0 * ($slvt_count + 4 * $slice_slvt) / $total}]
  verdict [expr {$share <= 32.0}] [format "SLVT %.1f%% of %d cells in the whole hierarchy, at most 32%%" $share $total]
  set total_area [expr {$cell_area + 4 * $slice_area}]
  set share [expr {100.0 * ($hold_area + 4 * $slice_hold) / $total_area}]
  verdict [expr {$share < 10.0}] [format "hold buffers %.1f%% of %.0f um2 of cells in the whole hierarchy, under 10%%" $share $total_area]
} else {
  verdict 0 "slice cell counts $work/qpc_slice.cells missing, check the slice first"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set macro_area 0.0
foreach macro $macros {
  set macro_area [expr {$macro_area + [master_area [$macro getMaster]]}]
}
set core_area [area $core]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "outline %.2f x %.2f um, core %.0f um2, macros %.0f um2, placed utilization %.1f%%" \
  $width $height $core_area $macro_area $placed]

if {$level eq "qpc_slice"} {
  set ratio [expr {$width / $height}]
  verdict [expr {abs($ratio - 1.6) <= 0.08}] [format "outline ratio %.3f, 1.6 within 5%%" $ratio]

  # starting utilization: the synthesized cells, each flop as the scan flop that the floorplan swaps in, the spare
  # cells and the macros over the core
  set synthesized 0.0
  set netlist [open $::env(SYNTH_NETLIST)]
  set counted 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> name]} {
      regsub {^DFF([HL])QN(x[0-9]_ASAP7_75t_\w+)$} $name {SDF\1\2} name
      set master [[ord::get_db] findMaster $name]
      if {$master ne "NULL" && ![regexp $physical $name]} {
        set synthesized [expr {$synthesized + [master_area $master]}]
        incr counted
      }
    }
  }
  close $netlist
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set synthesized [expr {$synthesized + [master_area [$inst getMaster]]}]
      incr spares
    }
  }
  set starting [expr {100.0 * ($synthesized + $macro_area) / $core_area}]
  verdict [expr {$counted > 0 && abs($starting - 53.0) <= 2.0}] \
    [format "starting utilization %.1f%% (%d synthesized cells with scan flops and %d spare cells, %.0f um2), 53%% within 2 points" \
    $starting $counted $spares $synthesized]
}

if {$level eq "qpc_top"} {
  # plain channels between the north and south slice of each side
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "qpc_slice"} {
      set box [$macro getBBox]
      lappend slices [list [$macro getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  verdict [expr {[llength $slices] == 4}] "[llength $slices] slice copies placed, 4 expected"
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach side {west east} {
    set column [lsort -integer -index 2 [lmap slice $slices {
      set centre [expr {([lindex $slice 1] + [lindex $slice 3]) / 2}]
      if {($side eq "west") != ($centre < $middle)} continue
      set slice
    }]]
    if {[llength $column] != 2} {
      verdict 0 "[llength $column] slices on the $side side, 2 expected"
      continue
    }
    lassign $column south north
    set channel [expr {double([lindex $north 2] - [lindex $south 4]) / $dbu}]
    verdict [expr {$channel >= 0 && $channel <= 12.0}] \
      [format "%s channel between %s and %s %.2f um, at most 12 um" $side [lindex $south 0] [lindex $north 0] $channel]
  }
}

# scan chains traced from each scan_in port, through buffers and inverters, flop SI pins, lockup
# latches and the slice's own chains
proc next_stops {net} {
  set stops {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current parity
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend stops [list flop $inst $parity]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend stops [list latch $inst $parity]
      } elseif {$master eq "qpc_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend stops [list slice $inst $parity $index]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$parity + [string match *INV* $master]}]]
        }
      }
    }
  }
  return $stops
}

set slice_chains {}
if {$level eq "qpc_top"} {
  if {![file exists $work/qpc_slice.chains]} {
    verdict 0 "slice chain lengths $work/qpc_slice.chains missing, check the slice first"
  } else {
    set channel [open $work/qpc_slice.chains]
    set slice_chains [read $channel]
    close $channel
  }
}

set chain_count [expr {$level eq "qpc_top" ? 40 : 8}]
set lengths {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set flops 0
  set latches 0
  set end ""
  set visited [dict create]
  while {$end eq ""} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set end "[llength $stops] loads after $flops flops"
      break
    }
    lassign [lindex $stops 0] kind object parity index
    switch $kind {
      port {
        set end $object
      }
      flop - latch {
        if {[dict exists $visited [$object getName]]} {
          set end "a loop at [$object getName]"
          break
        }
        dict set visited [$object getName] 1
        if {$kind eq "flop"} {
          incr flops
          set net [[$object findITerm [expr {[$object findITerm QN] ne "NULL" ? "QN" : "Q"}]] getNet]
        } else {
          incr latches
          set net [[$object findITerm Q] getNet]
        }
      }
      slice {
        if {[dict exists $slice_chains $index]} {
          incr flops [dict get $slice_chains $index]
        } else {
          set end "a slice chain of unknown length"
          break
        }
        set net [[$object findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      set end "an open output after $flops flops"
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "scan_in\[$chain\] reaches $end"
  }
  lappend lengths $flops
}
verdict [expr {![llength $broken]}] "[expr {$chain_count - [llength $broken]}] of $chain_count chains reach their scan_out[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]"
if {$level eq "qpc_slice"} {
  set channel [open $work/qpc_slice.chains w]
  for {set chain 0} {$chain < 8} {incr chain} {
    puts $channel "$chain [lindex $lengths $chain]"
  }
  close $channel
}

# balance within each group of eight
for {set group 0} {$group < $chain_count / 8} {incr group} {
  set group_lengths [lrange $lengths [expr {8 * $group}] [expr {8 * $group + 7}]]
  set longest [tcl::mathfunc::max {*}$group_lengths]
  set shortest [tcl::mathfunc::min {*}$group_lengths]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  verdict [expr {$shortest > 0 && $spread <= 5.0}] \
    [format "group %d chains %d to %d flops, spread %.2f%%, at most 5%%" $group $shortest $longest $spread]
}

exit [expr {$failures > 0}]
