source [file join [file dirname [info script]] .. common macro_grid.tcl]

# The core is sized for the netlist as it stands after the scan swap, whose flops are larger
# than the plain ones that synthesis gives, and for the spare groups that are added after global
# placement, so that CORE_UTILIZATION is met with both in place.
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavor] } {
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if { $scan_master ne "NULL" } {
      set master $scan_master
    }
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# spare groups
# Their count follows from the logic area outside the macros and their halos, which follows from
# the core, so the two are settled together.
source [file join [file dirname [info script]] .. common spare_cells.tcl]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set width [expr { double([$master getWidth]) / $dbu }]
    set height [expr { double([$master getHeight]) / $dbu }]
    set macro_area [expr { $macro_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y) }]
  }
}
set group_area [spare_group_area]
set groups 0
for { set round 0 } { $round < 4 } { incr round } {
  set core_area [expr { ($area + $groups * $group_area) * 100.0 / $::env(CORE_UTILIZATION) }]
  set groups [expr { round(($core_area - $macro_area) / ($::spare_pitch_um * $::spare_pitch_um)) }]
}
set area [expr { $area + $groups * $group_area }]
puts [format "spare groups: %d of %.2f um2 over %.0f um2 of logic area" $groups $group_area [expr { $core_area - $macro_area }]]

set row_height [expr { [[placement_site] getHeight] / double($dbu) }]
set site_width [expr { [[placement_site] getWidth] / double($dbu) }]
set core_area [expr { $area * 100.0 / $::env(CORE_UTILIZATION) }]
set core_width [expr { sqrt($core_area / $::env(CORE_ASPECT_RATIO)) }]
set core_width [expr { round($core_width / $site_width) * $site_width }]
set core_height [expr { round($core_area / $core_width / $row_height) * $row_height }]
set margin $::env(CORE_MARGIN)

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $core_width + $margin }] [expr { $core_height + $margin }]]
unset ::env(CORE_UTILIZATION)
puts [format "core %.2f x %.2f um for %.0f um2 with scan flops and spare groups" $core_width $core_height $area]
