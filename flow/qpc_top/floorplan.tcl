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

