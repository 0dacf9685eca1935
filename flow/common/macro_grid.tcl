# A macro whose pins are on M4 meets the M4 tracks only when its y is a multiple of their
# pitch, and it stands on the rows only at a multiple of the row height. Macros therefore go
# on the least common multiple of the two, counted from the die origin like the tracks.
proc placement_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site ne "NULL" } {
      return $site
    }
  }
  utl::error FLW 921 "no site $::env(PLACE_SITE)"
}

proc macro_grid_step { } {
  set row_height [[placement_site] getHeight]
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set a $row_height
  set b $pitch
  while { $b != 0 } {
    set remainder [expr { $a % $b }]
    set a $b
    set b $remainder
  }
  return [expr { $row_height / $a * $pitch }]
}

proc snap_down { value step } {
  return [expr { int(floor(double($value) / $step)) * $step }]
}

proc snap_up { value step } {
  return [expr { int(ceil(double($value) / $step)) * $step }]
}
