# spare group: kind, cell, count and the tie cell that holds its inputs
# Each tie cell drives 20 or 12 inputs, within the fanout limit of 24. The two rows of a group
# are about 2.9 um long each.
set ::spare_group {
  {ao22  AO22x1_ASAP7_75t_R  3 0}
  {nand2 NAND2x1_ASAP7_75t_R 2 0}
  {nor2  NOR2x1_ASAP7_75t_R  2 0}
  {inv   INVx1_ASAP7_75t_R   2 1}
  {and3  AND3x1_ASAP7_75t_R  1 1}
  {oa21  OA21x2_ASAP7_75t_R  1 1}
  {buf   BUFx2_ASAP7_75t_R   1 1}
  {flop  SDFHx1_ASAP7_75t_R  1 1}
}
set ::spare_tie_master TIELOx1_ASAP7_75t_R
set ::spare_pitch_um 16.0

proc spare_group_area { } {
  set db [ord::get_db]
  set area 0.0
  set masters [list $::spare_tie_master $::spare_tie_master]
  foreach entry $::spare_group {
    lassign $entry kind master_name count
    lappend masters {*}[lrepeat $count $master_name]
  }
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 951 "no cell $master_name for the spare groups"
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { $area / ($dbu * $dbu) }]
}

# row pieces outside the excluded boxes: {x0 x1 y0 y1 orient row}
proc spare_row_pieces { block excluded } {
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set middle [expr { ($y0 + $y1) / 2 }]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach cut $excluded {
      lassign $cut cx0 cy0 cx1 cy1
      if { $middle < $cy0 || $middle >= $cy1 } {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span x0 x1
        if { $cx1 <= $x0 || $cx0 >= $x1 } {
          lappend kept $span
          continue
        }
        if { $cx0 > $x0 } {
          lappend kept [list $x0 $cx0]
        }
        if { $cx1 < $x1 } {
          lappend kept [list $cx1 $x1]
        }
      }
      set spans $kept
    }
    foreach span $spans {
      lappend pieces [list {*}$span $y0 $y1 [$row getOrient] $row]
    }
  }
  return $pieces
}

