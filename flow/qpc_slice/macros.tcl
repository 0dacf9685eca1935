# Context banks stand in columns from the west edge and the replay log macros form the
# column nearest the port. Each column holds the low half of its pair along the south edge and
# the high half along the north edge, turned MY so that the pins face east, into the channel
# that holds the interface flops of both macros.
source [file join [file dirname [info script]] .. common macro_grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set grid [macro_grid_step]
set channel [expr { round(10.0 * $dbu) }]

proc find_macro { block master_name pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap { value origin step } {
  return [expr { $origin + ($value - $origin) / $step * $step }]
}

set columns {u_bank0 u_bank1 u_bank2 u_bank3 u_log}
set column 0
foreach prefix $columns {
  set low [find_macro $block fakeregfile_128x64 "${prefix}_lo*"]
  set high [find_macro $block fakeregfile_128x64 "${prefix}_hi*"]
  set width [[$low getMaster] getWidth]
  set height [[$low getMaster] getHeight]
  set x [snap [expr { [$core xMin] + $column * ($width + $channel) }] [$core xMin] $site_width]
  set y_south [snap_up [$core yMin] $grid]
  set y_north [snap_down [expr { [$core yMax] - $height }] $grid]
  foreach inst [list $low $high] y [list $y_south $y_north] {
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "[$inst getName] at [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] MY"
  }
  incr column
}
