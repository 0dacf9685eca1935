source [file join [file dirname [info script]] .. common macro_grid.tcl]

# The outline follows from the slice's abstract: two slices and the event or result channel
# stacked on each side of the spine. Slices stand on the macro grid, so the margin is one grid
# step and the channel the widest that keeps the north pair on the grid within 12 um.
set slice_master [[ord::get_db] findMaster qpc_slice]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [macro_grid_step]
set site_width [[placement_site] getWidth]
set row_height [[placement_site] getHeight]
set spine_width [expr { round(80.0 * $dbu) }]

set margin $grid
set north_y [snap_down [expr { $margin + [$slice_master getHeight] + round(12.0 * $dbu) }] $grid]
set core_width [snap_up [expr { 2 * [$slice_master getWidth] + $spine_width }] $site_width]
set core_height [snap_up [expr { $north_y + [$slice_master getHeight] - $margin }] $row_height]

proc microns { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]]
}
set ::env(DIE_AREA) "0 0 [microns [expr { $core_width + 2 * $margin }]] [microns [expr { $core_height + 2 * $margin }]]"
set ::env(CORE_AREA) "[microns $margin] [microns $margin] [microns [expr { $core_width + $margin }]] [microns [expr { $core_height + $margin }]]"
puts "top die $::env(DIE_AREA), channel [microns [expr { $north_y - $margin - [$slice_master getHeight] }]] um"

# delay lines
# Their cells are buffers that the flow would take out as useless, so they are kept as wired.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match HB4xp67_* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "delay line cells kept: $kept"

# clock muxes
# Synthesis builds each clock mux as an OA222 with the consensus term (clk_0 | clk_1), so every
# clock enters by two pins, and timing takes the early arrival through one and the late through
# the other: 50 to 70 ps of pessimism on every hold check at SS. The term only masks a glitch
# while the select changes with a clock high, and the select changes only while the clocks are
# stopped, so each mux is rebuilt as an OA22 of its other two terms.
set rebuilt 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {u_(core|ring)_clock_mux} [$inst getName]] \
      || ![regexp {^OA222x2_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor] } {
    continue
  }
  set terms {}
  foreach term {A B C} {
    lappend terms [list [[$inst findITerm ${term}1] getNet] [[$inst findITerm ${term}2] getNet]]
  }
  set kept {}
  foreach index {0 1 2} {
    set others [lreplace $terms $index $index]
    set names [lmap net [lindex $terms $index] { $net getName }]
    set first [lmap net [lindex $others 0] { $net getName }]
    set second [lmap net [lindex $others 1] { $net getName }]
    set in_first [llength [lmap name $names { expr { $name in $first ? $name : [continue] } }]]
    set in_second [llength [lmap name $names { expr { $name in $second ? $name : [continue] } }]]
    if { $in_first == 1 && $in_second == 1 } {
      set kept $others
    }
  }
  if { [llength $kept] != 2 } {
    utl::error FLW 914 "[$inst getName] is no mux with a consensus term"
  }
  set name [$inst getName]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  set mux [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster OA22x2_ASAP7_75t_$flavor] $name]
  [$mux findITerm Y] connect $output
  foreach term {A B} pair $kept {
    [$mux findITerm ${term}1] connect [lindex $pair 0]
    [$mux findITerm ${term}2] connect [lindex $pair 1]
  }
  incr rebuilt
}
puts "clock muxes rebuilt without the consensus term: $rebuilt"
