set level $::env(LEVEL)
set failures 0

proc verdict { ok text } {
  global failures level
  if { $ok } {
    puts "PASS $level: $text"
  } else {
    puts "FAIL $level: $text"
    incr failures
  }
}

foreach path [concat $::env(LEFS) [list $::env(DEF) $::env(CHAINS) $::env(INSERTED)]] {
  if { ![file exists $path] } {
    puts "FAIL $level: $path is missing"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow common spare_cells.tcl]
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_um 30.0

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# spare cells by group, other cells of the level's own logic
# Cells in the column of a partition lie in its channels, which hold no groups.
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(PARTITIONS) } {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set groups [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(spare_[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index] } {
    dict lappend groups $group [list $kind $inst]
    continue
  }
  if { [$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    continue
  }
  lassign [centre $inst] x y
  set in_column 0
  foreach column $columns {
    if { $x >= [lindex $column 0] && $x <= [lindex $column 1] } {
      set in_column 1
    }
  }
  if { !$in_column } {
    lappend logic [list [$inst getName] $x $y]
  }
}

# every inserted group, whole, fixed and where it was put
set channel [open $::env(INSERTED)]
set inserted {}
foreach line [split [read $channel] "\n"] {
  if { [regexp {^(spare_[0-9]+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> group x y] } {
    lappend inserted [list $group $x $y]
  }
}
close $channel
set wanted [dict create tielo 2]
foreach entry $::spare_group {
  lassign $entry kind master_name count
  dict set wanted $kind $count
}
set missing {}
foreach entry $inserted {
  lassign $entry group x y
  if { ![dict exists $groups $group] } {
    lappend missing "$group is gone"
    continue
  }
  set counts [dict create]
  set lowest {}
  foreach member [dict get $groups $group] {
    lassign $member kind inst
    dict incr counts $kind
    if { [$inst getPlacementStatus] ne "FIRM" } {
      lappend missing "[$inst getName] is [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] cell_x cell_y
    if { $lowest eq "" || $cell_y < [lindex $lowest 1] || ($cell_y == [lindex $lowest 1] && $cell_x < [lindex $lowest 0]) } {
      set lowest [list $cell_x $cell_y]
    }
  }
  if { [lsort -stride 2 $counts] ne [lsort -stride 2 $wanted] } {
    lappend missing "$group holds [lsort -stride 2 $counts]"
  }
  if { abs([lindex $lowest 0] / double($dbu) - $x) > 0.001 || abs([lindex $lowest 1] / double($dbu) - $y) > 0.001 } {
    lappend missing "$group moved from $x $y um"
  }
}
verdict [expr { [llength $inserted] > 0 && [llength $missing] == 0 }] \
  "[llength $inserted] groups inserted, [dict size $groups] in the layout[expr { [llength $missing] ? ", [join [lrange $missing 0 4] {; }]" : "" }]"

# inputs tied, outputs open
set untied {}
set loaded {}
set available [dict create]
dict for {group members} $groups {
  foreach member $members {
    lassign $member kind inst
    if { $kind eq "tielo" } {
      continue
    }
    set intact 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK" } {
        continue
      }
      set net [$iterm getNet]
      if { [$mterm getIoType] eq "INPUT" } {
        set driver [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
        if { $driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
          lappend untied [pin_name $iterm]
          set intact 0
        }
      } elseif { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        lappend loaded "[pin_name $iterm] drives [$net getName]"
        set intact 0
      }
    }
    if { $intact } {
      dict lappend available $kind [centre $inst]
    }
  }
}
verdict [expr { [llength $untied] == 0 }] "spare inputs tied[expr { [llength $untied] ? ", not [join [lrange $untied 0 4] {, }]" : "" }]"
verdict [expr { [llength $loaded] == 0 }] "spare outputs open[expr { [llength $loaded] ? ", but [join [lrange $loaded 0 4] {; }]" : "" }]"

# every spare kind within reach of every logic cell
# Cells are taken at their centres, rounded to 1 um, and the nearest spare of each kind is sought.
set reach [expr { $reach_um * $dbu }]
set points [dict create]
foreach cell $logic {
  lassign $cell name x y
  set key [list [expr { round($x / $dbu) }] [expr { round($y / $dbu) }]]
  if { ![dict exists $points $key] } {
    dict set points $key $name
  }
}
set worst 0.0
set worst_case ""
set far 0
dict for {key name} $points {
  set x [expr { [lindex $key 0] * $dbu }]
  set y [expr { [lindex $key 1] * $dbu }]
  foreach entry $::spare_group {
    set kind [lindex $entry 0]
    set nearest 1e30
    if { [dict exists $available $kind] } {
      foreach spare [dict get $available $kind] {
        set nearest [expr { min($nearest, hypot($x - [lindex $spare 0], $y - [lindex $spare 1])) }]
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_case "$name from $kind"
    }
    if { $nearest > $reach } {
      incr far
    }
  }
}
verdict [expr { [dict size $points] > 0 && $far == 0 }] [format "%d logic cells, every spare kind within %.1f um (%s), at most %.0f um%s" \
  [llength $logic] [expr { $worst / $dbu }] $worst_case $reach_um [expr { $far ? ", $far cell places and kinds beyond" : "" }]]

# spare flops on the core clock tree
proc clock_root { net } {
  set buffers 0
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list "" $buffers]
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]] } {
      return [list [pin_name $driver] $buffers]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr buffers
  }
  if { $net eq "NULL" } {
    return [list "" $buffers]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $buffers]
}
set off_tree {}
set depths {}
set spare_flops {}
dict for {group members} $groups {
  foreach member $members {
    lassign $member kind inst
    if { $kind ne "flop" } {
      continue
    }
    lappend spare_flops [$inst getName]
    lassign [clock_root [[$inst findITerm CLK] getNet]] root buffers
    set root [string map {\\ {}} $root]
    if { $root ne $::env(CLOCK_ROOT) || $buffers == 0 } {
      lappend off_tree "[$inst getName] from [expr { $root eq "" ? "nothing" : $root }] through $buffers buffers"
    } else {
      lappend depths $buffers
    }
  }
}
verdict [expr { [llength $spare_flops] > 0 && [llength $off_tree] == 0 }] \
  "[llength $spare_flops] spare flops clocked from $::env(CLOCK_ROOT)[expr { [llength $depths] ? " through [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] tree buffers" : "" }][expr { [llength $off_tree] ? ", but [join [lrange $off_tree 0 2] {; }]" : "" }]"

# spare flops in no chain
# The chains hold every scan flop of the level but the spares, and none ends on a spare.
set scan_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]] } {
    incr scan_flops
  }
}
set channel [open $::env(CHAINS)]
set lines [split [read $channel] "\n"]
close $channel
set header [lindex $lines 0]
set column [lsearch -exact $header [expr { [lsearch -exact $header top_flops] >= 0 ? "top_flops" : "flops" }]]
set chained 0
set chains 0
set ends_on_spare {}
foreach line [lrange $lines 1 end] {
  if { ![string match {scan_in*} $line] } {
    continue
  }
  incr chains
  incr chained [lindex $line $column]
  if { [string match spare_* [lindex $line end]] } {
    lappend ends_on_spare [lindex $line 0]
  }
}
verdict [expr { $column >= 0 && $chains > 0 && $chained == $scan_flops && [llength $ends_on_spare] == 0 }] \
  "$chained flops in $chains chains, $scan_flops scan flops besides the [llength $spare_flops] spare flops[expr { [llength $ends_on_spare] ? ", chains ending on a spare: $ends_on_spare" : "" }]"

puts "[expr { $failures ? "FAIL" : "PASS" }] $level spare cells: $failures checks failed"
exit [expr { $failures ? 1 : 0 }]