# Inserts the spare groups after global placement. The logic area is the row area outside macro
# halos and the excluded boxes, and it takes one group for each pitch square of it. The groups start
# in the tiles of a grid at that pitch that hold the most logic area, and are then moved to the
# centres of the logic area nearest to each (Lloyd's method). Narrow pieces of the area, such as
# the channels between macro columns, so get their share of groups.
proc spare_cells_insert { clock_net excluded report_path } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr { round($::spare_pitch_um * $dbu) }]
  set pieces [spare_row_pieces $block $excluded]
  if { [llength $pieces] == 0 } {
    utl::error FLW 952 "no rows outside the excluded area for the spare groups"
  }

  # tiles over the logic area
  set x_min [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 0 }]]
  set x_max [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 1 }]]
  set y_min [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 2 }]]
  set y_max [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 3 }]]
  set columns [expr { max(1, round(double($x_max - $x_min) / $pitch)) }]
  set rows [expr { max(1, round(double($y_max - $y_min) / $pitch)) }]
  set tile_width [expr { double($x_max - $x_min) / $columns }]
  set tile_height [expr { double($y_max - $y_min) / $rows }]

  # logic area and its centre in each tile
  set tiles [dict create]
  set total 0.0
  foreach piece $pieces {
    lassign $piece x0 x1 y0 y1
    set row_y [expr { ($y0 + $y1) / 2.0 }]
    set tile_row [expr { min($rows - 1, int(($row_y - $y_min) / $tile_height)) }]
    set first [expr { int(($x0 - $x_min) / $tile_width) }]
    set last [expr { min($columns - 1, int(($x1 - 1 - $x_min) / $tile_width)) }]
    for { set column $first } { $column <= $last } { incr column } {
      set from [expr { max($x0, $x_min + $column * $tile_width) }]
      set to [expr { min($x1, $x_min + ($column + 1) * $tile_width) }]
      set area [expr { ($to - $from) * ($y1 - $y0) }]
      if { $area <= 0 } {
        continue
      }
      set key [list $tile_row $column]
      if { ![dict exists $tiles $key] } {
        dict set tiles $key {0.0 0.0 0.0}
      }
      lassign [dict get $tiles $key] sum sum_x sum_y
      dict set tiles $key [list [expr { $sum + $area }] [expr { $sum_x + $area * ($from + $to) / 2.0 }] \
        [expr { $sum_y + $area * $row_y }]]
      set total [expr { $total + $area }]
    }
  }
  set count [expr { round($total / (double($pitch) * $pitch)) }]
  set ranked {}
  dict for {key figures} $tiles {
    lassign $figures sum sum_x sum_y
    lappend ranked [list $key $sum [expr { $sum_x / $sum }] [expr { $sum_y / $sum }]]
  }
  set ranked [lrange [lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $ranked]] 0 [expr { $count - 1 }]]
  set centres [lmap tile [lsort -dictionary -index 0 $ranked] { lrange $tile 2 3 }]

  # samples of the logic area, about 2 um apart
  set row_height [expr { [lindex $pieces 0 3] - [lindex $pieces 0 2] }]
  set row_step [expr { max(1, round(2.0 * $dbu / $row_height)) }]
  set step [expr { 2.0 * $dbu }]
  set samples {}
  foreach piece $pieces {
    lassign $piece x0 x1 y0 y1
    if { round(double($y0 - $y_min) / $row_height) % $row_step != 0 } {
      continue
    }
    for { set x [expr { $x0 + min($step, $x1 - $x0) / 2.0 }] } { $x < $x1 } { set x [expr { $x + $step }] } {
      lappend samples [list $x [expr { ($y0 + $y1) / 2.0 }]]
    }
  }

  # Lloyd's method
  for { set round 0 } { $round < 25 } { incr round } {
    set sums [lrepeat [llength $centres] {0 0.0 0.0}]
    foreach sample $samples {
      lassign $sample x y
      set best -1
      set best_distance 0.0
      set index 0
      foreach centre $centres {
        set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
        if { $best < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] number sum_x sum_y
      lset sums $best [list [expr { $number + 1 }] [expr { $sum_x + $x }] [expr { $sum_y + $y }]]
    }
    set centres [lmap centre $centres sum $sums {
      lassign $sum number sum_x sum_y
      expr { $number ? [list [expr { $sum_x / $number }] [expr { $sum_y / $number }]] : $centre }
    }]
  }

  set rows_at [dict create]
  foreach piece $pieces {
    dict lappend rows_at [lindex $piece 2] $piece
  }

  # fixed cells, taps and blockages, which a group must not overlap
  set taken {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} && [[$inst getMaster] getType] eq "CORE" } {
      continue
    }
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # the two rows of a group, each tie cell beside its loads
  # Tie cells and their nets take different names, since a netlist can't give a cell and a wire one name.
  set row_cells {{} {}}
  foreach tie {0 1} {
    lset row_cells $tie [list [list tielo $::spare_tie_master $tie $tie]]
  }
  foreach entry $::spare_group {
    lassign $entry kind master_name count tie
    for { set index 0 } { $index < $count } { incr index } {
      set cells [lindex $row_cells $tie]
      lappend cells [list $kind $master_name $index $tie]
      lset row_cells $tie $cells
    }
  }
  set row_widths {}
  foreach cells $row_cells {
    set width 0
    foreach cell $cells {
      incr width [[$db findMaster [lindex $cell 1]] getWidth]
    }
    lappend row_widths $width
  }
  set width [tcl::mathfunc::max {*}$row_widths]

  set lines [list [format "%-9s %9s %9s" group x_um y_um]]
  set group 0
  set placed {}
  foreach centre $centres {
    lassign $centre target_x target_y
    set place [spare_find_place $pieces $rows_at $taken $target_x $target_y $width $dbu]
    if { $place eq "" } {
      utl::error FLW 953 "no free place for a spare group near [expr { $target_x / $dbu }] [expr { $target_y / $dbu }] um"
    }
    lassign $place x lower upper
    set name [format "spare_%02d" $group]

    set tie_nets {}
    foreach tie {0 1} {
      lappend tie_nets [odb::dbNet_create $block "${name}_tie_$tie"]
    }
    foreach cells $row_cells piece [list $lower $upper] {
      set cell_x $x
      foreach cell $cells {
        lassign $cell kind master_name index tie
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "${name}_${kind}_$index"]
        $inst setOrient [lindex $piece 4]
        $inst setLocation $cell_x [lindex $piece 2]
        $inst setPlacementStatus FIRM
        incr cell_x [$master getWidth]
        set net [lindex $tie_nets $tie]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if { [$mterm getSigType] in {POWER GROUND} } {
            continue
          }
          if { $kind eq "tielo" } {
            $iterm connect $net
          } elseif { $kind eq "flop" && [$mterm getName] eq "CLK" } {
            $iterm connect $clock_net
          } elseif { [$mterm getIoType] eq "INPUT" } {
            $iterm connect $net
          }
        }
        # The flop is left free of don't-touch, because the tree builder can't rewire its clock then.
        if { $kind ne "flop" } {
          $inst setDoNotTouch 1
        }
      }
      lappend taken [list $x [lindex $piece 2] $cell_x [lindex $piece 3]]
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    lappend placed [list [expr { $x + $width / 2.0 }] [lindex $lower 3]]
    lappend lines [format "%-9s %9.3f %9.3f" $name [expr { double($x) / $dbu }] \
      [expr { double([lindex $lower 2]) / $dbu }]]
    incr group
  }
  global_connect

  # the logic area's farthest point from a group
  set farthest 0.0
  foreach sample $samples {
    lassign $sample x y
    set nearest [tcl::mathfunc::min {*}[lmap centre $placed { expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) } }]]
    set farthest [expr { max($farthest, $nearest) }]
  }

  set group_area [spare_group_area]
  lappend lines "" [format "%d groups over %.0f um2 of logic area, pitch %.1f um, logic area within %.1f um of a\
    group centre, %.2f um2 a group, %d cells, %.1f um2" $group [expr { $total / ($dbu * $dbu) }] $::spare_pitch_um \
    [expr { $farthest / $dbu }] $group_area \
    [expr { $group * (2 + [tcl::mathop::+ {*}[lmap entry $::spare_group { lindex $entry 2 }]]) }] \
    [expr { $group * $group_area }]]
  set channel [open $report_path w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [lindex $lines end]
}

