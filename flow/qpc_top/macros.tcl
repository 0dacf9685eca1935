# Slices stand in a 2 x 2 array around the spine with every port facing it: the west pair R0,
# the east pair MY. The ring runs from the top's node through u_slice0 (north-west), u_slice1
# (north-east), u_slice2 (south-east) and u_slice3 (south-west) and back to the west edge.
source [file join [file dirname [info script]] .. common macro_grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set grid [macro_grid_step]

proc find_insts { block master_name pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc find_one { block master_name pattern } {
  set found [find_insts $block $master_name $pattern]
  if { [llength $found] != 1 } {
    utl::error FLW 911 "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap { value origin step } {
  return [expr { $origin + ($value - $origin) / $step * $step }]
}

proc place_fixed { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "[$inst getName] at [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $orient"
}

# slices
set slice_master [[ord::get_db] findMaster qpc_slice]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set west_x [$core xMin]
set east_x [snap [expr { [$core xMax] - $slice_width }] [$core xMin] $site_width]
set south_y [snap_up [$core yMin] $grid]
set north_y [snap_down [expr { [$core yMax] - $slice_height }] $grid]
set slots [dict create \
  u_slice0 [list $west_x $north_y R0] \
  u_slice1 [list $east_x $north_y MY] \
  u_slice2 [list $east_x $south_y MY] \
  u_slice3 [list $west_x $south_y R0]]
dict for {name slot} $slots {
  place_fixed [find_one $block qpc_slice "$name"] {*}$slot
}

set spine_west [expr { $west_x + $slice_width }]
set spine_east $east_x
set channel_south [expr { $south_y + $slice_height }]
set channel_north $north_y

# event and result buffers
# Each pair stands beside the mouth of its channel, one macro north and one south of it, with
# pins toward the middle of the spine. A gap of 10 um to the slices leaves their pins free.
set gap [expr { round(10.0 * $dbu) }]
set pairs [list \
  u_evt_buf [snap [expr { $spine_west + $gap }] [$core xMin] $site_width] MY \
  u_res_buf [snap [expr { $spine_east - $gap }] [$core xMin] $site_width] R0]
foreach {prefix x orient} $pairs {
  set buffers [lsort [find_insts $block fakeregfile_64x64 "*${prefix}*"]]
  if { [llength $buffers] != 2 } {
    utl::error FLW 912 "expected two buffer macros matching $prefix, found [llength $buffers]"
  }
  set width [[[lindex $buffers 0] getMaster] getWidth]
  set height [[[lindex $buffers 0] getMaster] getHeight]
  if { $orient eq "R0" } {
    set x [snap [expr { $x - $width }] [$core xMin] $site_width]
  }
  place_fixed [lindex $buffers 0] $x [snap_up $channel_north $grid] $orient
  place_fixed [lindex $buffers 1] $x [snap_down [expr { $channel_south - $height }] $grid] $orient
}

# payload bus stages
# Stage 1 sits along the south edge and stage 2 along the north edge, each in a band of the
# spine, so that the middle cycle carries the bus across the die.
proc group_cells { block name box cells } {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "region $name: [llength $cells] cells"
}

set band [expr { 24 * [$site getHeight] }]
foreach {stage pattern y_from y_to} [list \
    1 {*bus_stage1*} [$core yMin] [expr { [$core yMin] + $band }] \
    2 {*bus_stage2*} [expr { [$core yMax] - $band }] [$core yMax]] {
  set stage_cells {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend stage_cells $inst
    }
  }
  if { [llength $stage_cells] == 0 } {
    utl::error FLW 913 "no bus stage $stage registers match $pattern"
  }
  group_cells $block bus_stage$stage [list $spine_west $y_from $spine_east $y_to] $stage_cells
}

# clock muxes and delay lines
# Each slice's clock cells are found from its clk and ring_clk pins backwards: the muxes that
# drive them, then the delay line that feeds a mux, cell by cell while each net has that one
# load. Delay lines may be chained from group to group, and a chain is cut where its net also
# feeds the previous group's mux.
proc driver_of { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return "NULL"
  }
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [$pin getInst]
    }
  }
  return "NULL"
}

proc clock_cells { slice } {
  set cells {}
  set pending {}
  foreach pin {clk ring_clk} {
    set mux [driver_of [[$slice findITerm $pin] getNet]]
    if { $mux ne "NULL" && [lsearch $cells $mux] < 0 } {
      lappend cells $mux
      lappend pending $mux
    }
  }
  while { [llength $pending] > 0 } {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$cell getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set net [$pin getNet]
      set driver [driver_of $net]
      if { $driver eq "NULL" || ![$driver isDoNotTouch] || [lsearch $cells $driver] >= 0 } {
        continue
      }
      if { [$cell isDoNotTouch] && [llength [$net getITerms]] > 2 } {
        continue
      }
      lappend cells $driver
      lappend pending $driver
    }
  }
  return $cells
}

set reach [expr { round(6.0 * $dbu) }]
dict for {name slot} $slots {
  set slice [find_one $block qpc_slice $name]
  set pin_box [[lindex [[$slice_master findMTerm clk] getMPins] 0] getBBox]
  set pin_y [expr { [lindex $slot 1] + ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { [lindex $slot 2] eq "R0" } {
    set x_from [expr { [lindex $slot 0] + $slice_width }]
    set x_to [expr { $x_from + $reach }]
  } else {
    set x_to [lindex $slot 0]
    set x_from [expr { $x_to - $reach }]
  }
  set box [list $x_from [expr { $pin_y - $reach }] $x_to [expr { $pin_y + $reach }]]
  group_cells $block ${name}_clock $box [clock_cells $slice]
}
