# corners and libraries
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# release 1.1's routed slice and its constraints over the built tree
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

set db [ord::get_db]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "eco1: no cell $name in the routed slice"
  }
  return $inst
}

proc is_filler { inst } {
  return [expr { [[$inst getMaster] getType] eq "CORE_SPACER" }]
}

# the patch: new cone cells, their pins, the registers' D pins and the old cone's dead cells
source $::env(ECO_PATCH)
global_route -start_incremental

set touched_nets [dict create]
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco1: no cell kind $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

proc find_or_create_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

foreach connection $eco_pins {
  lassign $connection inst_name pin net_name
  set net [find_or_create_net $net_name]
  [[find_inst $inst_name] findITerm $pin] connect $net
  dict set touched_nets $net_name 1
}

foreach connection $eco_reconnect {
  lassign $connection inst_name pin old_name new_name
  set term [[find_inst $inst_name] findITerm $pin]
  if { [[$term getNet] getName] ne $old_name } {
    error "eco1: $inst_name/$pin is on [[$term getNet] getName], not $old_name"
  }
  $term disconnect
  $term connect [find_or_create_net $new_name]
  dict set touched_nets $old_name 1
  dict set touched_nets $new_name 1
}

# nets of the old cone that lost every pin
set nets_removed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr nets_removed
  }
}

# each new cell starts at the centre of the placed cells that it connects to, and cells that connect only to
# new cells follow in later passes
proc neighbour_centre { inst placed } {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour ne $inst && ([dict exists $placed [$neighbour getName]] || [$neighbour isPlaced]) } {
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

set placed [dict create]
for { set pass 0 } { $pass < 4 && [dict size $placed] < [llength $new_cells] } { incr pass } {
  foreach inst $new_cells {
    if { [dict exists $placed [$inst getName]] } {
      continue
    }
    set centre [neighbour_centre $inst $placed]
    if { $centre ne {} } {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] $centre
    }
  }
}
if { [dict size $placed] < [llength $new_cells] } {
  error "eco1: [expr { [llength $new_cells] - [dict size $placed] }] new cells have no placed neighbour"
}

# fill is taken out only where the new cells will go, so that the rest of the fill stays as it was
set dbu [$block getDbUnitsPerMicron]
set window_x [expr { int(1.5 * $dbu) }]
set window_y [expr { int(0.3 * $dbu) }]
set fill_removed 0
foreach inst [$block getInsts] {
  if { ![is_filler $inst] } {
    continue
  }
  set box [$inst getBBox]
  foreach {name centre} $placed {
    lassign $centre cx cy
    if { [$box xMax] > $cx - $window_x && [$box xMin] < $cx + $window_x
         && [$box yMax] > $cy - $window_y && [$box yMin] < $cy + $window_y } {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# legal sites for the new cells, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

set fill_added 0
foreach inst [$block getInsts] {
  if { [string match ECO1_FILLER_* [$inst getName]] } {
    incr fill_added
  }
}
set moved 0
foreach {name centre} $placed {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign $centre cx cy
  set moved [expr { max($moved, abs($x - $cx) + abs($y - $cy)) }]
}
puts "eco1 patch: [llength $eco_cells] cells added, [llength $eco_removed] removed, [llength $eco_reconnect] register pins\
  reconnected, $nets_removed nets removed, [dict size $touched_nets] nets routed again"
puts "eco1 fill: $fill_removed filler cells taken out, $fill_added put back, new cells at most\
  [format %.2f [expr { double($moved) / $dbu }]] um from their first place"

# routes of the touched nets only
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco1_antennas.log
puts "eco1 cells: $cells_before before, [llength [$block getInsts]] after"

# the database is written ahead of extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# slack at each corner, from one extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco1.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco1.spef
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts "eco1 $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1] ps,\
    hold [sta::format_time [sta::worst_slack_scene $scene min] 1] ps"
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -format end -group_path_count 5
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco1_*]] -format end -group_path_count 5