# the x of a group and its two row pieces, nearest to the target, or empty
proc spare_find_place { pieces rows_at taken target_x target_y width dbu } {
  set reach [expr { round($::spare_pitch_um / 2 * $dbu) }]
  set candidates {}
  foreach lower $pieces {
    lassign $lower x0 x1 y0 y1
    if { abs(($y0 + $y1) / 2.0 - $target_y) > $reach } {
      continue
    }
    if { ![dict exists $rows_at $y1] } {
      continue
    }
    foreach upper [dict get $rows_at $y1] {
      lassign $upper ux0 ux1
      if { $ux1 <= $x0 || $ux0 >= $x1 } {
        continue
      }
      lappend candidates [list [expr { abs($y1 - $target_y) }] $lower $upper]
    }
  }

  set near {}
  foreach box $taken {
    if { [lindex $box 1] < $target_y + 2 * $reach && [lindex $box 3] > $target_y - 2 * $reach } {
      lappend near $box
    }
  }

  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance lower upper
    set row [lindex $lower 5]
    set origin [[$row getBBox] xMin]
    set site [[$row getSite] getWidth]
    set from [expr { max([lindex $lower 0], [lindex $upper 0]) }]
    set to [expr { min([lindex $lower 1], [lindex $upper 1]) - $width }]
    set y0 [lindex $lower 2]
    set y1 [lindex $upper 3]
    set blocking {}
    foreach box $near {
      lassign $box bx0 by0 bx1 by1
      if { $by0 < $y1 && $by1 > $y0 } {
        lappend blocking $box
      }
    }
    set start [expr { $origin + round(($target_x - $width / 2.0 - $origin) / $site) * $site }]
    for { set step 0 } { $step * $site <= $reach } { incr step } {
      foreach x [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { $x < $from || $x > $to } {
          continue
        }
        set free 1
        foreach box $blocking {
          if { [lindex $box 0] < $x + $width && [lindex $box 2] > $x } {
            set free 0
            break
          }
        }
        if { $free } {
          return [list $x $lower $upper]
        }
      }
    }
  }
  return ""
}
